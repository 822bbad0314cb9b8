// Register port, core side and top registers

module hre_core_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        request,
  input  logic        command_write,
  input  logic [15:0] command_addr,
  input  logic [31:0] command_wdata,
  input  logic        reg_flush,
  input  logic        core_reset_ack,

  output logic        acknowledge,
  output logic        result_err,
  output logic [31:0] result_rdata,
  output logic        core_reset_flag,
  output logic        reg_flush_ack,

  output logic        mgmt_valid,
  output logic [1:0]  mgmt_slice,
  output logic        mgmt_write,
  output logic [11:0] mgmt_addr,
  output logic [31:0] mgmt_wdata,
  input  logic        mgmt_rsp_valid,
  input  logic        mgmt_rsp_err,
  input  logic [31:0] mgmt_rsp_rdata
);

  import hre_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SEND,
    WAIT
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        reg_flush_sync;
  logic        core_reset_ack_sync;
  logic        core_reset_wait;
  logic        core_reset_pending;
  logic        core_reset_stale;
  logic        armed;
  logic        link_idle;
  logic        request_new;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        finish_err;
  logic [31:0] finish_rdata;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        command_clk;
  logic        result_enable;
  logic        result_clk;
  logic        top_target;
  logic [11:0] top_word;
  logic        slice_target;
  logic        top_err;
  logic [31:0] top_rdata;
  logic        scratch_write;
  logic        scratch_enable;
  logic        scratch_clk;
  logic [31:0] scratch;
  logic        count_enable;
  logic        count_clk;
  logic [31:0] write_count;
  logic [3:0]  clear_busy;
  logic [1:0]  poll_index;
  logic        poll_busy;
  logic        poll_send;
  logic        command_send;

  // Synchronize the register side levels
  hre_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  hre_sync u_sync_reg_flush (
    .clk(clk),
    .d  (reg_flush),
    .q  (reg_flush_sync)
  );

  hre_sync u_sync_core_reset_ack (
    .clk(clk),
    .d  (core_reset_ack),
    .q  (core_reset_ack_sync)
  );

  // Report this side's reset until the register side answers
  // A reset that comes while the acknowledge of the previous one is still high keeps the flag low until that
  // acknowledge falls, and then raises it anew. Raised at once, the flag would be cleared by the old acknowledge
  // and could be too short for the register side to see.
  assign core_reset_stale = (core_reset_wait | core_reset_pending) & core_reset_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_flag <= ~core_reset_stale;
      core_reset_pending <= core_reset_stale;
      core_reset_wait <= 1'b0;
    end else if (core_reset_pending & ~core_reset_ack_sync) begin
      core_reset_flag <= 1'b1;
      core_reset_pending <= 1'b0;
    end else if (core_reset_flag & core_reset_ack_sync) begin
      core_reset_flag <= 1'b0;
      core_reset_wait <= 1'b1;
    end else if (core_reset_wait & ~core_reset_ack_sync) begin
      core_reset_wait <= 1'b0;
    end
  end

  // Answer a flush once no command is open
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_flush_ack <= 1'b0;
    end else if (~reg_flush_sync) begin
      reg_flush_ack <= 1'b0;
    end else if ((state == IDLE) & ~acknowledge) begin
      reg_flush_ack <= 1'b1;
    end
  end

  // Take a request only after seeing it low since reset
  // A request still high from before the reset is answered with an error and never run.
  assign link_idle = ~core_reset_flag & ~core_reset_wait & ~core_reset_pending;
  assign request_new = request_sync & (state == IDLE) & ~acknowledge & link_idle;
  assign start = request_new & armed;
  assign refuse = request_new & ~armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b0;
    end else if (~request_sync) begin
      armed <= 1'b1;
    end
  end

  // Sample the held command under the synchronized request
  // The enable leaves the reset out, so that it follows the synchronized request alone.
  hre_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_write <= command_write;
    held_addr <= command_addr;
    held_wdata <= command_wdata;
  end

  // Decode the target
  assign top_target = held_addr[15:12] == 4'd0;
  assign slice_target = held_addr[15:14] == 2'b01;
  assign top_word = held_addr[11:0];

  always_comb begin
    top_err = 1'b0;
    top_rdata = '0;
    case (top_word)
      TOP_REG_ID: begin
        top_err = held_write;
        top_rdata = TOP_ID_VALUE;
      end
      TOP_REG_STATUS: begin
        top_err = held_write;
        top_rdata = {28'd0, clear_busy};
      end
      TOP_REG_SCRATCH: begin
        top_rdata = scratch;
      end
      TOP_REG_WRITE_COUNT: begin
        top_err = held_write;
        top_rdata = write_count;
      end
      default: begin
        top_err = 1'b1;
      end
    endcase
    if (held_write | top_err) begin
      top_rdata = '0;
    end
  end

  // Step the command
  assign command_send = (state == SEND) & ~poll_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (slice_target) begin
            state <= SEND;
          end else begin
            state <= IDLE;
          end
        end
        SEND: begin
          if (command_send) begin
            state <= WAIT;
          end
        end
        default: begin
          if (mgmt_rsp_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Collect the result
  always_comb begin
    finish = 1'b0;
    finish_err = 1'b1;
    finish_rdata = '0;
    if (refuse) begin
      finish = 1'b1;
    end else if ((state == DECODE) & ~slice_target) begin
      finish = 1'b1;
      finish_err = ~top_target | top_err;
      finish_rdata = top_target ? top_rdata : '0;
    end else if ((state == WAIT) & mgmt_rsp_valid) begin
      finish = 1'b1;
      finish_err = mgmt_rsp_err;
      finish_rdata = mgmt_rsp_rdata;
    end
  end

  // Hold the acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Hold the result for the register side
  // The enable leaves the reset out: the register side may be sampling these bits when the core resets.
  assign result_enable = finish;

  hre_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_enable),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_err <= finish_err;
    result_rdata <= finish_rdata;
  end

  // Write the scratch register
  assign scratch_write = (state == DECODE) & top_target & held_write & (top_word == TOP_REG_SCRATCH);
  assign scratch_enable = scratch_write | reset;

  hre_clock_gate u_scratch_gate (
    .clk        (clk),
    .enable     (scratch_enable),
    .test_enable(scan_en),
    .gated_clk  (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reset) begin
      scratch <= '0;
    end else begin
      scratch <= held_wdata;
    end
  end

  // Count executed writes
  assign count_enable = ((state == DECODE) & held_write) | reset;

  hre_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_enable),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 32'd1;
    end
  end

  // Poll each slice's status until its clear has ended
  // A slice answers every access with an error while it clears, so the first clean read ends the poll.
  assign poll_send = ~poll_busy & (state != SEND) & (state != WAIT) & clear_busy[poll_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 4'hF;
      poll_index <= 2'd0;
      poll_busy <= 1'b0;
    end else if (poll_busy) begin
      if (mgmt_rsp_valid) begin
        poll_busy <= 1'b0;
        poll_index <= poll_index + 2'd1;
        if (~mgmt_rsp_err & ~mgmt_rsp_rdata[0]) begin
          clear_busy[poll_index] <= 1'b0;
        end
      end
    end else if (poll_send) begin
      poll_busy <= 1'b1;
    end else if (clear_busy != 4'h0) begin
      poll_index <= poll_index + 2'd1;
    end
  end

  // Drive the management path
  assign mgmt_valid = command_send | poll_send;
  assign mgmt_slice = command_send ? held_addr[13:12] : poll_index;
  assign mgmt_write = command_send & held_write;
  assign mgmt_addr = command_send ? held_addr[11:0] : REG_STATUS;
  assign mgmt_wdata = held_wdata;

endmodule
