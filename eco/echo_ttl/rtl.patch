diff --git a/rtl/reply_rewrite.sv b/rtl/reply_rewrite.sv
--- a/rtl/reply_rewrite.sv
+++ b/rtl/reply_rewrite.sv
@@ -49,6 +49,7 @@ module reply_rewrite
   localparam logic [1:0] TASK_NS = 2'd1;
   localparam logic [1:0] TASK_ECHO4 = 2'd2;
   localparam logic [1:0] TASK_ECHO6 = 2'd3;
+  localparam logic [7:0] REPLY_TTL = 8'd64;
 
   // Byte of a word
   function automatic logic [7:0] word_byte(input logic [255:0] data, input int index);
@@ -465,6 +466,18 @@ module reply_rewrite
   end
 
   assign checksum = emit_kind == TASK_NS ? na_checksum : emit_csum;
+
+  // Update the IPv4 header checksum for the reply TTL by RFC 1624, equation 3
+  logic [15:0] ttl_word;
+  logic [15:0] reply_ttl_word;
+  logic [17:0] header_sum;
+  logic [15:0] header_checksum;
+
+  assign ttl_word = {head_byte[26], head_byte[27]};
+  assign reply_ttl_word = {REPLY_TTL, head_byte[27]};
+  assign header_sum = {2'd0, ~{head_byte[28], head_byte[29]}} + {2'd0, ~ttl_word} + {2'd0, reply_ttl_word};
+  assign header_checksum = ~fold17({1'b0, header_sum[15:0]} + {15'd0, header_sum[17:16]});
+
   assign base = {emit_beat[0], 4'd0};
 
   always_comb begin
@@ -496,10 +509,14 @@ module reply_rewrite
             end
           end
           TASK_ECHO4: begin
+            out_byte[10] = REPLY_TTL;
+            out_byte[12] = header_checksum[15:8];
+            out_byte[13] = header_checksum[7:0];
             out_byte[14] = next_byte[2];
             out_byte[15] = next_byte[3];
           end
           TASK_ECHO6: begin
+            out_byte[9] = REPLY_TTL;
             for (int k = 0; k < 6; k++) begin
               out_byte[10+k] = next_byte[10+k];
             end
