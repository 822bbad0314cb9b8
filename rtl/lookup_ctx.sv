// Lookup contexts

module lookup_ctx
  import hre_pkg::*;
#(
  parameter int LOOKUP_CONTEXTS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         req_valid,
  input  logic [KIND_W-1:0]            req_kind,
  input  logic [VLAN_W-1:0]            req_key_vlan,
  input  logic [1:0]                   req_key_type,
  input  logic [63:0]                  req_key_addr,
  input  logic [63:0]                  req_prefix,
  input  logic [MAC_W-1:0]             req_dst_mac,
  input  logic [FRAME_SLOT_W-1:0]      req_slot,
  input  logic [LENGTH_W-1:0]          req_length,
  input  logic [CSUM_W-1:0]            req_csum,
  input  logic                         req_dad,
  input  logic                         req_dhcp_ack,
  input  logic [31:0]                  req_lease_time,
  input  logic [31:0]                  req_lease_addr,
  input  logic [63:0]                  ipv6_prefix,
  output logic                         ctx_available,

  output logic                         task_valid,
  input  logic                         task_ready,
  output logic [1:0]                   task_kind,
  output logic [FRAME_SLOT_W-1:0]      task_slot,
  output logic [LENGTH_W-1:0]          task_length,
  output logic [MAC_W-1:0]             task_host_mac,
  output logic [CSUM_W-1:0]            task_csum,
  output logic                         task_dad,

  output logic                         slot_release_valid,
  output logic [FRAME_SLOT_W-1:0]      slot_release_slot,

  output logic                         ev_no_match,
  output logic                         ev_dhcp_update,
  output logic                         ev_dhcp_no_match,
  output logic                         ev_alias_retry,

  output logic                         lk_valid,
  output logic [4*INDEX_W-1:0]         lk_index,
  output logic [TAG_W-1:0]             lk_tag,
  output logic [1:0]                   lk_type,
  input  logic                         hit_valid,
  input  logic [CANDIDATES-1:0]        hit_mask,
  input  logic [CANDIDATES*HOST_W-1:0] hit_host,

  output logic                         vfy_req_valid,
  input  logic                         vfy_req_ready,
  output logic [HOST_W-1:0]            vfy_req_host,
  output logic [VLAN_W-1:0]            vfy_key_vlan,
  output logic [1:0]                   vfy_key_type,
  output logic [63:0]                  vfy_key_addr,
  output logic [MAC_W-1:0]             vfy_dst_mac,
  output logic                         vfy_prefix_ok,
  input  logic                         vfy_rsp_valid,
  input  logic                         vfy_rsp_ok,
  input  logic [MAC_W-1:0]             vfy_rsp_mac,

  output logic                         upd_req_valid,
  input  logic                         upd_req_ready,
  output logic [HOST_W-1:0]            upd_req_host,
  output logic                         upd_req_dhcp,
  output logic                         upd_req_ack,
  output logic [31:0]                  upd_req_lease_time,
  output logic [31:0]                  upd_req_lease_addr
);

  localparam int POINTER_W = (LOOKUP_CONTEXTS > 1) ? $clog2(LOOKUP_CONTEXTS) : 1;
  localparam int COUNT_W = $clog2(LOOKUP_CONTEXTS + 1);
  localparam int PAYLOAD_W = 65;
  localparam logic [POINTER_W-1:0] LAST_POINTER = POINTER_W'(LOOKUP_CONTEXTS - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(LOOKUP_CONTEXTS);

  // Request fields kept per context
  typedef struct packed {
    logic [KIND_W-1:0]    kind;
    logic [VLAN_W-1:0]    vlan;
    logic [1:0]           key_type;
    logic [63:0]          addr;
    logic [MAC_W-1:0]     dst_mac;
    logic                 prefix_ok;
    logic [PAYLOAD_W-1:0] payload;
  } context_t;

  // Payload of a request that expects a reply
  typedef struct packed {
    logic                    dad;
    logic [CSUM_W-1:0]       csum;
    logic [LENGTH_W-1:0]     length;
    logic [FRAME_SLOT_W-1:0] slot;
  } reply_payload_t;

  // Payload of a DHCP offer or ack
  typedef struct packed {
    logic        ack;
    logic [31:0] lease_addr;
    logic [31:0] lease_time;
  } lease_payload_t;

  typedef enum logic [2:0] {
    VERIFY_IDLE,
    VERIFY_SELECT,
    VERIFY_ISSUE,
    VERIFY_WAIT,
    VERIFY_UPDATE
  } verify_state_t;

  context_t context_entry [LOOKUP_CONTEXTS];
  logic [CANDIDATES-1:0] context_mask [LOOKUP_CONTEXTS];
  logic [CANDIDATES*HOST_W-1:0] context_hosts [LOOKUP_CONTEXTS];
  logic [LOOKUP_CONTEXTS-1:0] context_banked;

  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic allocate;
  logic retire;

  context_t new_entry;
  reply_payload_t new_reply_payload;
  lease_payload_t new_lease_payload;
  logic new_prefix_ok;

  logic [POINTER_W-1:0] hash_context;
  logic [1:0] hash_type;
  logic [POINTER_W-1:0] bank_context;
  logic [POINTER_W-1:0] hit_context;

  verify_state_t verify_state;
  logic [CANDIDATES-1:0] candidate_rest;
  logic [HOST_W-1:0] candidate_host;

  context_t head_entry;
  reply_payload_t head_reply;
  lease_payload_t head_lease;
  logic head_is_dhcp;
  logic head_has_result;
  logic [CANDIDATES-1:0] head_mask;
  logic [CANDIDATES*HOST_W-1:0] head_hosts;
  logic [2:0] first_index;

  // Active context
  logic [VLAN_W-1:0] active_vlan;
  logic [1:0] active_type;
  logic [63:0] active_addr;
  logic [MAC_W-1:0] active_dst_mac;
  logic active_prefix_ok;
  logic [CANDIDATES*HOST_W-1:0] active_hosts;
  logic active_gated_clk;

  logic task_free;
  logic task_load;
  logic verify_start;
  logic verify_pass;
  logic verify_fail;
  logic lookup_miss;
  logic task_gated_clk;

  // Find the lowest candidate left
  function automatic logic [2:0] first_candidate(input logic [CANDIDATES-1:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
      if (mask[candidate]) begin
        index = 3'(candidate);
      end
    end
    return index;
  endfunction

  // Advance a context pointer
  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    if (pointer == LAST_POINTER) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Allocate and retire in arrival order
  assign ctx_available = (count != FULL_COUNT);
  assign allocate = req_valid & ctx_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        tail <= next_pointer(tail);
      end
      if (retire) begin
        head <= next_pointer(head);
      end
      if (allocate & ~retire) begin
        count <= count + 1'b1;
      end else if (retire & ~allocate) begin
        count <= count - 1'b1;
      end
    end
  end

  // Check the IPv6 prefix on arrival
  assign new_prefix_ok = (req_key_type != KEY_IPV6)
                       | (req_prefix == IPV6_LINK_LOCAL_PREFIX)
                       | (req_prefix == ipv6_prefix);

  always_comb begin
    new_reply_payload.dad = req_dad;
    new_reply_payload.csum = req_csum;
    new_reply_payload.length = req_length;
    new_reply_payload.slot = req_slot;
    new_lease_payload.ack = req_dhcp_ack;
    new_lease_payload.lease_addr = req_lease_addr;
    new_lease_payload.lease_time = req_lease_time;
    new_entry.kind = req_kind;
    new_entry.vlan = req_key_vlan;
    new_entry.key_type = req_key_type;
    new_entry.addr = req_key_addr;
    new_entry.dst_mac = req_dst_mac;
    new_entry.prefix_ok = new_prefix_ok;
    if (req_kind == KIND_DHCP) begin
      new_entry.payload = new_lease_payload;
    end else begin
      new_entry.payload = {36'b0, new_reply_payload};
    end
  end

  // Store each context behind its own clock gates
  for (genvar entry = 0; entry < LOOKUP_CONTEXTS; entry++) begin : g_context
    logic request_gated_clk;
    logic result_gated_clk;
    logic request_load;
    logic result_load;

    assign request_load = allocate & (tail == POINTER_W'(entry));
    assign result_load = hit_valid & (hit_context == POINTER_W'(entry));

    hre_clock_gate u_request_clock_gate (
      .clk        (clk),
      .enable     (request_load | rst),
      .test_enable(scan_en),
      .gated_clk  (request_gated_clk)
    );

    hre_clock_gate u_result_clock_gate (
      .clk        (clk),
      .enable     (result_load | rst),
      .test_enable(scan_en),
      .gated_clk  (result_gated_clk)
    );

    context_t entry_request;
    logic [CANDIDATES-1:0] entry_mask;
    logic [CANDIDATES*HOST_W-1:0] entry_hosts;

    always_ff @(posedge request_gated_clk) begin
      entry_request <= new_entry;
    end

    always_ff @(posedge result_gated_clk) begin
      entry_mask <= hit_mask;
      entry_hosts <= hit_host;
    end

    assign context_entry[entry] = entry_request;
    assign context_mask[entry] = entry_mask;
    assign context_hosts[entry] = entry_hosts;

    always_ff @(posedge clk) begin
      if (rst) begin
        context_banked[entry] <= 1'b0;
      end else if (request_load) begin
        context_banked[entry] <= 1'b0;
      end else if (result_load) begin
        context_banked[entry] <= 1'b1;
      end
    end
  end

  // Hash the key as it arrives
  key_hash u_key_hash (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (allocate),
    .in_vlan  (req_key_vlan),
    .in_type  (req_key_type),
    .in_addr  (req_key_addr),
    .out_valid(lk_valid),
    .out_index(lk_index),
    .out_tag  (lk_tag)
  );

  // Carry the context number along the bank read
  always_ff @(posedge clk) begin
    if (allocate) begin
      hash_context <= tail;
      hash_type <= req_key_type;
    end
    bank_context <= hash_context;
    hit_context <= bank_context;
  end

  assign lk_type = hash_type;

  // Select the oldest context
  assign head_entry = context_entry[head];
  assign head_reply = head_entry.payload[$bits(reply_payload_t)-1:0];
  assign head_lease = head_entry.payload;
  assign head_is_dhcp = (head_entry.kind == KIND_DHCP);
  assign head_has_result = (count != '0) & (context_banked[head] | (hit_valid & (hit_context == head)));

  always_comb begin
    if (context_banked[head]) begin
      head_mask = context_mask[head];
      head_hosts = context_hosts[head];
    end else begin
      head_mask = hit_mask;
      head_hosts = hit_host;
    end
  end

  // Start a context only when the task register can take its result, so tasks,
  // slot releases and DHCP events all leave in arrival order
  assign task_free = ~task_valid | task_ready;
  assign verify_start = (verify_state == VERIFY_IDLE) & head_has_result & task_free;
  assign verify_pass = (verify_state == VERIFY_WAIT) & vfy_rsp_valid & vfy_rsp_ok;
  assign verify_fail = (verify_state == VERIFY_WAIT) & vfy_rsp_valid & ~vfy_rsp_ok;
  assign lookup_miss = (verify_state == VERIFY_SELECT) & (candidate_rest == '0);

  // Copy the active context's key and candidates, so the verify compare and the
  // candidate choice start from flops rather than from the context multiplexers
  hre_clock_gate u_active_clock_gate (
    .clk        (clk),
    .enable     (verify_start | rst),
    .test_enable(scan_en),
    .gated_clk  (active_gated_clk)
  );

  always_ff @(posedge active_gated_clk) begin
    active_vlan <= head_entry.vlan;
    active_type <= head_entry.key_type;
    active_addr <= head_entry.addr;
    active_dst_mac <= head_entry.dst_mac;
    active_prefix_ok <= head_entry.prefix_ok;
    active_hosts <= head_hosts;
  end

  // Run the verify loop for the oldest context
  assign vfy_req_valid = (verify_state == VERIFY_ISSUE);
  assign vfy_req_host = candidate_host;
  assign vfy_key_vlan = active_vlan;
  assign vfy_key_type = active_type;
  assign vfy_key_addr = active_addr;
  assign vfy_dst_mac = active_dst_mac;
  assign vfy_prefix_ok = active_prefix_ok;

  assign upd_req_valid = verify_pass | (verify_state == VERIFY_UPDATE);
  assign upd_req_host = candidate_host;
  assign upd_req_dhcp = head_is_dhcp;
  assign upd_req_ack = head_lease.ack;
  assign upd_req_lease_time = head_lease.lease_time;
  assign upd_req_lease_addr = head_lease.lease_addr;

  assign retire = lookup_miss | (upd_req_valid & upd_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      verify_state <= VERIFY_IDLE;
    end else begin
      case (verify_state)
        VERIFY_IDLE: begin
          if (verify_start) begin
            verify_state <= VERIFY_SELECT;
          end
        end
        VERIFY_SELECT: begin
          if (lookup_miss) begin
            verify_state <= VERIFY_IDLE;
          end else begin
            verify_state <= VERIFY_ISSUE;
          end
        end
        VERIFY_ISSUE: begin
          if (vfy_req_ready) begin
            verify_state <= VERIFY_WAIT;
          end
        end
        VERIFY_WAIT: begin
          if (verify_pass & upd_req_ready) begin
            verify_state <= VERIFY_IDLE;
          end else if (verify_pass) begin
            verify_state <= VERIFY_UPDATE;
          end else if (verify_fail) begin
            verify_state <= VERIFY_SELECT;
          end
        end
        VERIFY_UPDATE: begin
          if (upd_req_ready) begin
            verify_state <= VERIFY_IDLE;
          end
        end
        default: begin
          verify_state <= VERIFY_IDLE;
        end
      endcase
    end
  end

  // Take the lowest candidate left and clear its mask bit
  assign first_index = first_candidate(candidate_rest);

  always_ff @(posedge clk) begin
    if (verify_start) begin
      candidate_rest <= head_mask;
    end else if ((verify_state == VERIFY_SELECT) & ~lookup_miss) begin
      candidate_host <= active_hosts[HOST_W*first_index +: HOST_W];
      candidate_rest <= candidate_rest & ~(CANDIDATES'(1) << first_index);
    end
  end

  // Hand the reply task over in order
  assign task_load = verify_pass & ~head_is_dhcp;

  always_ff @(posedge clk) begin
    if (rst) begin
      task_valid <= 1'b0;
    end else if (task_load) begin
      task_valid <= 1'b1;
    end else if (task_ready) begin
      task_valid <= 1'b0;
    end
  end

  hre_clock_gate u_task_clock_gate (
    .clk        (clk),
    .enable     (task_load | rst),
    .test_enable(scan_en),
    .gated_clk  (task_gated_clk)
  );

  always_ff @(posedge task_gated_clk) begin
    task_kind <= head_entry.kind[1:0];
    task_slot <= head_reply.slot;
    task_length <= head_reply.length;
    task_host_mac <= vfy_rsp_mac;
    task_csum <= head_reply.csum;
    task_dad <= head_reply.dad;
  end

  // Report misses, leases and retries
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release_valid <= 1'b0;
      ev_no_match <= 1'b0;
      ev_dhcp_update <= 1'b0;
      ev_dhcp_no_match <= 1'b0;
      ev_alias_retry <= 1'b0;
    end else begin
      slot_release_valid <= lookup_miss & ~head_is_dhcp;
      ev_no_match <= lookup_miss & ~head_is_dhcp;
      ev_dhcp_update <= verify_pass & head_is_dhcp;
      ev_dhcp_no_match <= lookup_miss & head_is_dhcp;
      ev_alias_retry <= verify_fail & (candidate_rest != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_miss) begin
      slot_release_slot <= head_reply.slot;
    end
  end

endmodule
