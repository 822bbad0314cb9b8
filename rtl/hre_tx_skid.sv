// Reply skid stage

module hre_tx_skid #(
  parameter int WIDTH = 145
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             main_load;
  logic             main_enable;
  logic             skid_enable;
  logic             main_clk;
  logic             skid_clk;

  // Take a beat while the skid entry is empty
  assign in_ready = ~skid_valid;
  assign push = in_valid & in_ready;
  assign main_load = ~main_valid | out_ready;

  assign main_enable = (main_load & (skid_valid | push)) | reset;
  assign skid_enable = (~main_load & push) | reset;

  hre_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_enable),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  hre_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_enable),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  // Refill the main entry, oldest beat first
  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  // Park a beat that meets a stall
  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  assign out_valid = main_valid;

endmodule
