// Responder slice

module hre_slice
  import hre_pkg::*;
#(
  parameter int LOOKUP_CONTEXTS = 4
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  input  logic [127:0]                 rx_tdata,
  input  logic [15:0]                  rx_tkeep,
  input  logic                         rx_tlast,
  input  logic                         rx_tuser,
  input  logic                         rx_tvalid,

  output logic [127:0]                 tx_tdata,
  output logic [15:0]                  tx_tkeep,
  output logic                         tx_tlast,
  output logic                         tx_tvalid,
  input  logic                         tx_tready,

  input  logic                         mgmt_req_valid,
  input  logic                         mgmt_req_write,
  input  logic [11:0]                  mgmt_req_addr,
  input  logic [31:0]                  mgmt_req_wdata,
  output logic                         mgmt_rsp_valid,
  output logic                         mgmt_rsp_err,
  output logic [31:0]                  mgmt_rsp_rdata,

  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic clk;
  logic rst;

  assign clk = clk_core;

  // The flow stitches the chains and drives these pins
  assign scan_out = '0;

  // Input port registers

  always_ff @(posedge clk) begin
    rst <= ~rst_core_n;
  end

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         beat_user;
  logic         rx_clk;
  logic         tx_ready_q;
  logic         mgmt_valid;
  logic         mgmt_write;
  logic [11:0]  mgmt_addr;
  logic [31:0]  mgmt_wdata;
  logic         mgmt_in_clk;

  // Clear the valid registers from the pin, not from rst
  // rst is the pin one cycle late, so clearing from it would drop an input that arrives in the first
  // cycle after the reset, while the logic behind it has already left reset.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
      tx_ready_q <= 1'b0;
      mgmt_valid <= 1'b0;
    end else begin
      beat_valid <= rx_tvalid;
      tx_ready_q <= tx_tready;
      mgmt_valid <= mgmt_req_valid;
    end
  end

  hre_clock_gate u_rx_gate (
    .clk        (clk),
    .enable     (rx_tvalid | rst),
    .test_enable(scan_en),
    .gated_clk  (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    beat_data <= rx_tdata;
    beat_keep <= rx_tkeep;
    beat_last <= rx_tlast;
    beat_user <= rx_tuser;
  end

  hre_clock_gate u_mgmt_in_gate (
    .clk        (clk),
    .enable     (mgmt_req_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (mgmt_in_clk)
  );

  always_ff @(posedge mgmt_in_clk) begin
    mgmt_write <= mgmt_req_write;
    mgmt_addr <= mgmt_req_addr;
    mgmt_wdata <= mgmt_req_wdata;
  end

  // Nets between the units

  // Parser and reply rewrite
  logic                    slot_free;
  logic [FRAME_SLOT_W-1:0] slot_free_index;
  logic                    slot_alloc;
  logic                    slot_drop_valid;
  logic [FRAME_SLOT_W-1:0] slot_drop_slot;
  logic                    bw_valid;
  logic [5:0]              bw_addr;
  logic                    bw_high;
  logic                    bw_last;
  logic [127:0]            bw_data;

  // Requests
  logic                    req_valid;
  logic [KIND_W-1:0]       req_kind;
  logic [VLAN_W-1:0]       req_key_vlan;
  logic [KEY_TYPE_W-1:0]   req_key_type;
  logic [KEY_ADDR_W-1:0]   req_key_addr;
  logic [63:0]             req_prefix;
  logic [MAC_W-1:0]        req_dst_mac;
  logic [FRAME_SLOT_W-1:0] req_slot;
  logic [LENGTH_W-1:0]     req_length;
  logic [CSUM_W-1:0]       req_csum;
  logic                    req_dad;
  logic                    req_dhcp_ack;
  logic [31:0]             req_lease_time;
  logic [31:0]             req_lease_addr;
  logic                    ctx_available;
  logic [63:0]             ipv6_prefix;

  // Reply tasks and slot releases
  logic                    task_valid;
  logic                    task_ready;
  logic [1:0]              task_kind;
  logic [FRAME_SLOT_W-1:0] task_slot;
  logic [LENGTH_W-1:0]     task_length;
  logic [MAC_W-1:0]        task_host_mac;
  logic [CSUM_W-1:0]       task_csum;
  logic                    task_dad;
  logic                    slot_release_valid;
  logic [FRAME_SLOT_W-1:0] slot_release_slot;

  // Reply beats
  logic                    reply_valid;
  logic                    reply_ready;
  logic [127:0]            reply_data;
  logic [15:0]             reply_keep;
  logic                    reply_last;

  // Events
  logic                    ev_rx_frame;
  logic                    ev_rx_request;
  logic                    ev_reply;
  logic                    ev_no_match;
  logic                    ev_no_resource;
  logic                    ev_drop_other;
  logic                    ev_drop_error;
  logic                    ev_drop_busy;
  logic                    ev_dhcp_update;
  logic                    ev_dhcp_no_match;
  logic                    ev_move;
  logic                    ev_alias_retry;

  // Management
  logic                    mgmt_done;
  logic                    mgmt_err;
  logic [31:0]             mgmt_rdata;
  logic                    cmd_valid;
  logic [1:0]              cmd_op;
  logic [1:0]              cmd_type;
  logic [HOST_W-1:0]       cmd_host;
  logic                    cmd_done;
  logic [3:0]              cmd_status;
  logic [3:0]              cmd_moves;
  logic [11:0]             table_entries;
  logic                    rec_req_valid;
  logic                    rec_req_write;
  logic [HOST_W-1:0]       rec_req_host;
  logic [3:0]              rec_req_field;
  logic [31:0]             rec_req_wdata;
  logic                    rec_rsp_valid;
  logic                    rec_rsp_err;
  logic [31:0]             rec_rsp_rdata;

  // Table and records
  logic                         clear_busy;
  logic [INDEX_W-1:0]           clear_addr;
  logic                         lk_valid;
  logic [4*INDEX_W-1:0]         lk_index;
  logic [TAG_W-1:0]             lk_tag;
  logic [1:0]                   lk_type;
  logic                         hit_valid;
  logic [CANDIDATES-1:0]        hit_mask;
  logic [CANDIDATES*HOST_W-1:0] hit_host;
  logic [CANDIDATES-1:0]        hit_free;
  logic [2*CANDIDATES-1:0]      hit_type;
  logic                         tab_req_valid;
  logic                         tab_req_ready;
  logic                         tab_req_write;
  logic [4*INDEX_W-1:0]         tab_req_index;
  logic [TAG_W-1:0]             tab_req_tag;
  logic [1:0]                   tab_req_type;
  logic [1:0]                   tab_req_bank;
  logic                         tab_req_slot;
  logic [SLOT_W-1:0]            tab_req_value;
  logic                         tab_rsp_valid;
  logic                         vfy_req_valid;
  logic                         vfy_req_ready;
  logic [HOST_W-1:0]            vfy_req_host;
  logic [VLAN_W-1:0]            vfy_key_vlan;
  logic [1:0]                   vfy_key_type;
  logic [63:0]                  vfy_key_addr;
  logic [MAC_W-1:0]             vfy_dst_mac;
  logic                         vfy_prefix_ok;
  logic                         vfy_rsp_valid;
  logic                         vfy_rsp_ok;
  logic [MAC_W-1:0]             vfy_rsp_mac;
  logic                         upd_req_valid;
  logic                         upd_req_ready;
  logic [HOST_W-1:0]            upd_req_host;
  logic                         upd_req_dhcp;
  logic                         upd_req_ack;
  logic [31:0]                  upd_req_lease_time;
  logic [31:0]                  upd_req_lease_addr;
  logic                         eng_req_valid;
  logic                         eng_req_ready;
  logic [1:0]                   eng_req_op;
  logic [HOST_W-1:0]            eng_req_host;
  logic [1:0]                   eng_req_type;
  logic                         eng_rsp_valid;
  logic [KEY_W-1:0]             eng_rsp_key;
  logic [2:0]                   eng_rsp_flags;

  // Units

  rx_parser u_rx_parser (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .clear_busy     (clear_busy),
    .ctx_available  (ctx_available),
    .slot_free      (slot_free),
    .slot_free_index(slot_free_index),
    .slot_alloc     (slot_alloc),
    .slot_drop_valid(slot_drop_valid),
    .slot_drop_slot (slot_drop_slot),
    .bw_valid       (bw_valid),
    .bw_addr        (bw_addr),
    .bw_high        (bw_high),
    .bw_last        (bw_last),
    .bw_data        (bw_data),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_key_vlan   (req_key_vlan),
    .req_key_type   (req_key_type),
    .req_key_addr   (req_key_addr),
    .req_prefix     (req_prefix),
    .req_dst_mac    (req_dst_mac),
    .req_slot       (req_slot),
    .req_length     (req_length),
    .req_csum       (req_csum),
    .req_dad        (req_dad),
    .req_dhcp_ack   (req_dhcp_ack),
    .req_lease_time (req_lease_time),
    .req_lease_addr (req_lease_addr),
    .ev_rx_frame    (ev_rx_frame),
    .ev_rx_request  (ev_rx_request),
    .ev_drop_other  (ev_drop_other),
    .ev_drop_error  (ev_drop_error),
    .ev_drop_busy   (ev_drop_busy),
    .ev_no_resource (ev_no_resource)
  );

  lookup_ctx #(
    .LOOKUP_CONTEXTS(LOOKUP_CONTEXTS)
  ) u_lookup_ctx (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_key_vlan      (req_key_vlan),
    .req_key_type      (req_key_type),
    .req_key_addr      (req_key_addr),
    .req_prefix        (req_prefix),
    .req_dst_mac       (req_dst_mac),
    .req_slot          (req_slot),
    .req_length        (req_length),
    .req_csum          (req_csum),
    .req_dad           (req_dad),
    .req_dhcp_ack      (req_dhcp_ack),
    .req_lease_time    (req_lease_time),
    .req_lease_addr    (req_lease_addr),
    .ipv6_prefix       (ipv6_prefix),
    .ctx_available     (ctx_available),
    .task_valid        (task_valid),
    .task_ready        (task_ready),
    .task_kind         (task_kind),
    .task_slot         (task_slot),
    .task_length       (task_length),
    .task_host_mac     (task_host_mac),
    .task_csum         (task_csum),
    .task_dad          (task_dad),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot (slot_release_slot),
    .ev_no_match       (ev_no_match),
    .ev_dhcp_update    (ev_dhcp_update),
    .ev_dhcp_no_match  (ev_dhcp_no_match),
    .ev_alias_retry    (ev_alias_retry),
    .lk_valid          (lk_valid),
    .lk_index          (lk_index),
    .lk_tag            (lk_tag),
    .lk_type           (lk_type),
    .hit_valid         (hit_valid),
    .hit_mask          (hit_mask),
    .hit_host          (hit_host),
    .vfy_req_valid     (vfy_req_valid),
    .vfy_req_ready     (vfy_req_ready),
    .vfy_req_host      (vfy_req_host),
    .vfy_key_vlan      (vfy_key_vlan),
    .vfy_key_type      (vfy_key_type),
    .vfy_key_addr      (vfy_key_addr),
    .vfy_dst_mac       (vfy_dst_mac),
    .vfy_prefix_ok     (vfy_prefix_ok),
    .vfy_rsp_valid     (vfy_rsp_valid),
    .vfy_rsp_ok        (vfy_rsp_ok),
    .vfy_rsp_mac       (vfy_rsp_mac),
    .upd_req_valid     (upd_req_valid),
    .upd_req_ready     (upd_req_ready),
    .upd_req_host      (upd_req_host),
    .upd_req_dhcp      (upd_req_dhcp),
    .upd_req_ack       (upd_req_ack),
    .upd_req_lease_time(upd_req_lease_time),
    .upd_req_lease_addr(upd_req_lease_addr)
  );

  cuckoo_table u_cuckoo_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear_busy   (clear_busy),
    .clear_addr   (clear_addr),
    .lk_valid     (lk_valid),
    .lk_index     (lk_index),
    .lk_tag       (lk_tag),
    .lk_type      (lk_type),
    .tab_req_valid(tab_req_valid),
    .tab_req_ready(tab_req_ready),
    .tab_req_write(tab_req_write),
    .tab_req_index(tab_req_index),
    .tab_req_tag  (tab_req_tag),
    .tab_req_type (tab_req_type),
    .tab_req_bank (tab_req_bank),
    .tab_req_slot (tab_req_slot),
    .tab_req_value(tab_req_value),
    .tab_rsp_valid(tab_rsp_valid),
    .hit_valid    (hit_valid),
    .hit_mask     (hit_mask),
    .hit_host     (hit_host),
    .hit_free     (hit_free),
    .hit_type     (hit_type)
  );

  host_records u_host_records (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .clear_busy        (clear_busy),
    .clear_addr        (clear_addr),
    .vfy_req_valid     (vfy_req_valid),
    .vfy_req_ready     (vfy_req_ready),
    .vfy_req_host      (vfy_req_host),
    .vfy_key_vlan      (vfy_key_vlan),
    .vfy_key_type      (vfy_key_type),
    .vfy_key_addr      (vfy_key_addr),
    .vfy_dst_mac       (vfy_dst_mac),
    .vfy_prefix_ok     (vfy_prefix_ok),
    .vfy_rsp_valid     (vfy_rsp_valid),
    .vfy_rsp_ok        (vfy_rsp_ok),
    .vfy_rsp_mac       (vfy_rsp_mac),
    .upd_req_valid     (upd_req_valid),
    .upd_req_ready     (upd_req_ready),
    .upd_req_host      (upd_req_host),
    .upd_req_dhcp      (upd_req_dhcp),
    .upd_req_ack       (upd_req_ack),
    .upd_req_lease_time(upd_req_lease_time),
    .upd_req_lease_addr(upd_req_lease_addr),
    .eng_req_valid     (eng_req_valid),
    .eng_req_ready     (eng_req_ready),
    .eng_req_op        (eng_req_op),
    .eng_req_host      (eng_req_host),
    .eng_req_type      (eng_req_type),
    .eng_rsp_valid     (eng_rsp_valid),
    .eng_rsp_key       (eng_rsp_key),
    .eng_rsp_flags     (eng_rsp_flags),
    .rec_req_valid     (rec_req_valid),
    .rec_req_write     (rec_req_write),
    .rec_req_host      (rec_req_host),
    .rec_req_field     (rec_req_field),
    .rec_req_wdata     (rec_req_wdata),
    .rec_rsp_valid     (rec_rsp_valid),
    .rec_rsp_err       (rec_rsp_err),
    .rec_rsp_rdata     (rec_rsp_rdata)
  );

  insert_engine u_insert_engine (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_type     (cmd_type),
    .cmd_host     (cmd_host),
    .cmd_done     (cmd_done),
    .cmd_status   (cmd_status),
    .cmd_moves    (cmd_moves),
    .table_entries(table_entries),
    .ev_move      (ev_move),
    .eng_req_valid(eng_req_valid),
    .eng_req_ready(eng_req_ready),
    .eng_req_op   (eng_req_op),
    .eng_req_host (eng_req_host),
    .eng_req_type (eng_req_type),
    .eng_rsp_valid(eng_rsp_valid),
    .eng_rsp_key  (eng_rsp_key),
    .eng_rsp_flags(eng_rsp_flags),
    .tab_req_valid(tab_req_valid),
    .tab_req_ready(tab_req_ready),
    .tab_req_write(tab_req_write),
    .tab_req_index(tab_req_index),
    .tab_req_tag  (tab_req_tag),
    .tab_req_type (tab_req_type),
    .tab_req_bank (tab_req_bank),
    .tab_req_slot (tab_req_slot),
    .tab_req_value(tab_req_value),
    .tab_rsp_valid(tab_rsp_valid),
    .hit_mask     (hit_mask),
    .hit_host     (hit_host),
    .hit_free     (hit_free),
    .hit_type     (hit_type)
  );

  reply_rewrite u_reply_rewrite (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_free         (slot_free),
    .slot_free_index   (slot_free_index),
    .slot_alloc        (slot_alloc),
    .slot_drop_valid   (slot_drop_valid),
    .slot_drop_slot    (slot_drop_slot),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot (slot_release_slot),
    .bw_valid          (bw_valid),
    .bw_addr           (bw_addr),
    .bw_high           (bw_high),
    .bw_last           (bw_last),
    .bw_data           (bw_data),
    .task_valid        (task_valid),
    .task_ready        (task_ready),
    .task_kind         (task_kind),
    .task_slot         (task_slot),
    .task_length       (task_length),
    .task_host_mac     (task_host_mac),
    .task_csum         (task_csum),
    .task_dad          (task_dad),
    .reply_valid       (reply_valid),
    .reply_ready       (reply_ready),
    .reply_data        (reply_data),
    .reply_keep        (reply_keep),
    .reply_last        (reply_last)
  );

  mgmt_regs u_mgmt_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mgmt_valid      (mgmt_valid),
    .mgmt_write      (mgmt_write),
    .mgmt_addr       (mgmt_addr),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_done       (mgmt_done),
    .mgmt_err        (mgmt_err),
    .mgmt_rdata      (mgmt_rdata),
    .clear_busy      (clear_busy),
    .table_entries   (table_entries),
    .ev_rx_frame     (ev_rx_frame),
    .ev_rx_request   (ev_rx_request),
    .ev_reply        (ev_reply),
    .ev_no_match     (ev_no_match),
    .ev_no_resource  (ev_no_resource),
    .ev_drop_other   (ev_drop_other),
    .ev_drop_error   (ev_drop_error),
    .ev_drop_busy    (ev_drop_busy),
    .ev_dhcp_update  (ev_dhcp_update),
    .ev_dhcp_no_match(ev_dhcp_no_match),
    .ev_move         (ev_move),
    .ev_alias_retry  (ev_alias_retry),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_type        (cmd_type),
    .cmd_host        (cmd_host),
    .cmd_done        (cmd_done),
    .cmd_status      (cmd_status),
    .cmd_moves       (cmd_moves),
    .rec_req_valid   (rec_req_valid),
    .rec_req_write   (rec_req_write),
    .rec_req_host    (rec_req_host),
    .rec_req_field   (rec_req_field),
    .rec_req_wdata   (rec_req_wdata),
    .rec_rsp_valid   (rec_rsp_valid),
    .rec_rsp_err     (rec_rsp_err),
    .rec_rsp_rdata   (rec_rsp_rdata),
    .ipv6_prefix     (ipv6_prefix)
  );

  // Output port registers

  logic tx_clk;
  logic mgmt_out_clk;

  // Load a new beat while the register is empty or the spine takes its beat (ready latency two)
  assign reply_ready = ~tx_tvalid | tx_ready_q;
  assign ev_reply = tx_tvalid & tx_ready_q & tx_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tvalid <= 1'b0;
      mgmt_rsp_valid <= 1'b0;
    end else begin
      if (reply_ready) begin
        tx_tvalid <= reply_valid;
      end
      mgmt_rsp_valid <= mgmt_done;
    end
  end

  hre_clock_gate u_tx_gate (
    .clk        (clk),
    .enable     ((reply_ready & reply_valid) | rst),
    .test_enable(scan_en),
    .gated_clk  (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_tdata <= reply_data;
    if (rst) begin
      tx_tkeep <= '0;
      tx_tlast <= 1'b0;
    end else begin
      tx_tkeep <= reply_keep;
      tx_tlast <= reply_last;
    end
  end

  hre_clock_gate u_mgmt_out_gate (
    .clk        (clk),
    .enable     (mgmt_done | rst),
    .test_enable(scan_en),
    .gated_clk  (mgmt_out_clk)
  );

  always_ff @(posedge mgmt_out_clk) begin
    if (rst) begin
      mgmt_rsp_err <= 1'b0;
      mgmt_rsp_rdata <= '0;
    end else begin
      mgmt_rsp_err <= mgmt_err;
      mgmt_rsp_rdata <= mgmt_rdata;
    end
  end

endmodule
