// Reset synchronizer with test bypass

module hre_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_sync;

  hre_sync u_sync (
    .clk(clk),
    .d  (reset_n_pin),
    .q  (reset_n_sync)
  );

  // Hand the reset to the tester in test mode
  assign reset = test_mode ? ~reset_n_pin : ~reset_n_sync;

endmodule
