// Slice reset release testbench

module hre_slice_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] RX_FRAMES = 12'h010;
  localparam logic [11:0] DROP_OTHER = 12'h015;
  localparam logic [11:0] DROP_BUSY = 12'h017;
  localparam logic [31:0] ID_VALUE = 32'h4852_0001;
  localparam int RESPONSE_CYCLES = 64;

  real period_ns;
  string test;
  int errors;
  int trials;

  logic         clk_core;
  logic         rst_core_n;
  logic [127:0] rx_tdata;
  logic [15:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tuser;
  logic         rx_tvalid;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic         tx_tlast;
  logic         tx_tvalid;
  logic         tx_tready;
  logic         mgmt_req_valid;
  logic         mgmt_req_write;
  logic [11:0]  mgmt_req_addr;
  logic [31:0]  mgmt_req_wdata;
  logic         mgmt_rsp_valid;
  logic         mgmt_rsp_err;
  logic [31:0]  mgmt_rsp_rdata;
  logic [31:0]  scan_out;

  // Management accesses sent and response pulses seen
  int requests;
  int responses;
  logic last_err;
  logic [31:0] last_rdata;

  hre_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .rx_tvalid      (rx_tvalid),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .mgmt_req_valid (mgmt_req_valid),
    .mgmt_req_write (mgmt_req_write),
    .mgmt_req_addr  (mgmt_req_addr),
    .mgmt_req_wdata (mgmt_req_wdata),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_err   (mgmt_rsp_err),
    .mgmt_rsp_rdata (mgmt_rsp_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.94118;
    end
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = !clk_core;
    end
  end

  // Stop a run that hangs
  initial begin
    #1;
    #100000.0;
    $display("ERROR %t watchdog", $realtime);
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %t %s", $realtime, text);
  endfunction

  // Count response pulses; each must answer exactly one access
  always @(posedge clk_core) begin
    if (mgmt_rsp_valid === 1'b1) begin
      responses++;
      last_err = mgmt_rsp_err;
      last_rdata = mgmt_rsp_rdata;
      if (responses > requests) begin
        fail($sformatf("mgmt_rsp_valid pulse %0d with %0d accesses sent", responses, requests));
      end
    end
  end

  // Drive the pins for the next cycle, just after a rising edge
  task automatic next_cycle();
    @(posedge clk_core);
    #0.1;
  endtask

  function automatic void idle_feed();
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tuser = 1'b0;
  endfunction

  // Beat of a frame of other traffic: tagged, EtherType 0x88B5
  function automatic void other_beat(int beat, int beats, int number);
    rx_tvalid = 1'b1;
    rx_tkeep = 16'hFFFF;
    rx_tuser = 1'b0;
    rx_tlast = beat == beats - 1;
    rx_tdata = '0;
    if (beat == 0) begin
      rx_tdata[47:0] = 48'h0500_0000_0002;
      rx_tdata[95:48] = 48'h0100_0000_0002;
      rx_tdata[127:96] = {8'h05, 8'h00, 8'h00, 8'h81};
    end else if (beat == 1) begin
      rx_tdata[15:0] = 16'hB588;
      rx_tdata[127:96] = 32'(number);
    end
  endfunction

  // One access in the next cycle
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err, input string what);
    next_cycle();
    send(write, addr, wdata, rdata, err, what);
  endtask

  // Pulse the request in this cycle, then expect exactly one response pulse within 64 cycles
  task automatic send(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                      output logic [31:0] rdata, output logic err, input string what);
    int seen;
    mgmt_req_valid = 1'b1;
    mgmt_req_write = write;
    mgmt_req_addr = addr;
    mgmt_req_wdata = wdata;
    requests++;
    seen = responses;
    next_cycle();
    mgmt_req_valid = 1'b0;
    repeat (RESPONSE_CYCLES) begin
      next_cycle();
    end
    if (responses != seen + 1) begin
      fail($sformatf("%s: access to %h drew %0d mgmt_rsp_valid pulses within %0d cycles, expected 1", what, addr,
                     responses - seen, RESPONSE_CYCLES));
      rdata = '0;
      err = 1'b1;
      return;
    end
    rdata = last_rdata;
    err = last_err;
  endtask

  // Wait for the clear to end, with ID reads
  task automatic wait_clear(string what);
    logic [31:0] rdata;
    logic err;
    int tries;
    tries = 0;
    do begin
      access(1'b0, ID, '0, rdata, err, what);
      tries++;
    end while (err && tries < 20);
    if (err || rdata != ID_VALUE) begin
      fail($sformatf("%s: ID reads %h err %0d after %0d tries", what, rdata, err, tries));
    end
  endtask

  task automatic expect_count(logic [11:0] addr, string name, int unsigned value, string what);
    logic [31:0] rdata;
    logic err;
    access(1'b0, addr, '0, rdata, err, what);
    if (err || rdata != value) begin
      fail($sformatf("%s: %s reads %0d err %0d, expected %0d", what, name, rdata, err, value));
    end
  endtask

  // A frame cut by a reset of length cycles. Its last beat is in cycle tail of the release
  // (1 is the first cycle with rst_core_n high), and the others back to back before it.
  task automatic cut_frame(int length, int beats, int tail);
    string what;
    int first_cycle;
    int last_cycle;
    what = $sformatf("reset of %0d cycles, %0d-beat frame, last beat in cycle %0d of the release", length, beats, tail);

    // Cycle 0 is the last one with rst_core_n low
    last_cycle = tail;
    first_cycle = tail - beats + 1;
    for (int cycle = (first_cycle < -length ? first_cycle : -length) - 1; cycle <= last_cycle; cycle++) begin
      next_cycle();
      rst_core_n = !(cycle > -length && cycle <= 0);
      if (cycle >= first_cycle) begin
        other_beat(cycle - first_cycle, beats, trials);
      end else begin
        idle_feed();
      end
    end
    next_cycle();
    idle_feed();
    wait_clear(what);
    expect_count(DROP_BUSY, "DROP_BUSY", 1, what);
    expect_count(RX_FRAMES, "RX_FRAMES", 0, what);
    expect_count(DROP_OTHER, "DROP_OTHER", 0, what);
    $display("%t %s: done", $realtime, what);
    trials++;
  endtask

  // A read of ID pulsed in cycle cycle of the release, answered with an error while the clear runs
  task automatic read_at_release(int length, int cycle);
    string what;
    logic [31:0] rdata;
    logic err;
    what = $sformatf("reset of %0d cycles, ID read in cycle %0d of the release", length, cycle);
    next_cycle();
    rst_core_n = 1'b0;
    repeat (length - 1) begin
      next_cycle();
    end
    next_cycle();
    rst_core_n = 1'b1;
    repeat (cycle - 1) begin
      next_cycle();
    end
    send(1'b0, ID, '0, rdata, err, what);
    if (!err) begin
      fail($sformatf("%s: answered without mgmt_rsp_err while the clear runs", what));
    end
    wait_clear(what);
    $display("%t %s: done", $realtime, what);
    trials++;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    errors = 0;
    trials = 0;
    requests = 0;
    responses = 0;
    last_err = 1'b0;
    last_rdata = '0;
    rst_core_n = 1'b0;
    tx_tready = 1'b1;
    idle_feed();
    mgmt_req_valid = 1'b0;
    mgmt_req_write = 1'b0;
    mgmt_req_addr = '0;
    mgmt_req_wdata = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "slice_tail";
    end
    #0.2;
    $display("hre_slice_reset_tb: test %s, clk_core %0.5f ns", test, period_ns);

    repeat (20) begin
      next_cycle();
    end
    rst_core_n = 1'b1;
    wait_clear("first reset");

    case (test)
      "slice_tail": begin
        for (int length = 2; length <= 4; length++) begin
          cut_frame(length, 5, 1);
          cut_frame(length, 6, 1);
          cut_frame(length, 8, 1);
          cut_frame(length, 5, 2);
          cut_frame(length, 5, 3);
        end
      end
      "slice_mgmt": begin
        for (int length = 2; length <= 7; length++) begin
          read_at_release(length, 1);
          read_at_release(length, 2);
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    $display("FIGURE cycles %0d", int'($realtime / period_ns));
    $display("hre_slice_reset_tb: %0d trials, %0d accesses, %0d errors", trials, requests, errors);
    if (trials == 0 || errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
