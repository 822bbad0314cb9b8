// Receive path of one port

module hre_rx_path (
  input  logic         clk,
  input  logic [3:0]   stage_reset,
  input  logic         scan_en,

  input  logic [127:0] pin_tdata,
  input  logic [15:0]  pin_tkeep,
  input  logic         pin_tlast,
  input  logic         pin_tuser,
  input  logic         pin_tvalid,

  output logic [127:0] slice_tdata,
  output logic [15:0]  slice_tkeep,
  output logic         slice_tlast,
  output logic         slice_tuser,
  output logic         slice_tvalid
);

  localparam int WIDTH = 146;

  logic [WIDTH-1:0] pin_beat;
  logic [WIDTH-1:0] input_beat;
  logic [WIDTH-1:0] stage1_beat;
  logic [WIDTH-1:0] stage2_beat;
  logic [WIDTH-1:0] stage3_beat;
  logic             input_valid;
  logic             stage1_valid;
  logic             stage2_valid;

  assign pin_beat = {pin_tuser, pin_tlast, pin_tkeep, pin_tdata};

  // Capture at the north edge
  hre_rx_stage #(.WIDTH(WIDTH)) u_input (
    .clk      (clk),
    .reset    (stage_reset[0]),
    .scan_en  (scan_en),
    .in_valid (pin_tvalid),
    .in_data  (pin_beat),
    .out_valid(input_valid),
    .out_data (input_beat)
  );

  // Carry along the spine
  hre_rx_stage #(.WIDTH(WIDTH)) u_stage1 (
    .clk      (clk),
    .reset    (stage_reset[1]),
    .scan_en  (scan_en),
    .in_valid (input_valid),
    .in_data  (input_beat),
    .out_valid(stage1_valid),
    .out_data (stage1_beat)
  );

  hre_rx_stage #(.WIDTH(WIDTH)) u_stage2 (
    .clk      (clk),
    .reset    (stage_reset[2]),
    .scan_en  (scan_en),
    .in_valid (stage1_valid),
    .in_data  (stage1_beat),
    .out_valid(stage2_valid),
    .out_data (stage2_beat)
  );

  hre_rx_stage #(.WIDTH(WIDTH)) u_stage3 (
    .clk      (clk),
    .reset    (stage_reset[3]),
    .scan_en  (scan_en),
    .in_valid (stage2_valid),
    .in_data  (stage2_beat),
    .out_valid(slice_tvalid),
    .out_data (stage3_beat)
  );

  assign slice_tdata = stage3_beat[127:0];
  assign slice_tkeep = stage3_beat[143:128];
  assign slice_tlast = stage3_beat[144];
  assign slice_tuser = stage3_beat[145];

endmodule
