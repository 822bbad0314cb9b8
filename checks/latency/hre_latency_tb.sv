// Spine latency check
`timescale 1ps/10fs

// Registers at both ends of the spine for one port
`define TAP_PORT(p) \
  assign top_in_valid[p] = dut.g_port[p].u_rx.u_input.out_valid; \
  assign top_in_beat[p] = dut.g_port[p].u_rx.u_input.out_data; \
  assign slice_in_valid[p] = dut.u_slice``p.beat_valid; \
  assign slice_in_beat[p] = {dut.u_slice``p.beat_user, dut.u_slice``p.beat_last, \
                             dut.u_slice``p.beat_keep, dut.u_slice``p.beat_data}; \
  assign slice_out_taken[p] = dut.u_slice``p.tx_tvalid & dut.u_slice``p.tx_ready_q; \
  assign slice_out_beat[p] = {dut.u_slice``p.tx_tlast, dut.u_slice``p.tx_tkeep, dut.u_slice``p.tx_tdata}; \
  assign top_out_load[p] = dut.g_port[p].u_tx.u_output.load & dut.g_port[p].u_tx.u_output.in_valid; \
  assign top_out_beat[p] = dut.g_port[p].u_tx.u_output.in_data;

module hre_latency_tb;

  localparam real CORE_HALF_PS = 470.59;
  localparam real REG_HALF_PS = 2500.0;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int MIN_RECEIVE_BEATS = 300;
  localparam int MIN_REPLY_BEATS = 40;
  localparam int HOST = 5;
  localparam logic [11:0] VLAN = 12'd100;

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

  logic [167:0] scan_in;
  logic [167:0] scan_out;

  string        fault;
  int           expected;
  int           seed;
  int           checks;
  int           failures;
  longint       core_cycle;
  logic         measuring;
  logic         traffic_on;
  logic         tready_random;
  logic [3:0]   traffic_done;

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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Draw from the bench's own generator, so that the seed alone decides a run
  int           random_state;

  function automatic int pick(input int low, input int high);
    int value;
    value = $random(random_state);
    return low + int'({1'b0, value[30:0]} % (high - low + 1));
  endfunction

  // Tap the spine ends
  logic [3:0]   top_in_valid;
  logic [145:0] top_in_beat [4];
  logic [3:0]   slice_in_valid;
  logic [145:0] slice_in_beat [4];
  logic [3:0]   slice_out_taken;
  logic [144:0] slice_out_beat [4];
  logic [3:0]   top_out_load;
  logic [144:0] top_out_beat [4];

  `TAP_PORT(0)
  `TAP_PORT(1)
  `TAP_PORT(2)
  `TAP_PORT(3)

  // Results by port
  int           receive_count [4];
  int           receive_min [4];
  int           receive_max [4];
  int           receive_wrong [4];
  int           receive_mismatch [4];
  int           reply_count [4];
  int           reply_free_count [4];
  int           reply_min [4];
  int           reply_max [4];
  int           reply_stalled_max [4];
  int           reply_wrong [4];
  int           reply_mismatch [4];
  int           receive_left [4];
  int           reply_left [4];

  for (genvar p = 0; p < 4; p++) begin : g_port

    // Beats inside the spine, oldest first
    longint       receive_cycle [$];
    logic [145:0] receive_beat [$];
    longint       reply_cycle [$];
    logic [144:0] reply_beat [$];
    logic         reply_after [$];
    logic [63:0]  ready_history;
    logic         last_free;

    initial begin
      receive_count[p] = 0;
      receive_min[p] = 1000;
      receive_max[p] = 0;
      receive_wrong[p] = 0;
      receive_mismatch[p] = 0;
      reply_count[p] = 0;
      reply_free_count[p] = 0;
      reply_min[p] = 1000;
      reply_max[p] = 0;
      reply_stalled_max[p] = 0;
      reply_wrong[p] = 0;
      reply_mismatch[p] = 0;
      ready_history = '0;
      last_free = 1'b1;
    end

    // Follow every beat through the spine, sampled mid-cycle
    // A reply beat counts as free when tready was high at the pin from the cycle it left the slice
    // for the next three cycles, and every older beat still in the spine was free too. Only free
    // beats are held to the expected latency, because a stall delays them by design.
    always @(negedge clk_core) begin
      if (measuring) begin
        logic [145:0] old_receive;
        logic [144:0] old_reply;
        longint       entered;
        int           latency;
        logic         after;
        logic         window_ready;
        logic         free;

        ready_history = {ready_history[62:0], tx_tready[p] === 1'b1};

        // Receive beat reaching the slice input port register
        if (slice_in_valid[p] === 1'b1) begin
          if (receive_cycle.size() == 0) begin
            receive_wrong[p]++;
            $display("latency: port %0d slice input beat with no beat in the spine at core cycle %0d",
                     p, core_cycle);
          end else begin
            entered = receive_cycle.pop_front();
            old_receive = receive_beat.pop_front();
            latency = int'(core_cycle - entered);
            receive_count[p]++;
            if (latency < receive_min[p]) receive_min[p] = latency;
            if (latency > receive_max[p]) receive_max[p] = latency;
            if (latency != expected) begin
              receive_wrong[p]++;
              if (receive_wrong[p] <= 3) begin
                $display("latency: port %0d receive beat took %0d cycles at core cycle %0d", p, latency, core_cycle);
              end
            end
            if (old_receive !== slice_in_beat[p]) begin
              receive_mismatch[p]++;
              if (receive_mismatch[p] <= 3) begin
                $display("latency: port %0d receive beat differs at core cycle %0d", p, core_cycle);
              end
            end
          end
        end

        // Receive beat entering the top input register
        if (top_in_valid[p] === 1'b1) begin
          receive_cycle.push_back(core_cycle);
          receive_beat.push_back(top_in_beat[p]);
        end

        // Reply beat loading into the top output register, present from the next cycle
        if (top_out_load[p] === 1'b1) begin
          if (reply_cycle.size() == 0) begin
            reply_wrong[p]++;
            $display("latency: port %0d top output beat with no beat in the spine at core cycle %0d",
                     p, core_cycle);
          end else begin
            entered = reply_cycle.pop_front();
            old_reply = reply_beat.pop_front();
            after = reply_after.pop_front();
            latency = int'(core_cycle + 1 - entered);
            window_ready = 1'b1;
            for (longint c = entered; c <= entered + 3; c++) begin
              if (c <= core_cycle && (core_cycle - c >= 64 || !ready_history[core_cycle - c])) begin
                window_ready = 1'b0;
              end
            end
            free = window_ready && (!after || last_free);
            last_free = free;
            reply_count[p]++;
            if (free) begin
              reply_free_count[p]++;
              if (latency < reply_min[p]) reply_min[p] = latency;
              if (latency > reply_max[p]) reply_max[p] = latency;
              if (latency != expected) begin
                reply_wrong[p]++;
                if (reply_wrong[p] <= 3) begin
                  $display("latency: port %0d free reply beat took %0d cycles at core cycle %0d",
                           p, latency, core_cycle);
                end
              end
            end else if (latency > reply_stalled_max[p]) begin
              reply_stalled_max[p] = latency;
            end
            if (old_reply !== top_out_beat[p]) begin
              reply_mismatch[p]++;
              if (reply_mismatch[p] <= 3) begin
                $display("latency: port %0d reply beat differs at core cycle %0d", p, core_cycle);
              end
            end
          end
        end

        // Reply beat leaving the slice output port register
        if (slice_out_taken[p] === 1'b1) begin
          reply_after.push_back(reply_cycle.size() != 0);
          reply_cycle.push_back(core_cycle);
          reply_beat.push_back(slice_out_beat[p]);
        end

        receive_left[p] = receive_cycle.size();
        reply_left[p] = reply_cycle.size();
      end
    end

    // Random tready, in runs
    // It changes just after the rising edge, so that the mid-cycle sample sees this cycle's value.
    initial begin
      int run;
      tx_tready[p] = 1'b1;
      run = 0;
      forever begin
        @(posedge clk_core);
        #(100);
        if (tready_random) begin
          if (run > 0) begin
            run--;
          end else begin
            tx_tready[p] = ~tx_tready[p];
            run = tx_tready[p] ? pick(3, 40) : pick(1, 10);
          end
        end else begin
          tx_tready[p] = 1'b1;
          run = 0;
        end
      end
    end

    // Random frames: ARP requests to the port's host, to a stranger, and junk
    logic [7:0] frame [256];
    int         frame_length;

    task automatic make_arp(input logic [7:0] target_last);
      for (int i = 0; i < 256; i++) begin
        frame[i] = 8'h00;
      end
      for (int i = 0; i < 6; i++) begin
        frame[i] = 8'hFF;
      end
      frame[6] = 8'h02;
      frame[10] = 8'h10;
      frame[11] = 8'(p);
      frame[12] = 8'h81;
      frame[14] = {4'd0, VLAN[11:8]};
      frame[15] = VLAN[7:0];
      frame[16] = 8'h08;
      frame[17] = 8'h06;
      frame[19] = 8'h01;
      frame[20] = 8'h08;
      frame[22] = 8'h06;
      frame[23] = 8'h04;
      frame[25] = 8'h01;
      for (int i = 0; i < 6; i++) begin
        frame[26 + i] = frame[6 + i];
      end
      frame[32] = 8'h0A;
      frame[34] = 8'(p);
      frame[35] = 8'h63;
      frame[42] = 8'h0A;
      frame[44] = 8'(p);
      frame[45] = target_last;
      frame_length = 64;
    endtask

    task automatic make_junk();
      frame_length = pick(64, 160);
      for (int i = 0; i < 256; i++) begin
        frame[i] = i < frame_length ? 8'(pick(0, 255)) : 8'h00;
      end
    endtask

    task automatic send_frame(input logic bad_fcs);
      int beats;
      int gap;
      beats = (frame_length + 15) / 16;
      for (int b = 0; b < beats; b++) begin
        @(negedge clk_core);
        for (int i = 0; i < 16; i++) begin
          rx_tdata[p][8*i +: 8] = frame[16*b + i];
          rx_tkeep[p][i] = 16 * b + i < frame_length;
        end
        rx_tlast[p] = b == beats - 1;
        rx_tuser[p] = (b == beats - 1) & bad_fcs;
        rx_tvalid[p] = 1'b1;
      end
      @(negedge clk_core);
      rx_tvalid[p] = 1'b0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;

      // Keep the long-run rate within 100 Gb/s with 24 bytes of preamble, gap and FCS
      // One core cycle carries 94.1 bits at 100 Gb/s.
      gap = ((frame_length + 24) * 80 + 940) / 941 - beats - 1;
      repeat ((gap > 0 ? gap : 0) + pick(0, 6)) @(negedge clk_core);
    endtask

    initial begin
      int choice;
      traffic_done[p] = 1'b0;
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
      rx_tvalid[p] = 1'b0;
      wait (traffic_on);
      while (traffic_on) begin
        choice = pick(0, 99);
        if (choice < 55) begin
          make_arp(8'(HOST));
          send_frame(1'b0);
        end else if (choice < 70) begin
          make_arp(8'h77);
          send_frame(1'b0);
        end else begin
          make_junk();
          send_frame(choice >= 95);
        end
      end
      traffic_done[p] = 1'b1;
    end
  end

  // Judge one item
  task automatic judge(input string name, input logic passed, input string detail);
    checks++;
    if (passed) begin
      $display("latency: PASS %s", name);
    end else begin
      failures++;
      $display("latency: FAIL %s (%s)", name, detail);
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

  // Write a register and expect no error
  task automatic reg_write_ok(input logic [15:0] addr, input logic [31:0] wdata, inout logic ok);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    reg_access(1'b1, addr, wdata, rdata, err, done);
    if (!(done && err === 1'b0)) begin
      ok = 1'b0;
      $display("latency: write %h to %h gave done %b err %b", wdata, addr, done, err);
    end
  endtask

  function automatic string span(input int low, input int high);
    if (low > high) begin
      return "none";
    end
    if (low == high) begin
      return $sformatf("%0d", low);
    end
    return $sformatf("%0d..%0d", low, high);
  endfunction

  // Watchdog
  initial begin
    #(100_000_000);
    $display("latency: watchdog expired at core cycle %0d", core_cycle);
    judge("run finished before the watchdog", 1'b0, "time-out at 100 us");
    $display("latency: %0d checks, %0d failed", checks, failures);
    $finish;
  end

  initial begin
    logic [31:0] rdata;
    logic        err;
    logic        done;
    logic        cleared;
    int          tries;
    logic        setup_ok;
    logic        equal;

    checks = 0;
    failures = 0;
    core_cycle = 0;
    measuring = 1'b0;
    traffic_on = 1'b0;
    tready_random = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;

    // Pick the fault and seed
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    expected = fault == "expect3" ? 3 : 4;
    random_state = seed;
    $display("latency: fault %s, seed %0d, expected latency %0d", fault, seed, expected);

    // Reset both domains
    core_cycles(64);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    measuring = 1'b1;
    $display("latency: resets released at core cycle %0d", core_cycle);

    // Wait for the clear
    core_cycles(300);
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
    judge("clear finished on every slice", cleared, $sformatf("last TOP_STATUS %h err %b", rdata, err));

    // Give each slice one host and insert its IPv4 key
    for (int p = 0; p < 4; p++) begin
      logic [15:0] base;
      base = 16'((4 + p) << 12);
      setup_ok = 1'b1;
      reg_write_ok(base | 16'h020, 32'(HOST), setup_ok);
      reg_write_ok(base | 16'h021, 32'h0000_5000 | 32'(p), setup_ok);
      reg_write_ok(base | 16'h022, 32'h0000_0200, setup_ok);
      reg_write_ok(base | 16'h023, {8'h0A, 8'h00, 8'(p), 8'(HOST)}, setup_ok);
      reg_write_ok(base | 16'h026, 32'(VLAN), setup_ok);
      reg_write_ok(base | 16'h008, 32'((HOST << 4) | 1), setup_ok);
      judge($sformatf("slice %0d host %0d inserted", p, HOST), setup_ok, "a write failed");
    end
    $display("latency: hosts inserted at core cycle %0d", core_cycle);

    // Run random traffic
    tready_random = 1'b1;
    traffic_on = 1'b1;
    $display("latency: random traffic and tready on four ports for %0d cycles", TRAFFIC_CYCLES);
    core_cycles(TRAFFIC_CYCLES);
    traffic_on = 1'b0;
    wait (traffic_done == 4'hF);
    tready_random = 1'b0;
    core_cycles(400);
    measuring = 1'b0;
    $display("latency: traffic drained at core cycle %0d", core_cycle);

    // Judge each port
    for (int p = 0; p < 4; p++) begin
      $display("latency: port %0d receive %s reply %s", p, span(receive_min[p], receive_max[p]),
               span(reply_min[p], reply_max[p]));
      $display("latency: port %0d %0d receive beats, %0d reply beats, %0d of them free, stalled ones up to %0d cycles",
               p, receive_count[p], reply_count[p], reply_free_count[p], reply_stalled_max[p]);
      judge($sformatf("port %0d receive latency is %0d for every beat", p, expected),
            receive_count[p] >= MIN_RECEIVE_BEATS && receive_wrong[p] == 0,
            $sformatf("%0d beats, %0d off, measured %s", receive_count[p], receive_wrong[p],
                      span(receive_min[p], receive_max[p])));
      judge($sformatf("port %0d reply latency is %0d for every free beat", p, expected),
            reply_free_count[p] >= MIN_REPLY_BEATS && reply_wrong[p] == 0,
            $sformatf("%0d free beats, %0d off, measured %s", reply_free_count[p], reply_wrong[p],
                      span(reply_min[p], reply_max[p])));
      judge($sformatf("port %0d beats keep their order and contents", p),
            receive_mismatch[p] == 0 && reply_mismatch[p] == 0,
            $sformatf("%0d receive and %0d reply beats differ", receive_mismatch[p], reply_mismatch[p]));
      judge($sformatf("port %0d spine empty after the traffic", p),
            receive_left[p] == 0 && reply_left[p] == 0,
            $sformatf("%0d receive and %0d reply beats left", receive_left[p], reply_left[p]));
    end
    equal = 1'b1;
    for (int p = 1; p < 4; p++) begin
      if (receive_min[p] != receive_min[0] || receive_max[p] != receive_max[0]
          || reply_min[p] != reply_min[0] || reply_max[p] != reply_max[0]) begin
        equal = 1'b0;
      end
    end
    judge("latency equal on all four ports", equal, "ports differ");
    $display("latency: %0d checks, %0d failed", checks, failures);
    $finish;
  end

endmodule
