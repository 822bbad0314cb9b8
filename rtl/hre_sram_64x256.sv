// SRAM wrapper, 64x256

module hre_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Block every access while scan data shifts through the chains
  logic ce_gated;
  logic we_gated;

  assign ce_gated = ce & ~scan_en;
  assign we_gated = we & ~scan_en;

  // Clock the macro only in a cycle with an access
  // The macro draws its clock-edge energy whether or not ce_in is high, and most cycles have no access.
  logic macro_clk;

  hre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce_gated),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce_gated),
    .we_in  (we_gated),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
