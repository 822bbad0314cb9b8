// Four-state reset check
`timescale 1ps/10fs

// Macro instances behind the SRAM wrappers
// A flattened slice netlist keeps the RTL hierarchy in escaped names, so the space before each
// following dot is needed there.
`ifdef NETLIST
`define BANK0 \u_cuckoo_table.u_bank0.u_macro
`define BANK1 \u_cuckoo_table.u_bank1.u_macro
`define BANK2 \u_cuckoo_table.u_bank2.u_macro
`define BANK3 \u_cuckoo_table.u_bank3.u_macro
`define REC0 \u_host_records.u_rec0.u_macro
`define REC1 \u_host_records.u_rec1.u_macro
`define REC2 \u_host_records.u_rec2.u_macro
`define REC3 \u_host_records.u_rec3.u_macro
`define FRAME_BUFFER \u_reply_rewrite.u_frame_buffer.u_macro
`else
`define BANK0 u_cuckoo_table.u_bank0.u_macro
`define BANK1 u_cuckoo_table.u_bank1.u_macro
`define BANK2 u_cuckoo_table.u_bank2.u_macro
`define BANK3 u_cuckoo_table.u_bank3.u_macro
`define REC0 u_host_records.u_rec0.u_macro
`define REC1 u_host_records.u_rec1.u_macro
`define REC2 u_host_records.u_rec2.u_macro
`define REC3 u_host_records.u_rec3.u_macro
`define FRAME_BUFFER u_reply_rewrite.u_frame_buffer.u_macro
`endif

