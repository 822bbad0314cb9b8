// Register port, register clock side

module hre_reg_cdc (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        command_write,
  output logic [15:0] command_addr,
  output logic [31:0] command_wdata,
  output logic        reg_flush,
  output logic        core_reset_ack,

  input  logic        acknowledge,
  input  logic        result_err,
  input  logic [31:0] result_rdata,
  input  logic        core_reset_flag,
  input  logic        reg_flush_ack
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_reset_flag_sync;
  logic   reg_flush_ack_sync;
  logic   reset_q;
  logic   host_armed;
  logic   reg_flush_wait;
  logic   core_reset_seen;
  logic   link_idle;
  logic   accept;
  logic   launch;
  logic   finish_error;
  logic   finish_result;
  logic   abandon;
  logic   command_clk;
  logic   rdata_enable;
  logic   rdata_clk;

  // Synchronize the core side levels
  hre_sync u_sync_acknowledge (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  hre_sync u_sync_core_reset_flag (
    .clk(clk),
    .d  (core_reset_flag),
    .q  (core_reset_flag_sync)
  );

  hre_sync u_sync_reg_flush_ack (
    .clk(clk),
    .d  (reg_flush_ack),
    .q  (reg_flush_ack_sync)
  );

  // Decide the next step of an access
  assign core_reset_seen = core_reset_flag_sync | core_reset_ack;
  assign link_idle = ~reg_flush & ~reg_flush_wait;
  assign accept = ~reset & (state == IDLE) & reg_req & host_armed;
  assign launch = ~reset & (state == LAUNCH) & ~core_reset_seen & link_idle & ~acknowledge_sync;
  assign finish_error = ~reset & ((state == LAUNCH) | (state == WAIT)) & core_reset_seen;
  assign finish_result = ~reset & (state == WAIT) & ~core_reset_seen & acknowledge_sync;

  // Arm on a request seen low since the reset was asserted
  // A request held high through the whole reset stays unarmed. One raised in the first cycle after
  // the pin is released is still taken, although the synchronized reset lasts two cycles longer.
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_armed <= ~reg_req | (host_armed & reset_q);
    end else if (accept) begin
      host_armed <= 1'b0;
    end else if (~reg_req) begin
      host_armed <= 1'b1;
    end
  end

  // Hold the command for the core side
  // The enable leaves the reset out: the core may still sample these bits after a reset here.
  hre_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= reg_write;
    command_addr <= reg_addr;
    command_wdata <= reg_wdata;
  end

  // Step the access
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (finish_error) begin
            state <= DONE;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (finish_error) begin
            state <= DONE;
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (finish_result) begin
            state <= DONE;
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= result_err;
          end
        end
        default: begin
          if (~reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load read data under the synchronized acknowledge
  assign rdata_enable = finish_result | finish_error | reset;

  hre_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_enable),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (finish_result) begin
      reg_rdata <= result_rdata;
    end else begin
      reg_rdata <= '0;
    end
  end

  // Ask the core side to close any open command
  // Raised by this side's reset and by an access given up on a core reset, because the core side
  // can still be running that command. It answers once idle, and no request is sent before then.
  assign abandon = finish_error & (state == WAIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_flush <= 1'b1;
      reg_flush_wait <= 1'b0;
    end else if (abandon) begin
      reg_flush <= 1'b1;
    end else if (reg_flush & reg_flush_ack_sync) begin
      reg_flush <= 1'b0;
      reg_flush_wait <= 1'b1;
    end else if (reg_flush_wait & ~reg_flush_ack_sync) begin
      reg_flush_wait <= 1'b0;
    end
  end

  // Answer the core reset flag
  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= core_reset_flag_sync;
    end
  end

endmodule
