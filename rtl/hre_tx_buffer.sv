// Reply stage facing a slice

module hre_tx_buffer #(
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

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] entry_next [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_after_pop;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] occupied_next;
  logic             ready_seen;
  logic             push;
  logic             pop;

  // Follow the slice's registered copy of in_ready
  // The slice holds a beat while its copy is low, so only beats shown under a high copy are taken.
  assign push = in_valid & ready_seen;
  assign pop = occupied[0] & out_ready;

  // Move entries towards the head on a pop
  assign occupied_after_pop = pop ? (occupied >> 1) : occupied;

  for (genvar i = 0; i < DEPTH; i++) begin : g_control
    if (i == 0) begin : g_head
      assign fill[i] = push & ~occupied_after_pop[i];
    end else begin : g_tail
      assign fill[i] = push & ~occupied_after_pop[i] & occupied_after_pop[i - 1];
    end
    if (i == DEPTH - 1) begin : g_last
      assign shift[i] = 1'b0;
    end else begin : g_inner
      assign shift[i] = pop & occupied[i + 1];
    end
  end

  assign occupied_next = occupied_after_pop | fill;

  // Store entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = shift[i] | fill[i] | reset;

    hre_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      assign entry_next[i] = in_data;
    end else begin : g_inner
      assign entry_next[i] = shift[i] ? entry[i + 1] : in_data;
    end

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= entry_next[i];
    end

    assign entry[i] = data;
  end

  // Offer ready while two entries stay free
  // Two beats can still arrive after in_ready falls: one already shown, one under the slice's copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      in_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      occupied <= occupied_next;
      in_ready <= ~occupied_next[2];
      ready_seen <= in_ready;
    end
  end

  assign out_valid = occupied[0];
  assign out_data = entry[0];

endmodule
