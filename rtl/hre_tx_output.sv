// Reply output register

module hre_tx_output #(
  parameter int WIDTH = 145
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             early_reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             pin_valid,
  output logic [WIDTH-1:0] pin_data,
  input  logic             pin_ready
);

  logic load;
  logic valid;
  logic data_enable;
  logic data_clk;

  // Load when empty or when the pin takes the beat
  assign load = ~pin_valid | pin_ready;
  assign in_ready = load;

  assign data_enable = (load & in_valid) | reset;

  hre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset | early_reset) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= in_valid;
    end
  end

  // Drop tvalid as soon as the core reset is asserted
  // The reset pipeline clears the register only some cycles later, and a beat taken in those cycles
  // would reach the transmit mux after the reset has ended.
  assign pin_valid = valid & ~early_reset;

endmodule
