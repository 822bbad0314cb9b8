// Scan shift bench
`timescale 1ns/1ps

module scanshift_tb;

  `include "scanshift_sizes.svh"

  // Shift 32 walking bits and at least 64 pseudo-random ones out of the longest chain
  localparam int CYCLES = LONGEST + 96;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int  length [CHAINS];
  bit  parity [CHAINS];
  bit  traced [CHAINS];
  int  mismatches [CHAINS];
  int  unknowns [CHAINS];
  int  first_bad [CHAINS];
  int  compared [CHAINS];
  bit  sent [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int  ce_faults [MACROS];
  int  we_faults [MACROS];

  `include "scanshift_tasks.svh"
  `include "scanshift_dut.svh"

  // Walking one, walking zero, then a pseudo-random sequence of the chain's own seed
  function automatic bit pattern(input int chain, input int cycle);
    if (cycle < 16) begin
      return cycle == 2 + chain % 12;
    end
    if (cycle < 32) begin
      return cycle != 18 + chain % 12;
    end
    return lfsr[chain][0];
  endfunction

  initial begin
    int failed;
    int longest;
    int unknown_flops;
    int shift_errors;
    string reasons;

    clock = 1'b0;
    scan_in = '0;
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
      compared[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9) | 32'h1;
    end
    for (int number = 0; number < MACROS; number++) begin
      ce_faults[number] = 0;
      we_faults[number] = 0;
    end
    $display("scanshift: shifting %0d cycles through %0d chains at 10 ns", CYCLES, CHAINS);
    #20;

    // Shift: drive with the clock low, compare just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
        if (cycle >= 32) begin
          lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        end
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
            mismatches[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknowns[chain]++;
            end
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      sample_macros();
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 100 == 99) begin
        $display("scanshift: %0d cycles shifted", cycle + 1);
      end
    end

    // Judge each chain
    failed = 0;
    longest = 0;
    shift_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      reasons = "";
      if (!traced[chain]) begin
        reasons = {reasons, ", ", trace_problem(chain)};
      end
      if (mismatches[chain] > 0) begin
        reasons = {reasons, $sformatf(", %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                   mismatches[chain], compared[chain], unknowns[chain], first_bad[chain])};
      end
      if (!traced[chain] || mismatches[chain] > 0) begin
        shift_errors++;
      end
      if (length[chain] > MAX_LENGTH) begin
        reasons = {reasons, $sformatf(", over the limit of %0d", MAX_LENGTH)};
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (reasons == "") begin
        $display("scanshift: chain %0d length %0d ok", chain, length[chain]);
      end else begin
        $display("scanshift: chain %0d length %0d FAILED:%s", chain, length[chain], reasons.substr(1, reasons.len() - 1));
        failed++;
      end
    end
    $display("scanshift: %0d chains, longest %0d flops (limit %0d)", CHAINS, longest, MAX_LENGTH);

    // Check that every scan flop was reached
    count_unknown_flops(unknown_flops);
    $display("scanshift: %0d scan flops, %0d on no chain, %0d unknown after the flush", FLOPS, ORPHANS, unknown_flops);
    if (ORPHANS > 0 || unknown_flops > 0) begin
      shift_errors++;
    end

    // Check that no macro was enabled while shifting
    for (int number = 0; number < MACROS; number++) begin
      if (ce_faults[number] > 0 || we_faults[number] > 0) begin
        $display("scanshift: macro %s FAILED: ce_in not 0 in %0d cycles, we_in not 0 in %0d cycles",
                 macro_name(number), ce_faults[number], we_faults[number]);
        shift_errors++;
      end
    end
    $display("scanshift: %0d macros checked for ce_in and we_in at 0 in %0d cycles", MACROS, CYCLES);

    $display("scanshift: %0d shift errors", shift_errors);
    $display("scanshift: %0d chains, %0d failed", CHAINS, failed);
    $finish;
  end

endmodule
