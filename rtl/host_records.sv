// Host records

module host_records
  import hre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  clear_busy,
  input  logic [INDEX_W-1:0]    clear_addr,

  input  logic                  vfy_req_valid,
  output logic                  vfy_req_ready,
  input  logic [HOST_W-1:0]     vfy_req_host,
  input  logic [VLAN_W-1:0]     vfy_key_vlan,
  input  logic [1:0]            vfy_key_type,
  input  logic [63:0]           vfy_key_addr,
  input  logic [MAC_W-1:0]      vfy_dst_mac,
  input  logic                  vfy_prefix_ok,
  output logic                  vfy_rsp_valid,
  output logic                  vfy_rsp_ok,
  output logic [MAC_W-1:0]      vfy_rsp_mac,

  input  logic                  upd_req_valid,
  output logic                  upd_req_ready,
  input  logic [HOST_W-1:0]     upd_req_host,
  input  logic                  upd_req_dhcp,
  input  logic                  upd_req_ack,
  input  logic [31:0]           upd_req_lease_time,
  input  logic [31:0]           upd_req_lease_addr,

  input  logic                  eng_req_valid,
  output logic                  eng_req_ready,
  input  logic [1:0]            eng_req_op,
  input  logic [HOST_W-1:0]     eng_req_host,
  input  logic [1:0]            eng_req_type,
  output logic                  eng_rsp_valid,
  output logic [KEY_W-1:0]      eng_rsp_key,
  output logic [2:0]            eng_rsp_flags,

  input  logic                  rec_req_valid,
  input  logic                  rec_req_write,
  input  logic [HOST_W-1:0]     rec_req_host,
  input  logic [3:0]            rec_req_field,
  input  logic [31:0]           rec_req_wdata,
  output logic                  rec_rsp_valid,
  output logic                  rec_rsp_err,
  output logic [31:0]           rec_rsp_rdata
);

  typedef enum logic [2:0] {
    OP_VERIFY,
    OP_COUNT,
    OP_LEASE,
    OP_KEY_READ,
    OP_FLAG_SET,
    OP_FLAG_CLEAR,
    OP_MGMT_READ,
    OP_MGMT_WRITE
  } record_op_t;

  localparam logic [1:0] ENG_OP_KEY_READ = 2'd0;
  localparam logic [1:0] ENG_OP_FLAG_SET = 2'd1;

  // Management request held until the port is free
  logic mgmt_pending;
  logic mgmt_write;
  logic [HOST_W-1:0] mgmt_host;
  logic [3:0] mgmt_field;
  logic [31:0] mgmt_wdata;

  logic port_free;
  logic write_issue;
  logic grant_verify;
  logic grant_update;
  logic grant_engine;
  logic grant_mgmt;
  logic read_issue;
  logic [HOST_W-1:0] read_host;
  record_op_t read_op;
  logic [1:0] read_type;
  logic [64:0] read_payload;

  // Stage one: the cycle in which the record arrives
  logic stage_valid;
  record_op_t stage_op;
  logic [HOST_W-1:0] stage_host;
  logic [1:0] stage_type;
  logic [3:0] stage_field;
  logic [64:0] stage_payload;

  // Write register: the write issued in the following cycle
  logic write_valid;
  logic [HOST_W-1:0] write_host;
  record_t write_data;
  logic write_gated_clk;

  logic [RECORD_HALF_W-1:0] rec_rdata [4];
  logic [3:0] rec_ce;
  logic [3:0] rec_we;
  logic [INDEX_W-1:0] rec_addr;

  record_t raw_record;
  record_t current_record;
  record_t next_record;
  logic forward;
  logic forward_match;
  logic write_refused;
  logic stage_may_write;
  logic stage_writes;
  logic mgmt_refused;
  logic mgmt_bad_field;
  logic [31:0] mgmt_rdata_next;
  logic verify_ok;
  logic addr_equal;
  logic [2:0] present_flags;
  key_t record_key;
  logic [15:0] raw_count;
  logic [15:0] written_count;
  logic [15:0] raw_count_plus_one;
  logic [15:0] written_count_plus_one;
  logic [15:0] count_plus_one;

  // Capture a management request
  always_ff @(posedge clk) begin
    if (rst) begin
      mgmt_pending <= 1'b0;
    end else if (rec_req_valid & ~clear_busy) begin
      mgmt_pending <= 1'b1;
    end else if (grant_mgmt) begin
      mgmt_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_req_valid) begin
      mgmt_write <= rec_req_write;
      mgmt_host <= rec_req_host;
      mgmt_field <= rec_req_field;
      mgmt_wdata <= rec_req_wdata;
    end
  end

  // Arbitrate the port: pending write, verify, update, engine, management
  assign write_issue = write_valid & ~clear_busy;
  assign port_free = ~clear_busy & ~write_valid;
  assign grant_verify = port_free & vfy_req_valid;
  assign grant_update = port_free & ~vfy_req_valid & upd_req_valid;
  assign grant_engine = port_free & ~vfy_req_valid & ~upd_req_valid & eng_req_valid;
  assign grant_mgmt = port_free & ~vfy_req_valid & ~upd_req_valid & ~eng_req_valid & mgmt_pending;
  assign read_issue = grant_verify | grant_update | grant_engine | grant_mgmt;

  assign vfy_req_ready = grant_verify;
  assign upd_req_ready = grant_update;
  assign eng_req_ready = grant_engine;

  always_comb begin
    read_host = mgmt_host;
    if (mgmt_write) begin
      read_op = OP_MGMT_WRITE;
    end else begin
      read_op = OP_MGMT_READ;
    end
    read_type = eng_req_type;
    read_payload = {33'b0, mgmt_wdata};
    if (vfy_req_valid) begin
      read_host = vfy_req_host;
      read_op = OP_VERIFY;
    end else if (upd_req_valid) begin
      read_host = upd_req_host;
      if (upd_req_dhcp) begin
        read_op = OP_LEASE;
      end else begin
        read_op = OP_COUNT;
      end
      read_payload = {upd_req_ack, upd_req_lease_addr, upd_req_lease_time};
    end else if (eng_req_valid) begin
      read_host = eng_req_host;
      case (eng_req_op)
        ENG_OP_KEY_READ: read_op = OP_KEY_READ;
        ENG_OP_FLAG_SET: read_op = OP_FLAG_SET;
        default: read_op = OP_FLAG_CLEAR;
      endcase
    end
  end

  // Drive the four macros, a pair per access
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      rec_ce[macro] = clear_busy
                    | (write_issue & (write_host[HOST_W-1] == macro[1]))
                    | (read_issue & (read_host[HOST_W-1] == macro[1]));
      rec_we[macro] = clear_busy | (write_issue & (write_host[HOST_W-1] == macro[1]));
    end
    if (clear_busy) begin
      rec_addr = clear_addr;
    end else if (write_valid) begin
      rec_addr = write_host[INDEX_W-1:0];
    end else begin
      rec_addr = read_host[INDEX_W-1:0];
    end
  end

  hre_sram_256x128 u_rec0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (rec_ce[0]),
    .we     (rec_we[0]),
    .addr   (rec_addr),
    .wdata  (write_data[RECORD_HALF_W-1:0] & {RECORD_HALF_W{~clear_busy}}),
    .rdata  (rec_rdata[0])
  );

  hre_sram_256x128 u_rec1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (rec_ce[1]),
    .we     (rec_we[1]),
    .addr   (rec_addr),
    .wdata  (write_data[RECORD_W-1:RECORD_HALF_W] & {RECORD_HALF_W{~clear_busy}}),
    .rdata  (rec_rdata[1])
  );

  hre_sram_256x128 u_rec2 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (rec_ce[2]),
    .we     (rec_we[2]),
    .addr   (rec_addr),
    .wdata  (write_data[RECORD_HALF_W-1:0] & {RECORD_HALF_W{~clear_busy}}),
    .rdata  (rec_rdata[2])
  );

  hre_sram_256x128 u_rec3 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (rec_ce[3]),
    .we     (rec_we[3]),
    .addr   (rec_addr),
    .wdata  (write_data[RECORD_W-1:RECORD_HALF_W] & {RECORD_HALF_W{~clear_busy}}),
    .rdata  (rec_rdata[3])
  );

  // Register the granted access
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_issue;
    end
  end

  // Compare hosts one cycle early so the forward select fans out from a flop
  assign stage_may_write = (stage_op == OP_COUNT)
                         | (stage_op == OP_LEASE)
                         | (stage_op == OP_FLAG_SET)
                         | (stage_op == OP_FLAG_CLEAR)
                         | (stage_op == OP_MGMT_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_match <= 1'b0;
    end else begin
      forward_match <= read_issue & stage_valid & stage_may_write & (stage_host == read_host);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      stage_op <= read_op;
      stage_host <= read_host;
      stage_type <= read_type;
      stage_field <= mgmt_field;
      stage_payload <= read_payload;
    end
  end

  // Select the pair and forward the write issued in this cycle. The write register
  // is loaded by every op that may write, so the refusal of a management write stays
  // off the data path and only blocks the macro write and the forward.
  assign raw_record = stage_host[HOST_W-1] ? {rec_rdata[3], rec_rdata[2]} : {rec_rdata[1], rec_rdata[0]};
  assign forward = forward_match & ~write_refused;
  assign current_record = forward ? write_data : raw_record;
  assign present_flags = {current_record.present_mac, current_record.present_ipv6, current_record.present_ipv4};

  // Build the key that the record holds for one type
  always_comb begin
    record_key.vlan = current_record.vlan;
    record_key.key_type = stage_type;
    case (stage_type)
      KEY_IPV4: record_key.addr = {32'b0, current_record.ipv4};
      KEY_IPV6: record_key.addr = current_record.ipv6_iid;
      default: record_key.addr = {16'b0, current_record.mac};
    endcase
  end

  // Verify the full key against the record as read. The vfy_key inputs are not
  // latched: lookup_ctx holds them from the request until the response.
  always_comb begin
    case (vfy_key_type)
      KEY_IPV4: addr_equal = raw_record.present_ipv4 & (raw_record.ipv4 == vfy_key_addr[31:0]);
      KEY_IPV6: addr_equal = raw_record.present_ipv6 & (raw_record.ipv6_iid == vfy_key_addr);
      KEY_MAC: addr_equal = raw_record.present_mac & (raw_record.mac == vfy_key_addr[MAC_W-1:0]);
      default: addr_equal = 1'b0;
    endcase
    verify_ok = addr_equal
              & (raw_record.vlan == vfy_key_vlan)
              & vfy_prefix_ok
              & (vfy_dst_mac[40] | (vfy_dst_mac == raw_record.mac));
  end

  // Refuse a write to a field behind a present key
  always_comb begin
    mgmt_bad_field = 1'b0;
    case (stage_field)
      REC_FIELD_MAC_LO,
      REC_FIELD_MAC_HI: mgmt_refused = current_record.present_mac;
      REC_FIELD_IPV4: mgmt_refused = current_record.present_ipv4;
      REC_FIELD_IPV6_LO,
      REC_FIELD_IPV6_HI: mgmt_refused = current_record.present_ipv6;
      REC_FIELD_VLAN: mgmt_refused = |present_flags;
      REC_FIELD_FLAGS: mgmt_refused = 1'b1;
      REC_FIELD_LEASE_TIME,
      REC_FIELD_LEASE_ADDR,
      REC_FIELD_LEASE_STATE,
      REC_FIELD_REPLY_COUNT: mgmt_refused = 1'b0;
      default: begin
        mgmt_refused = 1'b1;
        mgmt_bad_field = 1'b1;
      end
    endcase
  end

  // Read one management field
  always_comb begin
    case (stage_field)
      REC_FIELD_MAC_LO: mgmt_rdata_next = current_record.mac[31:0];
      REC_FIELD_MAC_HI: mgmt_rdata_next = {16'b0, current_record.mac[47:32]};
      REC_FIELD_IPV4: mgmt_rdata_next = current_record.ipv4;
      REC_FIELD_IPV6_LO: mgmt_rdata_next = current_record.ipv6_iid[31:0];
      REC_FIELD_IPV6_HI: mgmt_rdata_next = current_record.ipv6_iid[63:32];
      REC_FIELD_VLAN: mgmt_rdata_next = {20'b0, current_record.vlan};
      REC_FIELD_FLAGS: mgmt_rdata_next = {29'b0, present_flags};
      REC_FIELD_LEASE_TIME: mgmt_rdata_next = current_record.lease_time;
      REC_FIELD_LEASE_ADDR: mgmt_rdata_next = current_record.lease_addr;
      REC_FIELD_LEASE_STATE: mgmt_rdata_next = {30'b0, current_record.lease_state};
      REC_FIELD_REPLY_COUNT: mgmt_rdata_next = {16'b0, current_record.reply_count};
      default: mgmt_rdata_next = 32'b0;
    endcase
  end

  // Add one to the reply count with carry trees instead of a ripple, one for each
  // source, because the count arrives from the macro late in the cycle
  assign raw_count = raw_record.reply_count;
  assign written_count = write_data.reply_count;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      raw_count_plus_one[position] = raw_count[position] ^ (&(raw_count | (16'hFFFF << position)));
      written_count_plus_one[position] = written_count[position] ^ (&(written_count | (16'hFFFF << position)));
    end
  end

  assign count_plus_one = forward ? written_count_plus_one : raw_count_plus_one;

  // Modify the record
  always_comb begin
    next_record = current_record;
    stage_writes = 1'b0;
    case (stage_op)
      OP_COUNT: begin
        next_record.reply_count = count_plus_one;
        stage_writes = 1'b1;
      end
      OP_LEASE: begin
        next_record.lease_time = stage_payload[31:0];
        next_record.lease_addr = stage_payload[63:32];
        next_record.lease_state = stage_payload[64] ? LEASE_BOUND : LEASE_OFFERED;
        stage_writes = 1'b1;
      end
      OP_FLAG_SET,
      OP_FLAG_CLEAR: begin
        case (stage_type)
          KEY_IPV4: next_record.present_ipv4 = (stage_op == OP_FLAG_SET);
          KEY_IPV6: next_record.present_ipv6 = (stage_op == OP_FLAG_SET);
          default: next_record.present_mac = (stage_op == OP_FLAG_SET);
        endcase
        stage_writes = 1'b1;
      end
      OP_MGMT_WRITE: begin
        case (stage_field)
          REC_FIELD_MAC_LO: next_record.mac[31:0] = stage_payload[31:0];
          REC_FIELD_MAC_HI: next_record.mac[47:32] = stage_payload[15:0];
          REC_FIELD_IPV4: next_record.ipv4 = stage_payload[31:0];
          REC_FIELD_IPV6_LO: next_record.ipv6_iid[31:0] = stage_payload[31:0];
          REC_FIELD_IPV6_HI: next_record.ipv6_iid[63:32] = stage_payload[31:0];
          REC_FIELD_VLAN: next_record.vlan = stage_payload[11:0];
          REC_FIELD_LEASE_TIME: next_record.lease_time = stage_payload[31:0];
          REC_FIELD_LEASE_ADDR: next_record.lease_addr = stage_payload[31:0];
          REC_FIELD_LEASE_STATE: next_record.lease_state = stage_payload[1:0];
          REC_FIELD_REPLY_COUNT: next_record.reply_count = stage_payload[15:0];
          default: next_record = current_record;
        endcase
        stage_writes = ~mgmt_refused;
      end
      default: begin
        stage_writes = 1'b0;
      end
    endcase
  end

  // Load the write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      write_valid <= stage_valid & stage_writes;
      write_refused <= stage_valid & stage_may_write & ~stage_writes;
    end
  end

  hre_clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     ((stage_valid & stage_may_write) | rst),
    .test_enable(scan_en),
    .gated_clk  (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_host <= stage_host;
    write_data <= next_record;
  end

  // Answer each requester
  always_ff @(posedge clk) begin
    if (rst) begin
      vfy_rsp_valid <= 1'b0;
      eng_rsp_valid <= 1'b0;
      rec_rsp_valid <= 1'b0;
    end else begin
      vfy_rsp_valid <= stage_valid & (stage_op == OP_VERIFY);
      eng_rsp_valid <= stage_valid & ((stage_op == OP_KEY_READ) | (stage_op == OP_FLAG_SET) | (stage_op == OP_FLAG_CLEAR));
      rec_rsp_valid <= stage_valid & ((stage_op == OP_MGMT_READ) | (stage_op == OP_MGMT_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid & (stage_op == OP_VERIFY)) begin
      vfy_rsp_ok <= verify_ok;
      vfy_rsp_mac <= raw_record.mac;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid & (stage_op == OP_KEY_READ)) begin
      eng_rsp_key <= record_key;
      eng_rsp_flags <= present_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid & ((stage_op == OP_MGMT_READ) | (stage_op == OP_MGMT_WRITE))) begin
      if (stage_op == OP_MGMT_WRITE) begin
        rec_rsp_err <= mgmt_refused;
        rec_rsp_rdata <= 32'b0;
      end else begin
        rec_rsp_err <= mgmt_bad_field;
        rec_rsp_rdata <= mgmt_rdata_next;
      end
    end
  end

endmodule
