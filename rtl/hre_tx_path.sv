// Reply path of one port

module hre_tx_path (
  input  logic         clk,
  input  logic         reset,
  input  logic         early_reset,
  input  logic         scan_en,

  input  logic [127:0] slice_tdata,
  input  logic [15:0]  slice_tkeep,
  input  logic         slice_tlast,
  input  logic         slice_tvalid,
  output logic         slice_tready,

  output logic [127:0] pin_tdata,
  output logic [15:0]  pin_tkeep,
  output logic         pin_tlast,
  output logic         pin_tvalid,
  input  logic         pin_tready
);

  localparam int WIDTH = 145;

  logic [WIDTH-1:0] slice_beat;
  logic [WIDTH-1:0] buffer_beat;
  logic [WIDTH-1:0] skid1_beat;
  logic [WIDTH-1:0] skid2_beat;
  logic [WIDTH-1:0] pin_beat;
  logic             buffer_valid;
  logic             buffer_ready;
  logic             skid1_valid;
  logic             skid1_ready;
  logic             skid2_valid;
  logic             skid2_ready;

  assign slice_beat = {slice_tlast, slice_tkeep, slice_tdata};

  // Absorb the slice's ready latency of two
  hre_tx_buffer #(.WIDTH(WIDTH)) u_buffer (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (slice_tvalid),
    .in_data  (slice_beat),
    .in_ready (slice_tready),
    .out_valid(buffer_valid),
    .out_data (buffer_beat),
    .out_ready(buffer_ready)
  );

  // Carry along the spine
  hre_tx_skid #(.WIDTH(WIDTH)) u_skid1 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (buffer_valid),
    .in_data  (buffer_beat),
    .in_ready (buffer_ready),
    .out_valid(skid1_valid),
    .out_data (skid1_beat),
    .out_ready(skid1_ready)
  );

  hre_tx_skid #(.WIDTH(WIDTH)) u_skid2 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (skid1_valid),
    .in_data  (skid1_beat),
    .in_ready (skid1_ready),
    .out_valid(skid2_valid),
    .out_data (skid2_beat),
    .out_ready(skid2_ready)
  );

  // Drive the north edge
  hre_tx_output #(.WIDTH(WIDTH)) u_output (
    .clk        (clk),
    .reset      (reset),
    .early_reset(early_reset),
    .scan_en    (scan_en),
    .in_valid   (skid2_valid),
    .in_data    (skid2_beat),
    .in_ready   (skid2_ready),
    .pin_valid  (pin_tvalid),
    .pin_data   (pin_beat),
    .pin_ready  (pin_tready)
  );

  assign pin_tdata = pin_beat[127:0];
  assign pin_tkeep = pin_beat[143:128];
  assign pin_tlast = pin_beat[144];

endmodule
