// Insert engine

module insert_engine
  import hre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         cmd_valid,
  input  logic [1:0]                   cmd_op,
  input  logic [1:0]                   cmd_type,
  input  logic [HOST_W-1:0]            cmd_host,
  output logic                         cmd_done,
  output logic [3:0]                   cmd_status,
  output logic [3:0]                   cmd_moves,
  output logic [11:0]                  table_entries,
  output logic                         ev_move,

  output logic                         eng_req_valid,
  input  logic                         eng_req_ready,
  output logic [1:0]                   eng_req_op,
  output logic [HOST_W-1:0]            eng_req_host,
  output logic [1:0]                   eng_req_type,
  input  logic                         eng_rsp_valid,
  input  logic [KEY_W-1:0]             eng_rsp_key,
  input  logic [2:0]                   eng_rsp_flags,

  output logic                         tab_req_valid,
  input  logic                         tab_req_ready,
  output logic                         tab_req_write,
  output logic [4*INDEX_W-1:0]         tab_req_index,
  output logic [TAG_W-1:0]             tab_req_tag,
  output logic [1:0]                   tab_req_type,
  output logic [1:0]                   tab_req_bank,
  output logic                         tab_req_slot,
  output logic [SLOT_W-1:0]            tab_req_value,
  input  logic                         tab_rsp_valid,
  input  logic [CANDIDATES-1:0]        hit_mask,
  input  logic [CANDIDATES*HOST_W-1:0] hit_host,
  input  logic [CANDIDATES-1:0]        hit_free,
  input  logic [2*CANDIDATES-1:0]      hit_type
);

  localparam logic [1:0] ENG_OP_KEY_READ = 2'd0;
  localparam logic [1:0] ENG_OP_FLAG_SET = 2'd1;
  localparam logic [1:0] ENG_OP_FLAG_CLEAR = 2'd2;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_RECORD_REQUEST,
    STATE_RECORD_WAIT,
    STATE_TABLE_REQUEST,
    STATE_TABLE_WAIT,
    STATE_DECIDE,
    STATE_SCAN,
    STATE_CHOOSE,
    STATE_WRITE_SETUP,
    STATE_DONE
  } state_t;

  typedef enum logic [2:0] {
    PHASE_NEW,
    PHASE_DUPLICATE,
    PHASE_VICTIM,
    PHASE_MOVE,
    PHASE_DELETE,
    PHASE_FLAG
  } phase_t;

  // Place of a slot in the table
  typedef struct packed {
    logic [1:0]         bank;
    logic [INDEX_W-1:0] index;
    logic               slot;
  } position_t;

  // Slot content of a displaced entry, without its valid bit
  typedef struct packed {
    logic [1:0]        key_type;
    logic [TAG_W-1:0]  tag;
    logic [HOST_W-1:0] host;
  } victim_t;

  state_t state;
  phase_t phase;

  // Command
  logic command_insert;
  logic [1:0] command_type;
  logic [HOST_W-1:0] command_host;
  key_t new_key;
  logic [TAG_W-1:0] new_tag;
  logic delete_found;
  logic new_key_load;
  logic key_gated_clk;

  // Hash of the key in hand
  logic hash_start;
  logic hash_valid;
  logic [4*INDEX_W-1:0] hash_index;
  logic [TAG_W-1:0] hash_tag;
  key_t response_key;

  // Buckets of the key in hand
  logic [CANDIDATES-1:0] snap_match;
  logic [CANDIDATES*HOST_W-1:0] snap_host;
  logic [CANDIDATES-1:0] snap_free;
  logic [2*CANDIDATES-1:0] snap_type;
  logic snap_load;
  logic snap_gated_clk;

  // Displacement path
  position_t path_position [MAX_MOVES];
  victim_t path_victim [MAX_MOVES];
  logic [HOST_W-1:0] path_host [MAX_MOVES];
  logic [1:0] path_type [MAX_MOVES];
  logic [3:0] step;
  logic [2:0] last_step;
  logic [3:0] move_index;
  logic [3:0] move_total;
  position_t free_end;
  logic [CANDIDATES-1:0] duplicate_rest;
  logic [CANDIDATES-1:0] on_path;
  logic [CANDIDATES-1:0] on_path_next;

  // Table request held until its response
  logic table_write;
  position_t write_position;
  logic [SLOT_W-1:0] write_value;
  logic write_load;
  logic write_gated_clk;

  logic [2:0] first_delete;
  logic [2:0] first_free;
  logic [2:0] first_duplicate;
  logic [2:0] choice;
  logic [CANDIDATES-1:0] delete_match;
  logic duplicate_found;
  logic [2:0] rotation_start;
  position_t target_position;
  logic [SLOT_W-1:0] target_value;
  slot_t new_slot;

  // Find the lowest set bit
  function automatic logic [2:0] first_set(input logic [CANDIDATES-1:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
      if (mask[candidate]) begin
        index = 3'(candidate);
      end
    end
    return index;
  endfunction

  // Hash every key that the engine reads
  assign response_key = eng_rsp_key;

  key_hash u_key_hash (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (hash_start),
    .in_vlan  (response_key.vlan),
    .in_type  (response_key.key_type),
    .in_addr  (response_key.addr),
    .out_valid(hash_valid),
    .out_index(hash_index),
    .out_tag  (hash_tag)
  );

  // Record requests
  assign last_step = 3'(step - 4'd1);

  assign eng_req_valid = (state == STATE_RECORD_REQUEST);

  always_comb begin
    eng_req_op = ENG_OP_KEY_READ;
    eng_req_host = command_host;
    eng_req_type = command_type;
    case (phase)
      PHASE_DUPLICATE: begin
        eng_req_host = snap_host[HOST_W*first_duplicate +: HOST_W];
      end
      PHASE_VICTIM: begin
        eng_req_host = path_host[last_step];
        eng_req_type = path_type[last_step];
      end
      PHASE_FLAG: begin
        eng_req_op = command_insert ? ENG_OP_FLAG_SET : ENG_OP_FLAG_CLEAR;
      end
      default: begin
        eng_req_op = ENG_OP_KEY_READ;
      end
    endcase
  end

  // Table requests
  assign tab_req_valid = (state == STATE_TABLE_REQUEST);
  assign tab_req_write = table_write;
  assign tab_req_index = table_write ? {4{write_position.index}} : hash_index;
  assign tab_req_tag = hash_tag;
  assign tab_req_type = response_key.key_type;
  assign tab_req_bank = write_position.bank;
  assign tab_req_slot = write_position.slot;
  assign tab_req_value = write_value;

  // Decode the bucket snapshot
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      delete_match[candidate] = snap_match[candidate]
                              & (snap_host[HOST_W*candidate +: HOST_W] == command_host);
    end
  end

  assign first_delete = first_set(delete_match);
  assign first_free = first_set(snap_free);
  assign first_duplicate = first_set(duplicate_rest);
  assign duplicate_found = (response_key == new_key) & eng_rsp_flags[command_type];

  // Mark the positions of the key in hand that the path already holds
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      on_path_next[candidate] = 1'b0;
      for (int entry = 0; entry < MAX_MOVES; entry++) begin
        position_t held;
        held = path_position[entry];
        if ((4'(entry) < step)
            & (held.bank == 2'(candidate / 2))
            & (held.slot == 1'(candidate % 2))
            & (held.index == hash_index[INDEX_W*(candidate / 2) +: INDEX_W])) begin
          on_path_next[candidate] = 1'b1;
        end
      end
    end
  end

  // Choose the victim: first position off the path, from a start that turns by three each step
  assign rotation_start = 3'(step * 4'd3);

  always_comb begin
    logic [2:0] candidate;
    choice = rotation_start;
    for (int distance = CANDIDATES - 1; distance >= 0; distance--) begin
      candidate = rotation_start + 3'(distance);
      if (!on_path[candidate]) begin
        choice = candidate;
      end
    end
  end

  // Target of move number move_index, counted down to the new key at zero. Moves run
  // from the free end backwards, so each entry is written to its new slot before its
  // old slot is overwritten, and every key stays findable by a lookup.
  assign new_slot = {1'b1, command_type, new_tag, command_host};

  always_comb begin
    if (move_index == move_total) begin
      target_position = free_end;
    end else begin
      target_position = path_position[move_index[2:0]];
    end
    if (move_index == 4'd0) begin
      target_value = new_slot;
    end else begin
      target_value = {1'b1, path_victim[move_index[2:0] - 3'd1]};
    end
  end

  // Sequence the command
  assign hash_start = (state == STATE_RECORD_WAIT) & eng_rsp_valid
                    & (((phase == PHASE_NEW)
                        & (command_insert ? ~eng_rsp_flags[command_type] : eng_rsp_flags[command_type]))
                       | (phase == PHASE_VICTIM));
  assign snap_load = (state == STATE_TABLE_WAIT) & tab_rsp_valid & ~table_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      phase <= PHASE_NEW;
      cmd_done <= 1'b0;
      cmd_status <= CMD_STATUS_OK;
      cmd_moves <= 4'd0;
      table_entries <= 12'd0;
      ev_move <= 1'b0;
      step <= 4'd0;
      move_index <= 4'd0;
      move_total <= 4'd0;
      table_write <= 1'b0;
      delete_found <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      ev_move <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (cmd_valid) begin
            phase <= PHASE_NEW;
            step <= 4'd0;
            move_total <= 4'd0;
            delete_found <= 1'b0;
            table_write <= 1'b0;
            if (((cmd_op != CMD_OP_INSERT) & (cmd_op != CMD_OP_DELETE)) | (cmd_type == 2'd3)) begin
              cmd_status <= CMD_STATUS_BAD_COMMAND;
              state <= STATE_DONE;
            end else begin
              state <= STATE_RECORD_REQUEST;
            end
          end
        end

        STATE_RECORD_REQUEST: begin
          if (eng_req_ready) begin
            state <= STATE_RECORD_WAIT;
          end
        end

        STATE_RECORD_WAIT: begin
          if (eng_rsp_valid) begin
            case (phase)
              PHASE_NEW: begin
                if (command_insert & eng_rsp_flags[command_type]) begin
                  cmd_status <= CMD_STATUS_DUPLICATE;
                  state <= STATE_DONE;
                end else if (~command_insert & ~eng_rsp_flags[command_type]) begin
                  cmd_status <= CMD_STATUS_NOT_PRESENT;
                  state <= STATE_DONE;
                end else begin
                  table_write <= 1'b0;
                  state <= STATE_TABLE_REQUEST;
                end
              end
              PHASE_DUPLICATE: begin
                if (duplicate_found) begin
                  cmd_status <= CMD_STATUS_DUPLICATE;
                  state <= STATE_DONE;
                end else begin
                  state <= STATE_DECIDE;
                end
              end
              PHASE_VICTIM: begin
                table_write <= 1'b0;
                state <= STATE_TABLE_REQUEST;
              end
              default: begin
                cmd_status <= CMD_STATUS_OK;
                if (command_insert) begin
                  table_entries <= table_entries + 12'd1;
                end else if (delete_found) begin
                  table_entries <= table_entries - 12'd1;
                end
                state <= STATE_DONE;
              end
            endcase
          end
        end

        STATE_TABLE_REQUEST: begin
          if (tab_req_ready) begin
            state <= STATE_TABLE_WAIT;
          end
        end

        STATE_TABLE_WAIT: begin
          if (tab_rsp_valid) begin
            if (!table_write) begin
              state <= STATE_DECIDE;
            end else if (phase == PHASE_MOVE && move_index != 4'd0) begin
              ev_move <= 1'b1;
              move_index <= move_index - 4'd1;
              state <= STATE_WRITE_SETUP;
            end else begin
              phase <= PHASE_FLAG;
              state <= STATE_RECORD_REQUEST;
            end
          end
        end

        STATE_DECIDE: begin
          case (phase)
            PHASE_NEW: begin
              if (!command_insert) begin
                if (delete_match != '0) begin
                  delete_found <= 1'b1;
                  phase <= PHASE_DELETE;
                  table_write <= 1'b1;
                  state <= STATE_TABLE_REQUEST;
                end else begin
                  phase <= PHASE_FLAG;
                  state <= STATE_RECORD_REQUEST;
                end
              end else begin
                phase <= PHASE_DUPLICATE;
              end
            end
            PHASE_DUPLICATE: begin
              if (duplicate_rest != '0) begin
                state <= STATE_RECORD_REQUEST;
              end else begin
                state <= STATE_SCAN;
              end
            end
            default: begin
              state <= STATE_SCAN;
            end
          endcase
        end

        STATE_SCAN: begin
          if (snap_free != '0) begin
            move_total <= step;
            move_index <= step;
            phase <= PHASE_MOVE;
            state <= STATE_WRITE_SETUP;
          end else if (step == 4'(MAX_MOVES)) begin
            cmd_status <= CMD_STATUS_TABLE_FULL;
            state <= STATE_DONE;
          end else begin
            state <= STATE_CHOOSE;
          end
        end

        STATE_CHOOSE: begin
          step <= step + 4'd1;
          phase <= PHASE_VICTIM;
          state <= STATE_RECORD_REQUEST;
        end

        STATE_WRITE_SETUP: begin
          table_write <= 1'b1;
          state <= STATE_TABLE_REQUEST;
        end

        STATE_DONE: begin
          cmd_done <= 1'b1;
          cmd_moves <= (command_insert & (phase == PHASE_FLAG)) ? move_total : 4'd0;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Latch the command
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & cmd_valid) begin
      command_insert <= (cmd_op == CMD_OP_INSERT);
      command_type <= cmd_type;
      command_host <= cmd_host;
    end
  end

  // Keep the new key and its tag
  assign new_key_load = (state == STATE_RECORD_WAIT) & eng_rsp_valid & (phase == PHASE_NEW);

  hre_clock_gate u_key_clock_gate (
    .clk        (clk),
    .enable     (new_key_load | rst),
    .test_enable(scan_en),
    .gated_clk  (key_gated_clk)
  );

  always_ff @(posedge key_gated_clk) begin
    new_key <= response_key;
  end

  always_ff @(posedge clk) begin
    if (hash_valid & (phase == PHASE_NEW)) begin
      new_tag <= hash_tag;
    end
  end

  // Walk the candidates that may hold the key already
  always_ff @(posedge clk) begin
    if ((state == STATE_DECIDE) & (phase == PHASE_NEW)) begin
      duplicate_rest <= snap_match;
    end else if ((state == STATE_RECORD_WAIT) & eng_rsp_valid & (phase == PHASE_DUPLICATE)) begin
      duplicate_rest <= duplicate_rest & ~(CANDIDATES'(1) << first_duplicate);
    end
  end

  // Load the write held for the table
  assign write_load = ((state == STATE_DECIDE) & (phase == PHASE_NEW)) | (state == STATE_WRITE_SETUP);

  hre_clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     (write_load | rst),
    .test_enable(scan_en),
    .gated_clk  (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    if (state == STATE_WRITE_SETUP) begin
      write_position <= target_position;
      write_value <= target_value;
    end else begin
      write_position <= {first_delete[2:1], hash_index[INDEX_W*first_delete[2:1] +: INDEX_W], first_delete[0]};
      write_value <= '0;
    end
  end

  // Note the free end and the path so far
  always_ff @(posedge clk) begin
    if ((state == STATE_SCAN) & (snap_free != '0)) begin
      free_end <= {first_free[2:1], hash_index[INDEX_W*first_free[2:1] +: INDEX_W], first_free[0]};
    end
    if (state == STATE_SCAN) begin
      on_path <= on_path_next;
    end
  end

  for (genvar entry = 0; entry < MAX_MOVES; entry++) begin : g_path
    logic position_load;
    logic tag_load;
    logic position_gated_clk;
    logic tag_gated_clk;
    position_t entry_position;
    logic [1:0] entry_type;
    logic [HOST_W-1:0] entry_host;
    logic [TAG_W-1:0] entry_tag;

    assign position_load = (state == STATE_CHOOSE) & (step == 4'(entry));
    assign tag_load = hash_valid & (phase == PHASE_VICTIM) & (step == 4'(entry + 1));

    hre_clock_gate u_position_clock_gate (
      .clk        (clk),
      .enable     (position_load | rst),
      .test_enable(scan_en),
      .gated_clk  (position_gated_clk)
    );

    hre_clock_gate u_tag_clock_gate (
      .clk        (clk),
      .enable     (tag_load | rst),
      .test_enable(scan_en),
      .gated_clk  (tag_gated_clk)
    );

    always_ff @(posedge position_gated_clk) begin
      entry_position <= {choice[2:1], hash_index[INDEX_W*choice[2:1] +: INDEX_W], choice[0]};
      entry_type <= snap_type[2*choice +: 2];
      entry_host <= snap_host[HOST_W*choice +: HOST_W];
    end

    always_ff @(posedge tag_gated_clk) begin
      entry_tag <= hash_tag;
    end

    assign path_position[entry] = entry_position;
    assign path_victim[entry] = {entry_type, entry_tag, entry_host};
    assign path_host[entry] = entry_host;
    assign path_type[entry] = entry_type;
  end

  // Snapshot the buckets that the table returned
  hre_clock_gate u_snap_clock_gate (
    .clk        (clk),
    .enable     (snap_load | rst),
    .test_enable(scan_en),
    .gated_clk  (snap_gated_clk)
  );

  always_ff @(posedge snap_gated_clk) begin
    snap_match <= hit_mask;
    snap_host <= hit_host;
    snap_free <= hit_free;
    snap_type <= hit_type;
  end

endmodule
