// Cuckoo table

module cuckoo_table
  import hre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  output logic                      clear_busy,
  output logic [INDEX_W-1:0]        clear_addr,

  input  logic                      lk_valid,
  input  logic [4*INDEX_W-1:0]      lk_index,
  input  logic [TAG_W-1:0]          lk_tag,
  input  logic [1:0]                lk_type,

  input  logic                      tab_req_valid,
  output logic                      tab_req_ready,
  input  logic                      tab_req_write,
  input  logic [4*INDEX_W-1:0]      tab_req_index,
  input  logic [TAG_W-1:0]          tab_req_tag,
  input  logic [1:0]                tab_req_type,
  input  logic [1:0]                tab_req_bank,
  input  logic                      tab_req_slot,
  input  logic [SLOT_W-1:0]         tab_req_value,
  output logic                      tab_rsp_valid,

  output logic                      hit_valid,
  output logic [CANDIDATES-1:0]     hit_mask,
  output logic [CANDIDATES*HOST_W-1:0] hit_host,
  output logic [CANDIDATES-1:0]     hit_free,
  output logic [2*CANDIDATES-1:0]   hit_type
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_MERGE,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t engine_state;

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [INDEX_W-1:0] bank_addr [BANKS];
  logic [BANK_WORD_W-1:0] bank_wdata;
  logic [BANK_WORD_W-1:0] bank_rdata [BANKS];

  logic engine_accept;
  logic engine_read_issue;
  logic engine_word_issue;
  logic engine_write_issue;
  logic read_issue;

  logic lookup_pending;
  logic engine_read_pending;
  logic read_pending;
  logic write_done;

  logic [TAG_W-1:0] compare_tag;
  logic [1:0] compare_type;
  logic [BANK_WORD_W-1:0] merged_word;
  logic [BANK_WORD_W-1:0] selected_word;

  logic [CANDIDATES-1:0] match_next;
  logic [CANDIDATES*HOST_W-1:0] host_next;
  logic [CANDIDATES-1:0] free_next;
  logic [2*CANDIDATES-1:0] type_next;
  logic hit_gated_clk;

  // Run the clear sweep after every reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == {INDEX_W{1'b1}}) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Give lookups the banks first, the engine takes idle cycles
  assign engine_accept = (engine_state == ENGINE_IDLE) & tab_req_valid & ~lk_valid & ~clear_busy;
  assign tab_req_ready = engine_accept;
  assign engine_read_issue = engine_accept & ~tab_req_write;
  assign engine_word_issue = engine_accept & tab_req_write;
  assign engine_write_issue = (engine_state == ENGINE_WRITE) & ~lk_valid & ~clear_busy;
  assign read_issue = (lk_valid | engine_read_issue) & ~clear_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_word_issue) begin
            engine_state <= ENGINE_MERGE;
          end
        end
        ENGINE_MERGE: begin
          engine_state <= ENGINE_WRITE;
        end
        ENGINE_WRITE: begin
          if (engine_write_issue) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Drive the banks
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = clear_busy
                    | read_issue
                    | ((engine_word_issue | engine_write_issue) & (tab_req_bank == bank[1:0]));
      bank_we[bank] = clear_busy | (engine_write_issue & (tab_req_bank == bank[1:0]));
      if (clear_busy) begin
        bank_addr[bank] = clear_addr;
      end else if (lk_valid) begin
        bank_addr[bank] = lk_index[INDEX_W*bank +: INDEX_W];
      end else begin
        bank_addr[bank] = tab_req_index[INDEX_W*bank +: INDEX_W];
      end
    end
  end

  assign bank_wdata = merged_word & {BANK_WORD_W{~clear_busy}};

  hre_sram_256x64 u_bank0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank_ce[0]),
    .we     (bank_we[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[0])
  );

  hre_sram_256x64 u_bank1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank_ce[1]),
    .we     (bank_we[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[1])
  );

  hre_sram_256x64 u_bank2 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank_ce[2]),
    .we     (bank_we[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[2])
  );

  hre_sram_256x64 u_bank3 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank_ce[3]),
    .we     (bank_we[3]),
    .addr   (bank_addr[3]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[3])
  );

  // Track reads and writes in flight. A lookup that meets the clear still gets a
  // result so that its context retires; the cleared records fail its verify.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      engine_read_pending <= 1'b0;
      hit_valid <= 1'b0;
      write_done <= 1'b0;
      tab_rsp_valid <= 1'b0;
    end else begin
      lookup_pending <= lk_valid;
      engine_read_pending <= engine_read_issue;
      hit_valid <= lookup_pending;
      write_done <= engine_write_issue;
      tab_rsp_valid <= engine_read_pending | write_done;
    end
  end

  assign read_pending = lookup_pending | engine_read_pending;

  // Latch the compare key with the read
  always_ff @(posedge clk) begin
    if (read_issue) begin
      if (lk_valid) begin
        compare_tag <= lk_tag;
        compare_type <= lk_type;
      end else begin
        compare_tag <= tab_req_tag;
        compare_type <= tab_req_type;
      end
    end
  end

  // Compare the eight slots in the read cycle
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      slot_t slot;
      slot = bank_rdata[candidate / 2][SLOT_W*(candidate % 2) +: SLOT_W];
      match_next[candidate] = slot.valid & (slot.key_type == compare_type) & (slot.tag == compare_tag);
      host_next[HOST_W*candidate +: HOST_W] = slot.host;
      free_next[candidate] = ~slot.valid;
      type_next[2*candidate +: 2] = slot.key_type;
    end
  end

  hre_clock_gate u_hit_clock_gate (
    .clk        (clk),
    .enable     (read_pending | rst),
    .test_enable(scan_en),
    .gated_clk  (hit_gated_clk)
  );

  always_ff @(posedge hit_gated_clk) begin
    hit_mask <= match_next;
    hit_host <= host_next;
    hit_free <= free_next;
    hit_type <= type_next;
  end

  // Replace one slot of the word that the engine read. The engine holds its request
  // fields until tab_rsp_valid, so they are not latched here.
  always_comb begin
    case (tab_req_bank)
      2'd0: selected_word = bank_rdata[0];
      2'd1: selected_word = bank_rdata[1];
      2'd2: selected_word = bank_rdata[2];
      default: selected_word = bank_rdata[3];
    endcase
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_MERGE) begin
      if (tab_req_slot) begin
        merged_word <= {tab_req_value, selected_word[SLOT_W-1:0]};
      end else begin
        merged_word <= {selected_word[BANK_WORD_W-1:SLOT_W], tab_req_value};
      end
    end
  end

endmodule
