// Reply rewrite

module reply_rewrite
  import hre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Slot allocation and release
  output logic                    slot_free,
  output logic [FRAME_SLOT_W-1:0] slot_free_index,
  input  logic                    slot_alloc,
  input  logic                    slot_drop_valid,
  input  logic [FRAME_SLOT_W-1:0] slot_drop_slot,
  input  logic                    slot_release_valid,
  input  logic [FRAME_SLOT_W-1:0] slot_release_slot,

  // Beat writes from the parser
  input  logic                    bw_valid,
  input  logic [5:0]              bw_addr,
  input  logic                    bw_high,
  input  logic                    bw_last,
  input  logic [127:0]            bw_data,

  // Reply tasks in arrival order
  input  logic                    task_valid,
  output logic                    task_ready,
  input  logic [1:0]              task_kind,
  input  logic [FRAME_SLOT_W-1:0] task_slot,
  // Bit 8 is set only for 256 bytes, which the low bits already give as 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LENGTH_W-1:0]     task_length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MAC_W-1:0]        task_host_mac,
  input  logic [CSUM_W-1:0]       task_csum,
  input  logic                    task_dad,

  // Reply beats toward the output port register
  output logic                    reply_valid,
  input  logic                    reply_ready,
  output logic [127:0]            reply_data,
  output logic [15:0]             reply_keep,
  output logic                    reply_last
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [1:0] TASK_ARP = 2'd0;
  localparam logic [1:0] TASK_NS = 2'd1;
  localparam logic [1:0] TASK_ECHO4 = 2'd2;
  localparam logic [1:0] TASK_ECHO6 = 2'd3;
  localparam logic [7:0] REPLY_TTL = 8'd64;

  // Byte of a word
  function automatic logic [7:0] word_byte(input logic [255:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  // Fold a one's complement sum to 16 bits
  function automatic logic [15:0] fold17(input logic [16:0] value);
    return value[15:0] + {15'd0, value[16]};
  endfunction

  // Slots

  logic [7:0] slot_busy;
  logic [7:0] slot_clear;
  logic       read_release;
  logic [FRAME_SLOT_W-1:0] read_slot;

  // Pick the lowest free slot
  always_comb begin
    slot_free = 1'b0;
    slot_free_index = '0;
    for (int s = 7; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free = 1'b1;
        slot_free_index = 3'(s);
      end
    end
  end

  always_comb begin
    slot_clear = 8'h00;
    if (slot_drop_valid) begin
      slot_clear[slot_drop_slot] = 1'b1;
    end
    if (slot_release_valid) begin
      slot_clear[slot_release_slot] = 1'b1;
    end
    if (read_release) begin
      slot_clear[read_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 8'h00;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (slot_alloc && slot_free_index == 3'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (slot_clear[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // Frame buffer port: writes never wait, reads take the free cycles

  logic [127:0] write_low;
  logic         write_pending;
  logic [5:0]   write_pending_addr;
  logic         write_now;
  logic [5:0]   write_addr;
  logic         write_low_clk;
  logic         read_issue;
  logic [5:0]   read_addr;
  logic         sram_ce;
  logic [5:0]   sram_addr;
  logic [255:0] sram_rdata;

  // Hold the even beat; the odd beat completes the word in its own cycle
  hre_clock_gate u_write_low_gate (
    .clk        (clk),
    .enable     ((bw_valid & ~bw_high) | rst),
    .test_enable(scan_en),
    .gated_clk  (write_low_clk)
  );

  always_ff @(posedge write_low_clk) begin
    write_low <= bw_data;
  end

  // A last beat in the low half is written in the next cycle, in which only an even beat can arrive
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_pending_addr <= '0;
    end else begin
      write_pending <= bw_valid & ~bw_high & bw_last;
      write_pending_addr <= bw_addr;
    end
  end

  assign write_now = (bw_valid & bw_high) | write_pending;
  assign write_addr = write_pending ? write_pending_addr : bw_addr;
  assign sram_ce = write_now | read_issue;
  assign sram_addr = write_now ? write_addr : read_addr;

  hre_sram_64x256 u_frame_buffer (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sram_ce),
    .we     (write_now),
    .addr   (sram_addr),
    .wdata  ({bw_data, write_low}),
    .rdata  (sram_rdata)
  );

  // Task queue

  logic [1:0]              queue_kind [QUEUE_DEPTH];
  logic [FRAME_SLOT_W-1:0] queue_slot [QUEUE_DEPTH];
  logic [7:0]              queue_length [QUEUE_DEPTH];
  logic [MAC_W-1:0]        queue_mac [QUEUE_DEPTH];
  logic [CSUM_W-1:0]       queue_csum [QUEUE_DEPTH];
  logic                    queue_dad [QUEUE_DEPTH];
  logic [3:0] queue_write_pointer;
  logic [3:0] queue_read_pointer;
  logic [3:0] queue_emit_pointer;
  logic       task_push;
  logic [QUEUE_DEPTH-1:0] queue_clk;

  assign task_ready = (queue_write_pointer - queue_emit_pointer) != 4'd8;
  assign task_push = task_valid & task_ready;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    hre_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((task_push & (queue_write_pointer[2:0] == 3'(e))) | rst),
      .test_enable(scan_en),
      .gated_clk  (queue_clk[e])
    );

    logic [1:0]              kind;
    logic [FRAME_SLOT_W-1:0] slot;
    logic [7:0]              length;
    logic [MAC_W-1:0]        mac;
    logic [CSUM_W-1:0]       csum;
    logic                    dad;

    always_ff @(posedge queue_clk[e]) begin
      kind <= task_kind;
      slot <= task_slot;
      length <= task_length[7:0];
      mac <= task_host_mac;
      csum <= task_csum;
      dad <= task_dad;
    end

    assign queue_kind[e] = kind;
    assign queue_slot[e] = slot;
    assign queue_length[e] = length;
    assign queue_mac[e] = mac;
    assign queue_csum[e] = csum;
    assign queue_dad[e] = dad;
  end

  // Read side: one task at a time, words in reply order, up to two words ahead

  logic [1:0] read_kind;
  logic [7:0] read_length;
  logic       read_has_task;
  logic [2:0] read_count;
  logic [2:0] read_last_count;
  logic [2:0] read_word;
  logic       read_in_flight;
  logic [1:0] fifo_count;
  logic       fifo_head;
  logic       fifo_pop;

  assign read_kind = queue_kind[queue_read_pointer[2:0]];
  assign read_length = queue_length[queue_read_pointer[2:0]];
  assign read_slot = queue_slot[queue_read_pointer[2:0]];
  assign read_has_task = queue_read_pointer != queue_write_pointer;
  assign read_last_count = read_kind == TASK_NS ? 3'd2 : 3'((read_length - 8'd1) >> 5);

  // An advertisement reads the target word first
  always_comb begin
    read_word = read_count;
    if (read_kind == TASK_NS) begin
      if (read_count == 3'd0) begin
        read_word = 3'd2;
      end else begin
        read_word = read_count - 3'd1;
      end
    end
  end

  assign read_addr = {read_slot, read_word};
  assign read_issue = read_has_task & ~write_now
                      & (({1'b0, fifo_count} + {2'b0, read_in_flight}) < (3'd2 + {2'b0, fifo_pop}));
  assign read_release = read_issue & (read_count == read_last_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      queue_read_pointer <= '0;
      queue_write_pointer <= '0;
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= read_issue;
      if (task_push) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (read_release) begin
        read_count <= '0;
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end else if (read_issue) begin
        read_count <= read_count + 3'd1;
      end
    end
  end

  // Two-word buffer between the read side and the emitter
  logic [255:0] fifo_word [2];
  logic [1:0]   fifo_clk;
  logic         fifo_tail;
  logic [255:0] head_word;
  logic [255:0] next_word;

  assign fifo_tail = fifo_head ^ fifo_count[0];

  for (genvar w = 0; w < 2; w++) begin : g_fifo
    hre_clock_gate u_word_gate (
      .clk        (clk),
      .enable     ((read_in_flight & (fifo_tail == 1'(w))) | rst),
      .test_enable(scan_en),
      .gated_clk  (fifo_clk[w])
    );

    logic [255:0] word;

    always_ff @(posedge fifo_clk[w]) begin
      word <= sram_rdata;
    end

    assign fifo_word[w] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_head <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, read_in_flight} - {1'b0, fifo_pop};
      if (fifo_pop) begin
        fifo_head <= ~fifo_head;
      end
    end
  end

  assign head_word = fifo_word[fifo_head];
  assign next_word = fifo_word[~fifo_head];

  // Emitter

  logic        emit_valid;
  logic [1:0]  emit_kind;
  logic [MAC_W-1:0] emit_mac;
  logic [15:0] emit_csum;
  logic        emit_dad;
  logic [3:0]  emit_last_beat;
  logic [15:0] emit_last_keep;
  logic        emit_single_word;
  logic        emit_target_wait;
  logic [3:0]  emit_beat;
  logic        emit_from_fifo;
  logic        emit_ready;
  logic        emit_fire;
  logic        emit_finish;
  logic        emit_load;
  logic [3:0]  load_pointer;
  logic [1:0]  load_kind;
  logic [7:0]  load_length_less_one;
  logic        load_clk;
  logic [127:0] target;
  logic        target_clk;
  logic        target_load;
  logic [47:0] source_tail;
  logic        source_clk;

  assign emit_from_fifo = emit_kind != TASK_NS || !emit_beat[2];
  assign emit_ready = emit_valid & ~emit_target_wait
                      & (~emit_from_fifo
                         | ((fifo_count != 2'd0) & (emit_beat != 4'd1 | fifo_count == 2'd2 | emit_single_word)));
  assign reply_valid = emit_ready;
  assign emit_fire = emit_ready & reply_ready;
  assign emit_finish = emit_fire & (emit_beat == emit_last_beat);
  assign target_load = emit_valid & emit_target_wait & (fifo_count != 2'd0);
  assign fifo_pop = target_load | (emit_fire & emit_from_fifo & (emit_beat[0] | emit_beat == emit_last_beat));

  // Take the next task when idle or in the cycle the current one ends. A busy emitter can
  // only load at its end, so the entry after its own is selected without waiting for the end.
  assign load_pointer = emit_valid ? queue_emit_pointer + 4'd1 : queue_emit_pointer;
  assign load_kind = queue_kind[load_pointer[2:0]];
  assign load_length_less_one = queue_length[load_pointer[2:0]] - 8'd1;
  assign emit_load = (~emit_valid | emit_finish) & (load_pointer != queue_write_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_target_wait <= 1'b0;
      emit_beat <= '0;
      queue_emit_pointer <= '0;
    end else begin
      if (emit_finish) begin
        queue_emit_pointer <= queue_emit_pointer + 4'd1;
      end
      if (emit_load) begin
        emit_valid <= 1'b1;
        emit_target_wait <= load_kind == TASK_NS;
        emit_beat <= '0;
      end else begin
        if (emit_finish) begin
          emit_valid <= 1'b0;
        end
        if (target_load) begin
          emit_target_wait <= 1'b0;
        end
        if (emit_fire) begin
          emit_beat <= emit_beat + 4'd1;
        end
      end
    end
  end

  hre_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (emit_load | rst),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    emit_kind <= load_kind;
    emit_mac <= queue_mac[load_pointer[2:0]];
    emit_csum <= queue_csum[load_pointer[2:0]];
    emit_dad <= queue_dad[load_pointer[2:0]];
    if (load_kind == TASK_NS) begin
      emit_last_beat <= 4'd5;
      emit_last_keep <= 16'h03FF;
      emit_single_word <= 1'b0;
    end else begin
      emit_last_beat <= load_length_less_one[7:4];
      for (int k = 0; k < 16; k++) begin
        emit_last_keep[k] <= 4'(k) <= load_length_less_one[3:0];
      end
      emit_single_word <= load_length_less_one[7:5] == 3'd0;
    end
  end

  // Keep the target of an advertisement, read ahead of its other words
  hre_clock_gate u_target_gate (
    .clk        (clk),
    .enable     (target_load | rst),
    .test_enable(scan_en),
    .gated_clk  (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target <= head_word[143:16];
  end

  // Keep bytes 26 to 31 for the beat after the first word
  hre_clock_gate u_source_gate (
    .clk        (clk),
    .enable     ((emit_fire & (emit_beat == 4'd1)) | rst),
    .test_enable(scan_en),
    .gated_clk  (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_tail <= head_word[255:208];
  end

  // Complete the advertisement checksum with the host MAC words
  logic [17:0] na_sum;
  logic [15:0] na_checksum;

  always_ff @(posedge clk) begin
    if (rst) begin
      na_sum <= '0;
      na_checksum <= '0;
    end else begin
      na_sum <= {2'd0, emit_csum} + {2'd0, emit_mac[47:32]} + {2'd0, emit_mac[31:16]} + {2'd0, emit_mac[15:0]};
      na_checksum <= ~fold17({1'b0, na_sum[15:0]} + {15'd0, na_sum[17:16]});
    end
  end

  // Byte rewrites

  logic [7:0] head_byte [32];
  logic [7:0] next_byte [16];
  logic [7:0] target_byte [16];
  logic [7:0] source_byte [6];
  logic [7:0] mac_byte [6];
  logic [7:0] out_byte [16];
  logic [15:0] checksum;
  logic [4:0]  base;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      head_byte[k] = word_byte(head_word, k);
    end
    for (int k = 0; k < 16; k++) begin
      next_byte[k] = word_byte(next_word, k);
      target_byte[k] = target[8*k +: 8];
    end
    for (int k = 0; k < 6; k++) begin
      source_byte[k] = source_tail[8*k +: 8];
      mac_byte[k] = emit_mac[47-8*k -: 8];
    end
  end

  assign checksum = emit_kind == TASK_NS ? na_checksum : emit_csum;

  // Update the IPv4 header checksum for the reply TTL by RFC 1624, equation 3
  logic [15:0] ttl_word;
  logic [15:0] reply_ttl_word;
  logic [17:0] header_sum;
  logic [15:0] header_checksum;

  assign ttl_word = {head_byte[26], head_byte[27]};
  assign reply_ttl_word = {REPLY_TTL, head_byte[27]};
  assign header_sum = {2'd0, ~{head_byte[28], head_byte[29]}} + {2'd0, ~ttl_word} + {2'd0, reply_ttl_word};
  assign header_checksum = ~fold17({1'b0, header_sum[15:0]} + {15'd0, header_sum[17:16]});

  assign base = {emit_beat[0], 4'd0};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      out_byte[k] = head_byte[32'(base) + k];
    end
    case (emit_beat)
      4'd0: begin
        for (int k = 0; k < 6; k++) begin
          out_byte[k] = head_byte[6+k];
          out_byte[6+k] = mac_byte[k];
        end
        if (emit_kind == TASK_NS && emit_dad) begin
          out_byte[0] = 8'h33;
          out_byte[1] = 8'h33;
          out_byte[2] = 8'h00;
          out_byte[3] = 8'h00;
          out_byte[4] = 8'h00;
          out_byte[5] = 8'h01;
        end
      end
      4'd1: begin
        case (emit_kind)
          TASK_ARP: begin
            out_byte[8] = 8'h00;
            out_byte[9] = 8'h02;
            for (int k = 0; k < 6; k++) begin
              out_byte[10+k] = mac_byte[k];
            end
          end
          TASK_ECHO4: begin
            out_byte[10] = REPLY_TTL;
            out_byte[12] = header_checksum[15:8];
            out_byte[13] = header_checksum[7:0];
            out_byte[14] = next_byte[2];
            out_byte[15] = next_byte[3];
          end
          TASK_ECHO6: begin
            out_byte[9] = REPLY_TTL;
            for (int k = 0; k < 6; k++) begin
              out_byte[10+k] = next_byte[10+k];
            end
          end
          default: begin
            out_byte[6] = 8'h00;
            out_byte[7] = 8'd32;
            out_byte[8] = 8'd58;
            out_byte[9] = 8'd255;
            for (int k = 0; k < 6; k++) begin
              out_byte[10+k] = target_byte[k];
            end
          end
        endcase
      end
      4'd2: begin
        case (emit_kind)
          TASK_ARP: begin
            for (int k = 0; k < 4; k++) begin
              out_byte[k] = head_byte[10+k];
              out_byte[10+k] = head_byte[k];
            end
            for (int k = 0; k < 6; k++) begin
              out_byte[4+k] = source_byte[k];
            end
          end
          TASK_ECHO4: begin
            out_byte[0] = head_byte[4];
            out_byte[1] = head_byte[5];
            out_byte[2] = source_byte[4];
            out_byte[3] = source_byte[5];
            out_byte[4] = head_byte[0];
            out_byte[5] = head_byte[1];
            out_byte[6] = 8'd0;
            out_byte[8] = checksum[15:8];
            out_byte[9] = checksum[7:0];
          end
          TASK_ECHO6: begin
            for (int k = 0; k < 10; k++) begin
              out_byte[k] = head_byte[16+k];
            end
            for (int k = 0; k < 6; k++) begin
              out_byte[10+k] = source_byte[k];
            end
          end
          default: begin
            for (int k = 0; k < 10; k++) begin
              out_byte[k] = target_byte[6+k];
            end
            for (int k = 0; k < 6; k++) begin
              out_byte[10+k] = emit_dad ? 8'h00 : source_byte[k];
            end
            if (emit_dad) begin
              out_byte[10] = 8'hFF;
              out_byte[11] = 8'h02;
            end
          end
        endcase
      end
      4'd3: begin
        if (emit_kind == TASK_ECHO6) begin
          for (int k = 0; k < 10; k++) begin
            out_byte[k] = head_byte[k];
          end
          out_byte[10] = 8'd129;
          out_byte[12] = checksum[15:8];
          out_byte[13] = checksum[7:0];
        end
        if (emit_kind == TASK_NS) begin
          for (int k = 0; k < 10; k++) begin
            out_byte[k] = emit_dad ? 8'h00 : head_byte[k];
          end
          if (emit_dad) begin
            out_byte[9] = 8'h01;
          end
          out_byte[10] = 8'd136;
          out_byte[11] = 8'd0;
          out_byte[12] = checksum[15:8];
          out_byte[13] = checksum[7:0];
          out_byte[14] = emit_dad ? 8'h20 : 8'h60;
          out_byte[15] = 8'h00;
        end
      end
      4'd4: begin
        if (emit_kind == TASK_NS) begin
          out_byte[0] = 8'h00;
          out_byte[1] = 8'h00;
          for (int k = 0; k < 14; k++) begin
            out_byte[2+k] = target_byte[k];
          end
        end
      end
      4'd5: begin
        if (emit_kind == TASK_NS) begin
          out_byte[0] = target_byte[14];
          out_byte[1] = target_byte[15];
          out_byte[2] = 8'd2;
          out_byte[3] = 8'd1;
          for (int k = 0; k < 6; k++) begin
            out_byte[4+k] = mac_byte[k];
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Zero the bytes past the end of the reply
  always_comb begin
    reply_last = emit_beat == emit_last_beat;
    reply_keep = reply_last ? emit_last_keep : 16'hFFFF;
    for (int k = 0; k < 16; k++) begin
      reply_data[8*k +: 8] = reply_keep[k] ? out_byte[k] : 8'h00;
    end
  end

endmodule
