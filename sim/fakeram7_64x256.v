// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0] addr_in,
  input            we_in,
  input      [255:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [255:0] mem [0:63];

  // Write the whole word, or read it; the output holds between reads
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Start from random contents with +sram_seed=N
  // Without the plusarg the words keep the simulator's own start: zeros in the bench's Verilator
  // runs, unknown in Icarus, and random or all ones in sign-off's gate simulation. The instance
  // path is folded into the seed, so that every macro gets different contents.
  reg [8*128-1:0] path;
  integer seed;
  integer word;
  integer part;
  initial begin
    if ($value$plusargs("sram_seed=%d", seed)) begin
      $sformat(path, "%m");
      for (part = 0; part < 128; part = part + 1) begin
        seed = seed * 31 + path[8*part +: 8];
      end
      for (word = 0; word < 64; word = word + 1) begin
        for (part = 0; part < 8; part = part + 1) begin
          mem[word][32*part +: 32] = $random(seed);
        end
      end
      for (part = 0; part < 8; part = part + 1) begin
        rd_out[32*part +: 32] = $random(seed);
      end
    end
  end

endmodule
