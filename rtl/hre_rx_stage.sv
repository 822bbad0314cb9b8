// Receive pipeline register

module hre_rx_stage #(
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_enable;
  logic data_clk;

  // Gate the payload on valid beats
  assign data_enable = in_valid | reset;

  hre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

  // Drop beats while in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
