// Key hash

module key_hash
  import hre_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [VLAN_W-1:0]   in_vlan,
  input  logic [1:0]          in_type,
  input  logic [63:0]         in_addr,
  output logic                out_valid,
  output logic [4*INDEX_W-1:0] out_index,
  output logic [TAG_W-1:0]    out_tag
);

  logic [KEY_W-1:0] key;
  logic [4*INDEX_W-1:0] index_next;
  logic [TAG_W-1:0] tag_next;
  logic gated_clk;

  assign key = {in_vlan, in_type, in_addr};

  // Reduce the key with each H3 mask
  always_comb begin
    for (int bit_index = 0; bit_index < 4 * INDEX_W; bit_index++) begin
      index_next[bit_index] = ^(key & H3_MASKS[KEY_W*bit_index +: KEY_W]);
    end
    for (int bit_index = 0; bit_index < TAG_W; bit_index++) begin
      tag_next[bit_index] = ^(key & H3_MASKS[KEY_W*(4*INDEX_W + bit_index) +: KEY_W]);
    end
  end

  // Hold the result until the next key
  hre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_index <= index_next;
    out_tag <= tag_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
