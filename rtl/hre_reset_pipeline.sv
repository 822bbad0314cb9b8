// Core reset pipeline

module hre_reset_pipeline (
  input  logic            clk,
  input  logic            reset,
  output logic [3:0][3:0] rx_stage_reset,
  output logic [3:0]      slice_reset_n,
  output logic [3:0]      port_reset,
  output logic            control_reset
);

  logic [3:0] stage1_n;
  logic [3:0] stage2_n;

  // Run one chain per slice
  // Each chain is kept apart, so that its stages can be placed along its own slice's route.
  for (genvar p = 0; p < 4; p++) begin : g_chain
    (* keep *)
    always_ff @(posedge clk) begin
      stage1_n[p] <= ~reset;
      stage2_n[p] <= stage1_n[p];
      slice_reset_n[p] <= stage2_n[p];
      port_reset[p] <= ~slice_reset_n[p];
    end

    // Reset each receive stage from the chain stage at its place
    // A beat and the reset's release then move down the spine together, so the first beat taken at the
    // north edge after the release reaches the slice in the first cycle that the slice acts on.
    assign rx_stage_reset[p][0] = reset;
    assign rx_stage_reset[p][1] = ~stage1_n[p];
    assign rx_stage_reset[p][2] = ~stage2_n[p];
    assign rx_stage_reset[p][3] = ~slice_reset_n[p];
  end

  // Match the slice input register for the central logic
  // The spine and the control logic leave reset in the same cycle as the slices, so that no reply
  // beat shown by a slice before its reset can be taken after the spine's reset has ended.
  (* keep *)
  always_ff @(posedge clk) begin
    control_reset <= ~slice_reset_n[0];
  end

endmodule
