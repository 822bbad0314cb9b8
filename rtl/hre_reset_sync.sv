// Reset synchronizer with test bypass

module hre_reset_sync #(
  parameter bit CLEAR_AT_PIN = 1'b0
) (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_sync;

  if (CLEAR_AT_PIN) begin : g_clear
    logic stage1;

    // Assert through the clear pins at once, release through both stages
    // Logic that must stop within the reset's first cycle reads this output, so the assertion cannot
    // wait for two clock edges. These two flops stay out of the scan chains.
    always_ff @(posedge clk or negedge reset_n_pin) begin
      if (!reset_n_pin) begin
        stage1 <= 1'b0;
        reset_n_sync <= 1'b0;
      end else begin
        stage1 <= reset_n_pin;
        reset_n_sync <= stage1;
      end
    end
  end else begin : g_plain
    hre_sync u_sync (
      .clk(clk),
      .d  (reset_n_pin),
      .q  (reset_n_sync)
    );
  end

  // Hand the reset to the tester in test mode
  assign reset = test_mode ? ~reset_n_pin : ~reset_n_sync;

endmodule
