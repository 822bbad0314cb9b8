// ECO echo_ttl logic for the slice

// The patch sits in front of the D pins of the output register's byte lanes 9, 10, 12 and 13
// (tx_tdata bits 72 to 87 and 96 to 111) and passes their old data on except in beat 1 of an echo
// reply. Its register inputs are the flops' QN pins, so every one of them is inverted here.
// The old data arrives late, within 38 ps of the clock at SS on bit 100, so it passes one kit cell
// alone, and the control registers that time the reply port load only one buffer each.
module echo_ttl_patch (
  input  logic [3:0]  emit_beat_n,
  input  logic [1:0]  emit_kind_n,
  input  logic [3:0]  emit_last_beat_n,
  input  logic [3:0]  emit_last_keep_n,
  input  logic        fifo_head_n,
  input  logic [23:0] word0_n,
  input  logic [23:0] word1_n,
  input  logic [31:0] data_old,
  output logic [31:0] data_new
);

  localparam logic [7:0] REPLY_TTL = 8'd64;

  logic [3:0]  emit_beat;
  logic [1:0]  emit_kind;
  logic [3:0]  emit_last_beat;
  logic [3:0]  emit_last_keep;
  logic [23:0] head;
  logic        echo4;
  logic        echo6;
  logic [3:0]  keep;
  logic [7:0]  ttl;
  logic [15:0] checksum;
  logic [17:0] sum;
  logic [16:0] folded;
  logic [15:0] checksum_new;
  logic [31:0] value;
  logic [3:0]  pass_lane;
  logic [31:0] pass;

  // Buffer the control registers, which already drive the reply port's own logic
  logic [3:0]  emit_beat_buffered_n;
  logic [1:0]  emit_kind_buffered_n;
  logic        fifo_head_buffered_n;

  for (genvar index = 0; index < 4; index++) begin : g_beat
    BUFx2_ASAP7_75t_SL u_buffer (.A(emit_beat_n[index]), .Y(emit_beat_buffered_n[index]));
  end
  for (genvar index = 0; index < 2; index++) begin : g_kind
    BUFx2_ASAP7_75t_SL u_buffer (.A(emit_kind_n[index]), .Y(emit_kind_buffered_n[index]));
  end
  BUFx4f_ASAP7_75t_SL u_head_buffer (.A(fifo_head_n), .Y(fifo_head_buffered_n));

  assign emit_beat = ~emit_beat_buffered_n;
  assign emit_kind = ~emit_kind_buffered_n;
  assign emit_last_beat = ~emit_last_beat_n;
  assign emit_last_keep = ~emit_last_keep_n;

  // Select bytes 26, 28 and 29 of the head word
  assign head = fifo_head_buffered_n ? ~word0_n : ~word1_n;
  assign ttl = head[7:0];
  assign checksum = {head[15:8], head[23:16]};

  // Find beat 1 of an echo reply and its keep bits
  assign echo4 = emit_beat == 4'd1 && emit_kind == 2'd2;
  assign echo6 = emit_beat == 4'd1 && emit_kind == 2'd3;
  assign keep = emit_last_beat == 4'd1 ? emit_last_keep : 4'b1111;

  // Update the header checksum by RFC 1624, equation 3
  // The protocol byte is left out of both header words, because its complement and itself add up to
  // 0xFF with no carry, whatever its value.
  assign sum = {2'd0, ~checksum} + {2'd0, ~ttl, 8'hFF} + {2'd0, REPLY_TTL, 8'h00};
  assign folded = {1'b0, sum[15:0]} + {15'd0, sum[17:16]};
  assign checksum_new = ~(folded[15:0] + {15'd0, folded[16]});

  // Form the new bytes of lanes 9, 10, 12 and 13 and the pass enables of the old data
  assign value[7:0] = REPLY_TTL & {8{echo6 & keep[0]}};
  assign value[15:8] = REPLY_TTL & {8{echo4 & keep[1]}};
  assign value[23:16] = checksum_new[15:8] & {8{echo4 & keep[2]}};
  assign value[31:24] = checksum_new[7:0] & {8{echo4 & keep[3]}};

  // Buffer the pass enable of each byte lane, whose eight gates stand beside that lane's registers
  // One driver for all 24 gates of lanes 10, 12 and 13 gave their inputs 305 ps of slew at SS (run E2).
  for (genvar lane = 0; lane < 4; lane++) begin : g_pass
    BUFx4f_ASAP7_75t_SL u_buffer (.A(lane == 0 ? ~echo6 : ~echo4), .Y(pass_lane[lane]));
  end
  for (genvar index = 0; index < 32; index++) begin : g_pass_bit
    assign pass[index] = pass_lane[index / 8];
  end

  // Pass or replace each bit in one cell
  // A bit that the reply TTL holds at 0 needs only the pass enable.
  for (genvar index = 0; index < 32; index++) begin : g_data
    if (index < 16 && index % 8 != 6) begin : g_clear
      AND2x2_ASAP7_75t_SL u_gate (.A(data_old[index]), .B(pass[index]), .Y(data_new[index]));
    end else begin : g_replace
      AO21x2_ASAP7_75t_SL u_gate (.A1(data_old[index]), .A2(pass[index]), .B(value[index]), .Y(data_new[index]));
    end
  end

endmodule
