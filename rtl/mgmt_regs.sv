// Slice management registers

module mgmt_regs
  import hre_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Register access from the input port register
  input  logic              mgmt_valid,
  input  logic              mgmt_write,
  input  logic [11:0]       mgmt_addr,
  input  logic [31:0]       mgmt_wdata,
  output logic              mgmt_done,
  output logic              mgmt_err,
  output logic [31:0]       mgmt_rdata,

  // Status and counter events
  input  logic              clear_busy,
  input  logic [11:0]       table_entries,
  input  logic              ev_rx_frame,
  input  logic              ev_rx_request,
  input  logic              ev_reply,
  input  logic              ev_no_match,
  input  logic              ev_no_resource,
  input  logic              ev_drop_other,
  input  logic              ev_drop_error,
  input  logic              ev_drop_busy,
  input  logic              ev_dhcp_update,
  input  logic              ev_dhcp_no_match,
  input  logic              ev_move,
  input  logic              ev_alias_retry,

  // Table commands
  output logic              cmd_valid,
  output logic [1:0]        cmd_op,
  output logic [1:0]        cmd_type,
  output logic [HOST_W-1:0] cmd_host,
  input  logic              cmd_done,
  input  logic [3:0]        cmd_status,
  input  logic [3:0]        cmd_moves,

  // Record window
  output logic              rec_req_valid,
  output logic              rec_req_write,
  output logic [HOST_W-1:0] rec_req_host,
  output logic [3:0]        rec_req_field,
  output logic [31:0]       rec_req_wdata,
  input  logic              rec_rsp_valid,
  input  logic              rec_rsp_err,
  input  logic [31:0]       rec_rsp_rdata,

  output logic [63:0]       ipv6_prefix
);

  localparam int COUNTERS = 12;

  // Counters, in register order from RX_FRAMES

  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  assign counter_event = {ev_alias_retry, ev_move, ev_dhcp_no_match, ev_dhcp_update, ev_drop_busy, ev_drop_error,
                          ev_drop_other, ev_no_resource, ev_no_match, ev_reply, ev_rx_request, ev_rx_frame};

  // Count in two halves; the upper half steps on a flag that the lower half sets one count ahead,
  // so no carry runs through all 32 bits in one cycle
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    hre_clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (counter_event[c] | rst),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= count_low == 16'hFFFE;
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign counter[c] = {count_high, count_low};
  end

  // Access decode

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COMMAND,
    STATE_RECORD
  } state_t;

  state_t      state;
  logic [31:0] prefix_low;
  logic [31:0] prefix_high;
  logic [HOST_W-1:0] record_index;
  logic [3:0]  table_status;
  logic [3:0]  table_moves;
  logic        access;
  logic        is_counter;
  logic        is_record;
  logic        read_only;
  logic        known;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [3:0]  record_field;

  assign access = mgmt_valid & (state == STATE_IDLE);
  assign ipv6_prefix = {prefix_high, prefix_low};

  // Map the record window to record fields
  always_comb begin
    is_record = 1'b1;
    case (mgmt_addr)
      REG_REC_MAC_LO: record_field = REC_FIELD_MAC_LO;
      REG_REC_MAC_HI: record_field = REC_FIELD_MAC_HI;
      REG_REC_IPV4: record_field = REC_FIELD_IPV4;
      REG_REC_IPV6_LO: record_field = REC_FIELD_IPV6_LO;
      REG_REC_IPV6_HI: record_field = REC_FIELD_IPV6_HI;
      REG_REC_VLAN: record_field = REC_FIELD_VLAN;
      REG_REC_FLAGS: record_field = REC_FIELD_FLAGS;
      REG_REC_LEASE_TIME: record_field = REC_FIELD_LEASE_TIME;
      REG_REC_LEASE_ADDR: record_field = REC_FIELD_LEASE_ADDR;
      REG_REC_LEASE_STATE: record_field = REC_FIELD_LEASE_STATE;
      REG_REC_REPLY_COUNT: record_field = REC_FIELD_REPLY_COUNT;
      default: begin
        record_field = REC_FIELD_MAC_LO;
        is_record = 1'b0;
      end
    endcase
  end

  // Select a counter
  always_comb begin
    is_counter = 1'b1;
    case (mgmt_addr)
      REG_RX_FRAMES: counter_value = counter[0];
      REG_RX_REQUESTS: counter_value = counter[1];
      REG_REPLIES: counter_value = counter[2];
      REG_DROP_NO_MATCH: counter_value = counter[3];
      REG_DROP_NO_RESOURCE: counter_value = counter[4];
      REG_DROP_OTHER: counter_value = counter[5];
      REG_DROP_ERROR: counter_value = counter[6];
      REG_DROP_BUSY: counter_value = counter[7];
      REG_DHCP_UPDATES: counter_value = counter[8];
      REG_DHCP_NO_MATCH: counter_value = counter[9];
      REG_TABLE_MOVES: counter_value = counter[10];
      REG_ALIAS_RETRIES: counter_value = counter[11];
      default: begin
        counter_value = '0;
        is_counter = 1'b0;
      end
    endcase
  end

  // Select the read value and classify the address
  always_comb begin
    read_value = '0;
    read_only = 1'b1;
    known = 1'b1;
    if (is_counter) begin
      read_value = counter_value;
    end else begin
      case (mgmt_addr)
        REG_ID: begin
          read_value = SLICE_ID_VALUE;
        end
        REG_STATUS: begin
          read_value = {30'd0, state == STATE_COMMAND, clear_busy};
        end
        REG_IPV6_PREFIX_LO: begin
          read_value = prefix_low;
          read_only = 1'b0;
        end
        REG_IPV6_PREFIX_HI: begin
          read_value = prefix_high;
          read_only = 1'b0;
        end
        REG_TABLE_CMD: begin
          read_only = 1'b0;
        end
        REG_TABLE_STATUS: begin
          read_value = {20'd0, table_moves, 4'd0, table_status};
        end
        REG_TABLE_ENTRIES: begin
          read_value = {20'd0, table_entries};
        end
        REG_REC_INDEX: begin
          read_value = {23'd0, record_index};
          read_only = 1'b0;
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  // Answer local registers at once and wait for the engine or the records otherwise
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      prefix_low <= '0;
      prefix_high <= '0;
      record_index <= '0;
      table_status <= CMD_STATUS_OK;
      table_moves <= '0;
      mgmt_done <= 1'b0;
      mgmt_err <= 1'b0;
      mgmt_rdata <= '0;
      cmd_valid <= 1'b0;
      rec_req_valid <= 1'b0;
    end else begin
      mgmt_done <= 1'b0;
      cmd_valid <= 1'b0;
      rec_req_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (access) begin
            if (clear_busy) begin
              mgmt_done <= 1'b1;
              mgmt_err <= 1'b1;
              mgmt_rdata <= '0;
            end else if (is_record) begin
              rec_req_valid <= 1'b1;
              state <= STATE_RECORD;
            end else if (mgmt_write && mgmt_addr == REG_TABLE_CMD) begin
              cmd_valid <= 1'b1;
              state <= STATE_COMMAND;
            end else begin
              mgmt_done <= 1'b1;
              mgmt_err <= ~(is_counter | known) | (mgmt_write & (is_counter | read_only));
              mgmt_rdata <= mgmt_write || !(is_counter || known) ? 32'd0 : read_value;
              if (mgmt_write) begin
                if (mgmt_addr == REG_IPV6_PREFIX_LO) begin
                  prefix_low <= mgmt_wdata;
                end
                if (mgmt_addr == REG_IPV6_PREFIX_HI) begin
                  prefix_high <= mgmt_wdata;
                end
                if (mgmt_addr == REG_REC_INDEX) begin
                  record_index <= mgmt_wdata[HOST_W-1:0];
                end
              end
            end
          end
        end
        STATE_COMMAND: begin
          if (cmd_done) begin
            table_status <= cmd_status;
            table_moves <= cmd_moves;
            mgmt_done <= 1'b1;
            mgmt_err <= cmd_status != CMD_STATUS_OK;
            mgmt_rdata <= '0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (rec_rsp_valid) begin
            mgmt_done <= 1'b1;
            mgmt_err <= rec_rsp_err;
            mgmt_rdata <= rec_rsp_rdata;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the command and record fields of the access
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_op <= '0;
      cmd_type <= '0;
      cmd_host <= '0;
      rec_req_write <= 1'b0;
      rec_req_host <= '0;
      rec_req_field <= '0;
      rec_req_wdata <= '0;
    end else if (access) begin
      cmd_op <= mgmt_wdata[1:0];
      cmd_type <= mgmt_wdata[3:2];
      cmd_host <= mgmt_wdata[12:4];
      rec_req_write <= mgmt_write;
      rec_req_host <= record_index;
      rec_req_field <= record_field;
      rec_req_wdata <= mgmt_wdata;
    end
  end

endmodule