`define WATCH_SLICE(p) \
  assign control[10+20*p+0] = dut.u_slice``p.mgmt_rsp_valid; \
  assign control[10+20*p+1] = dut.u_slice``p.tx_tvalid; \
  assign control[10+20*p+2] = dut.u_slice``p.`BANK0 .ce_in; \
  assign control[10+20*p+3] = dut.u_slice``p.`BANK0 .we_in; \
  assign control[10+20*p+4] = dut.u_slice``p.`BANK1 .ce_in; \
  assign control[10+20*p+5] = dut.u_slice``p.`BANK1 .we_in; \
  assign control[10+20*p+6] = dut.u_slice``p.`BANK2 .ce_in; \
  assign control[10+20*p+7] = dut.u_slice``p.`BANK2 .we_in; \
  assign control[10+20*p+8] = dut.u_slice``p.`BANK3 .ce_in; \
  assign control[10+20*p+9] = dut.u_slice``p.`BANK3 .we_in; \
  assign control[10+20*p+10] = dut.u_slice``p.`REC0 .ce_in; \
  assign control[10+20*p+11] = dut.u_slice``p.`REC0 .we_in; \
  assign control[10+20*p+12] = dut.u_slice``p.`REC1 .ce_in; \
  assign control[10+20*p+13] = dut.u_slice``p.`REC1 .we_in; \
  assign control[10+20*p+14] = dut.u_slice``p.`REC2 .ce_in; \
  assign control[10+20*p+15] = dut.u_slice``p.`REC2 .we_in; \
  assign control[10+20*p+16] = dut.u_slice``p.`REC3 .ce_in; \
  assign control[10+20*p+17] = dut.u_slice``p.`REC3 .we_in; \
  assign control[10+20*p+18] = dut.u_slice``p.`FRAME_BUFFER .ce_in; \
  assign control[10+20*p+19] = dut.u_slice``p.`FRAME_BUFFER .we_in;

module hre_fourstate_tb;

  localparam real CORE_HALF_PS = 470.59;
  localparam real REG_HALF_PS = 2500.0;
  localparam int CONTROLS = 90;
  localparam int PHASES = 2;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;

  logic [127:0] rx_tdata [4];
  logic [15:0]  rx_tkeep [4];
  logic [3:0]   rx_tlast;
  logic [3:0]   rx_tuser;
  logic [3:0]   rx_tvalid;
  logic [127:0] tx_tdata [4];
  logic [15:0]  tx_tkeep [4];
  logic [3:0]   tx_tlast;
  logic [3:0]   tx_tvalid;
  logic [3:0]   tx_tready;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [167:0] scan_in;
  logic [167:0] scan_out;

  string        fault;
  int           checks;
  int           failures;
  longint       core_cycle;

  // Clocks
  always #(CORE_HALF_PS) clk_core = ~clk_core;
  always #(REG_HALF_PS) clk_reg = ~clk_reg;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  hre dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .rx0_tdata (rx_tdata[0]),
    .rx0_tkeep (rx_tkeep[0]),
    .rx0_tlast (rx_tlast[0]),
    .rx0_tuser (rx_tuser[0]),
    .rx0_tvalid(rx_tvalid[0]),
    .rx1_tdata (rx_tdata[1]),
    .rx1_tkeep (rx_tkeep[1]),
    .rx1_tlast (rx_tlast[1]),
    .rx1_tuser (rx_tuser[1]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx2_tdata (rx_tdata[2]),
    .rx2_tkeep (rx_tkeep[2]),
    .rx2_tlast (rx_tlast[2]),
    .rx2_tuser (rx_tuser[2]),
    .rx2_tvalid(rx_tvalid[2]),
    .rx3_tdata (rx_tdata[3]),
    .rx3_tkeep (rx_tkeep[3]),
    .rx3_tlast (rx_tlast[3]),
    .rx3_tuser (rx_tuser[3]),
    .rx3_tvalid(rx_tvalid[3]),
    .tx0_tdata (tx_tdata[0]),
    .tx0_tkeep (tx_tkeep[0]),
    .tx0_tlast (tx_tlast[0]),
    .tx0_tvalid(tx_tvalid[0]),
    .tx0_tready(tx_tready[0]),
    .tx1_tdata (tx_tdata[1]),
    .tx1_tkeep (tx_tkeep[1]),
    .tx1_tlast (tx_tlast[1]),
    .tx1_tvalid(tx_tvalid[1]),
    .tx1_tready(tx_tready[1]),
    .tx2_tdata (tx_tdata[2]),
    .tx2_tkeep (tx_tkeep[2]),
    .tx2_tlast (tx_tlast[2]),
    .tx2_tvalid(tx_tvalid[2]),
    .tx2_tready(tx_tready[2]),
    .tx3_tdata (tx_tdata[3]),
    .tx3_tkeep (tx_tkeep[3]),
    .tx3_tlast (tx_tlast[3]),
    .tx3_tvalid(tx_tvalid[3]),
    .tx3_tready(tx_tready[3]),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Gather the control outputs
  logic [CONTROLS-1:0] control;

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign control[2*p] = tx_tvalid[p];
    assign control[2*p+1] = tx_tlast[p];
  end

  assign control[8] = reg_ack;
  assign control[9] = reg_err;

  `WATCH_SLICE(0)
  `WATCH_SLICE(1)
  `WATCH_SLICE(2)
  `WATCH_SLICE(3)

  function automatic string unit_name(input int unit);
    case (unit)
      0, 1, 2, 3: return $sformatf("cuckoo bank %0d", unit);
      4, 5, 6, 7: return $sformatf("record macro %0d", unit - 4);
      default: return "frame buffer";
    endcase
  endfunction

  function automatic string control_name(input int index);
    int slice;
    int item;
    if (index < 8) begin
      return $sformatf("tx%0d_%s", index / 2, index % 2 ? "tlast" : "tvalid");
    end
    if (index == 8) begin
      return "reg_ack";
    end
    if (index == 9) begin
      return "reg_err";
    end
    slice = (index - 10) / 20;
    item = (index - 10) % 20;
    if (item == 0) begin
      return $sformatf("u_slice%0d.mgmt_rsp_valid", slice);
    end
    if (item == 1) begin
      return $sformatf("u_slice%0d.tx_tvalid", slice);
    end
    return $sformatf("u_slice%0d %s %s", slice, unit_name((item - 2) / 2), item % 2 ? "we_in" : "ce_in");
  endfunction

  // Watch for unknown control outputs
  logic                watching;
  int                  phase;
  logic [CONTROLS-1:0] unknown_seen [PHASES];
  longint              unknown_first [PHASES][CONTROLS];

  // Watch for any reply after the second reset
  logic                quiet_watch;
  logic [9:0]          quiet;
  logic [9:0]          reply_seen;
  longint              reply_first [10];

  assign quiet[3:0] = tx_tvalid;
  assign quiet[4] = control[11];
  assign quiet[5] = control[31];
  assign quiet[6] = control[51];
  assign quiet[7] = control[71];
  assign quiet[8] = reg_ack;
  assign quiet[9] = reg_err;

  function automatic string quiet_name(input int index);
    if (index < 4) begin
      return $sformatf("tx%0d_tvalid", index);
    end
    if (index < 8) begin
      return $sformatf("u_slice%0d.tx_tvalid", index - 4);
    end
    return index == 8 ? "reg_ack" : "reg_err";
  endfunction

  // Pair each slice's management responses with its requests
  logic [3:0]          request_pin;
  logic [3:0]          reset_pin;
  int                  outstanding [4];
  logic [3:0]          unasked_seen;
  longint              unasked_first [4];

  assign request_pin = {dut.u_slice3.mgmt_req_valid, dut.u_slice2.mgmt_req_valid,
                        dut.u_slice1.mgmt_req_valid, dut.u_slice0.mgmt_req_valid};
  assign reset_pin = {dut.u_slice3.rst_core_n, dut.u_slice2.rst_core_n,
                      dut.u_slice1.rst_core_n, dut.u_slice0.rst_core_n};

  initial begin
    watching = 1'b0;
    quiet_watch = 1'b0;
    phase = 0;
    core_cycle = 0;
    for (int k = 0; k < PHASES; k++) begin
      unknown_seen[k] = '0;
    end
    reply_seen = '0;
    unasked_seen = '0;
    for (int p = 0; p < 4; p++) begin
      outstanding[p] = 0;
    end
  end

  always @(negedge clk_core) begin
    if (watching) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ((control[i] !== 1'b0) && (control[i] !== 1'b1) && !unknown_seen[phase][i]) begin
          unknown_seen[phase][i] = 1'b1;
          unknown_first[phase][i] = core_cycle;
          $display("fourstate: %s is %b at core cycle %0d", control_name(i), control[i], core_cycle);
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (reset_pin[p] !== 1'b1) begin
          outstanding[p] = 0;
        end else begin
          if (control[10 + 20 * p] === 1'b1) begin
            if (outstanding[p] == 0 && !unasked_seen[p]) begin
              unasked_seen[p] = 1'b1;
              unasked_first[p] = core_cycle;
              $display("fourstate: u_slice%0d answers no request at core cycle %0d", p, core_cycle);
            end
            outstanding[p] = outstanding[p] > 0 ? outstanding[p] - 1 : 0;
          end
          if (request_pin[p] === 1'b1) begin
            outstanding[p] = outstanding[p] + 1;
          end
        end
      end
    end
    if (quiet_watch) begin
      for (int i = 0; i < 10; i++) begin
        if (quiet[i] !== 1'b0 && !reply_seen[i]) begin
          reply_seen[i] = 1'b1;
          reply_first[i] = core_cycle;
          $display("fourstate: unexpected %s = %b at core cycle %0d", quiet_name(i), quiet[i], core_cycle);
        end
      end
    end
  end

  // Judge one item
  task automatic judge(input string name, input logic passed, input string detail);
    checks++;
    if (passed) begin
      $display("fourstate: PASS %s", name);
    end else begin
      failures++;
      $display("fourstate: FAIL %s (%s)", name, detail);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Run one register access, four-phase, driven on falling edges
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output logic done);
    int wait_cycles;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    done = 1'b0;
    rdata = 'x;
    err = 1'bx;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 400) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack === 1'b1) begin
      done = 1'b1;
      rdata = reg_rdata;
      err = reg_err;
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 400) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b0) begin
      done = 1'b0;
    end
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Poll TOP_STATUS until every slice has finished its clear
  task automatic wait_clear(input string name);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    int          tries;
    logic        cleared;
    cleared = 1'b0;
    tries = 0;
    while (!cleared && tries < 40) begin
      reg_access(1'b0, 16'h0001, 32'd0, rdata, err, done);
      tries++;
      cleared = done && err === 1'b0 && rdata === 32'd0;
      if (!cleared) begin
        core_cycles(50);
      end
    end
    $display("fourstate: TOP_STATUS read %0d times, last %h err %b, at core cycle %0d",
             tries, rdata, err, core_cycle);
    judge(name, cleared, $sformatf("last TOP_STATUS %h err %b after %0d reads", rdata, err, tries));
  endtask

  // Read one record field of one slice and expect zero
  task automatic expect_zero(input int slice, input int host, input logic [11:0] word, input string field);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    logic [15:0] base;
    logic        index_ok;
    string       index_text;
    base = 16'((4 + slice) << 12);
    reg_access(1'b1, base | 16'h020, 32'(host), rdata, err, done);
    index_ok = done && err === 1'b0;
    index_text = index_ok ? "ok" : "failed";
    reg_access(1'b0, base | 16'(word), 32'd0, rdata, err, done);
    judge($sformatf("slice %0d host %0d %s reads 0", slice, host, field),
          index_ok && done && err === 1'b0 && rdata === 32'd0,
          $sformatf("index write %s, read done %b err %b rdata %h", index_text, done, err, rdata));
  endtask

  task automatic judge_unknowns(input int which, input string label);
    for (int i = 0; i < CONTROLS; i++) begin
      judge($sformatf("%s: %s never unknown", label, control_name(i)), !unknown_seen[which][i],
            $sformatf("first unknown at core cycle %0d", unknown_first[which][i]));
    end
  endtask

  // Idle inputs
  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;
    end
    rx_tlast = '0;
    rx_tuser = '0;
    rx_tvalid = '0;
    tx_tready = '1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Watchdog
  initial begin
    #(60_000_000);
    $display("fourstate: watchdog expired at core cycle %0d", core_cycle);
    judge("run finished before the watchdog", 1'b0, "time-out at 60 us");
    $display("fourstate: %0d checks, %0d failed", checks, failures);
    $finish;
  end

  initial begin
    checks = 0;
    failures = 0;

    // Pick the fault, if any
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("fourstate: fault %s", fault);

    // Hold both resets from power-up
    $display("fourstate: resets asserted, inputs idle");
    if (fault == "no_clear") begin
      force dut.u_slice0.`REC0 .ce_in = 1'b0;
      $display("fourstate: fault no_clear holds record macro 0 of slice 0 off until the clear has ended");
    end
    core_cycles(96);
    watching = 1'b1;
    $display("fourstate: watching %0d control outputs from core cycle %0d", CONTROLS, core_cycle);
    core_cycles(32);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("fourstate: resets released at core cycle %0d", core_cycle);

    if (fault == "no_clear") begin
      core_cycles(300);
      release dut.u_slice0.`REC0 .ce_in;
    end

    // Wait out the clear and read back records
    core_cycles(300);
    wait_clear("clear finished on every slice after power-up");
    for (int slice = 0; slice < 4; slice++) begin
      expect_zero(slice, 0, 12'h021, "REC_MAC_LO");
      expect_zero(slice, 37, 12'h023, "REC_IPV4");
      expect_zero(slice, 255, 12'h025, "REC_IPV6_HI");
      expect_zero(slice, 255, 12'h028, "REC_LEASE_TIME");
      expect_zero(slice, 300, 12'h027, "REC_FLAGS");
      expect_zero(slice, 300, 12'h02B, "REC_REPLY_COUNT");
    end
    $display("fourstate: power-up records read at core cycle %0d", core_cycle);

    // Reset the core alone with every enable idle
    core_cycles(20);
    phase = 1;
    quiet_watch = 1'b1;
    rst_core_n = 1'b0;
    $display("fourstate: core reset asserted at core cycle %0d", core_cycle);
    core_cycles(24);
    rst_core_n = 1'b1;
    $display("fourstate: core reset released at core cycle %0d", core_cycle);
    core_cycles(600);
    quiet_watch = 1'b0;
    for (int i = 0; i < 10; i++) begin
      judge($sformatf("core reset: %s stays low", quiet_name(i)), !reply_seen[i],
            $sformatf("seen at core cycle %0d", reply_first[i]));
    end
    wait_clear("clear finished on every slice after the core reset");
    for (int slice = 0; slice < 4; slice++) begin
      expect_zero(slice, 511, 12'h026, "REC_VLAN");
    end
    core_cycles(20);
    watching = 1'b0;

    judge_unknowns(0, "power-up");
    judge_unknowns(1, "core reset");
    for (int p = 0; p < 4; p++) begin
      judge($sformatf("u_slice%0d sends no management response without a request", p), !unasked_seen[p],
            $sformatf("first at core cycle %0d", unasked_first[p]));
    end
    $display("fourstate: finished at core cycle %0d", core_cycle);
    $display("fourstate: %0d checks, %0d failed", checks, failures);
    $finish;
  end

endmodule
