// Reset synchronizer with test bypass

module hre_reset_sync #(
  parameter bit ASSERT_AT_PIN = 1'b0
) (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_sync;
  logic released_reset;

  hre_sync u_sync (
    .clk(clk),
    .d  (reset_n_pin),
    .q  (reset_n_sync)
  );

  // Hand the reset to the tester in test mode
  assign released_reset = test_mode ? ~reset_n_pin : ~reset_n_sync;

  // Assert from the pin at once, release through the synchronizer
  // Logic that must stop within the reset's first cycle reads this output, so the assertion cannot
  // wait for two clock edges. The synchronizer is asserted before the pin can rise again, so only the
  // pin's fall reaches that logic, and a register that sees the fall at an edge is reset at the next.
  if (ASSERT_AT_PIN) begin : g_assert_at_pin
    assign reset = released_reset | ~reset_n_pin;
  end else begin : g_released
    assign reset = released_reset;
  end

endmodule
