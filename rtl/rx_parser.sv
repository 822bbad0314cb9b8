// Receive parser

module rx_parser
  import hre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Beat from the input port register
  input  logic                    beat_valid,
  input  logic [127:0]            beat_data,
  input  logic [15:0]             beat_keep,
  input  logic                    beat_last,
  input  logic                    beat_user,

  input  logic                    clear_busy,
  input  logic                    ctx_available,

  // Frame buffer slots and beat writes
  input  logic                    slot_free,
  input  logic [FRAME_SLOT_W-1:0] slot_free_index,
  output logic                    slot_alloc,
  output logic                    slot_drop_valid,
  output logic [FRAME_SLOT_W-1:0] slot_drop_slot,
  output logic                    bw_valid,
  output logic [5:0]              bw_addr,
  output logic                    bw_high,
  output logic                    bw_last,
  output logic [127:0]            bw_data,

  // Request to the lookup contexts
  output logic                    req_valid,
  output logic [KIND_W-1:0]       req_kind,
  output logic [VLAN_W-1:0]       req_key_vlan,
  output logic [KEY_TYPE_W-1:0]   req_key_type,
  output logic [KEY_ADDR_W-1:0]   req_key_addr,
  output logic [63:0]             req_prefix,
  output logic [MAC_W-1:0]        req_dst_mac,
  output logic [FRAME_SLOT_W-1:0] req_slot,
  output logic [LENGTH_W-1:0]     req_length,
  output logic [CSUM_W-1:0]       req_csum,
  output logic                    req_dad,
  output logic                    req_dhcp_ack,
  output logic [31:0]             req_lease_time,
  output logic [31:0]             req_lease_addr,

  // Counter events
  output logic                    ev_rx_frame,
  output logic                    ev_rx_request,
  output logic                    ev_drop_other,
  output logic                    ev_drop_error,
  output logic                    ev_drop_busy,
  output logic                    ev_no_resource
);

  // Options of interest met along a chain of options
  typedef struct packed {
    logic       found53;
    logic [1:0] class53;
    logic       found51;
    logic [3:0] position51;
  } option_found_t;

  // Option decode table entry. A value with inbeat set is a start position inside the
  // beat; otherwise it is the start position of the next option relative to the next beat.
  typedef struct packed {
    logic          stop;
    logic          inbeat;
    logic [8:0]    value;
    option_found_t found;
  } option_entry_t;

  localparam int WINDOW_BYTES = 21;
  localparam int VALUE_BYTES = 19;
  // Advertisement checksum words that do not come from the request, summed: length 32, next
  // header 58, type 136, flags (0x60, or 0x20 for DAD) and the option header 0x0201. For DAD
  // the destination ff02::1 is added too, since the request source is then zero.
  localparam logic [15:0] NA_CONST = 16'hEA5B;
  localparam logic [15:0] NA_CONST_DAD = 16'hA95F;

  // Complement of the old type word plus the new one (RFC 1624 eq. 3): 0x0800 to 0x0000 for
  // IPv4, and 0x8000 to 0x8100 for IPv6, already folded
  localparam logic [15:0] ECHO4_CONST = 16'hF7FF;
  localparam logic [15:0] ECHO6_CONST = 16'h0100;

  // Byte of a beat
  function automatic logic [7:0] beat_byte(input logic [127:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  // Bytes of a beat in network order, first byte most significant
  function automatic logic [63:0] beat_bytes(input logic [127:0] data, input int first, input int count);
    logic [63:0] result;
    result = '0;
    for (int k = 0; k < count; k++) begin
      result = {result[55:0], data[8*(first+k) +: 8]};
    end
    return result;
  endfunction

  // Merge an option entry with the entry of the option that follows it
  function automatic option_entry_t option_merge(input option_found_t own, input option_entry_t next);
    option_entry_t result;
    result = next;
    if (!next.found.found53) begin
      result.found.found53 = own.found53;
      result.found.class53 = own.class53;
    end
    if (!next.found.found51) begin
      result.found.found51 = own.found51;
      result.found.position51 = own.position51;
    end
    return result;
  endfunction

  // Fold a one's complement sum to 16 bits
  function automatic logic [15:0] fold17(input logic [16:0] value);
    return value[15:0] + {15'd0, value[16]};
  endfunction

  // Frame tracking

  logic [4:0] beat_index;
  logic       frame_busy;
  logic       frame_has_slot;
  logic [FRAME_SLOT_W-1:0] frame_slot;
  logic       first_beat;
  logic       busy_now;
  logic       has_slot_now;
  logic [FRAME_SLOT_W-1:0] slot_now;
  logic [4:0] beat_index_next;
  logic [6:0] index_is;

  assign first_beat = index_is[0];
  assign busy_now = first_beat ? clear_busy : (frame_busy | clear_busy);
  assign has_slot_now = first_beat ? (slot_free & ~clear_busy) : frame_has_slot;
  assign slot_now = first_beat ? slot_free_index : frame_slot;

  always_comb begin
    beat_index_next = beat_index;
    if (beat_valid) begin
      if (beat_last) begin
        beat_index_next = 5'd0;
      end else if (beat_index != 5'd31) begin
        beat_index_next = beat_index + 5'd1;
      end
    end
  end

  // Count beats from the frame start, saturating past the option start, and decode the
  // beats that carry fields one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 5'd0;
      index_is <= 7'b0000001;
      frame_busy <= 1'b0;
      frame_has_slot <= 1'b0;
      frame_slot <= '0;
    end else begin
      beat_index <= beat_index_next;
      index_is <= {beat_index_next == 5'd17, beat_index_next == 5'd5, beat_index_next == 5'd4, beat_index_next == 5'd3,
                   beat_index_next == 5'd2, beat_index_next == 5'd1, beat_index_next == 5'd0};
      if (beat_valid) begin
        frame_busy <= busy_now;
        frame_has_slot <= has_slot_now;
        frame_slot <= slot_now;
      end
    end
  end

  assign slot_alloc = beat_valid & first_beat & slot_free & ~clear_busy;

  // Write beats 0 to 15 into the slot
  assign bw_valid = beat_valid & has_slot_now & ~beat_index[4];
  assign bw_addr = {slot_now, beat_index[3:1]};
  assign bw_high = beat_index[0];
  assign bw_last = beat_last;
  assign bw_data = beat_data;

  // Header fields

  logic at0;
  logic at1;
  logic at2;
  logic at3;
  logic at4;
  logic at5;
  logic at17;

  assign at0 = beat_valid & index_is[0];
  assign at1 = beat_valid & index_is[1];
  assign at2 = beat_valid & index_is[2];
  assign at3 = beat_valid & index_is[3];
  assign at4 = beat_valid & index_is[4];
  assign at5 = beat_valid & index_is[5];
  assign at17 = beat_valid & index_is[6];

  logic tpid_ok;
  logic ethertype_arp;
  logic ethertype_ipv4;
  logic ethertype_ipv6;
  logic arp_header_ok;
  logic ipv4_header_ok;
  logic ipv4_unfragmented;
  logic ipv4_icmp;
  logic ipv4_udp;
  logic ipv6_version_ok;
  logic ipv6_payload_ok;
  logic ipv6_icmp;
  logic ipv6_hop_limit_ok;
  logic source_zero_high;
  logic source_zero_low;
  logic icmp_echo_request;
  logic udp_port_ok;
  logic bootp_reply;
  logic bootp_htype_ok;
  logic bootp_hlen_ok;
  logic icmp6_solicitation;
  logic icmp6_echo_request;
  logic cookie_ok;

  // Compare header fields beat by beat; beat 0 clears the later flags
  always_ff @(posedge clk) begin
    if (rst) begin
      tpid_ok <= 1'b0;
      ethertype_arp <= 1'b0;
      ethertype_ipv4 <= 1'b0;
      ethertype_ipv6 <= 1'b0;
      arp_header_ok <= 1'b0;
      ipv4_header_ok <= 1'b0;
      ipv4_unfragmented <= 1'b0;
      ipv4_icmp <= 1'b0;
      ipv4_udp <= 1'b0;
      ipv6_version_ok <= 1'b0;
      ipv6_payload_ok <= 1'b0;
      ipv6_icmp <= 1'b0;
      ipv6_hop_limit_ok <= 1'b0;
      source_zero_high <= 1'b0;
      source_zero_low <= 1'b0;
      icmp_echo_request <= 1'b0;
      udp_port_ok <= 1'b0;
      bootp_reply <= 1'b0;
      bootp_htype_ok <= 1'b0;
      bootp_hlen_ok <= 1'b0;
      icmp6_solicitation <= 1'b0;
      icmp6_echo_request <= 1'b0;
      cookie_ok <= 1'b0;
    end else begin
      if (at0) begin
        tpid_ok <= beat_bytes(beat_data, 12, 2) == 64'h8100;
        ethertype_arp <= 1'b0;
        ethertype_ipv4 <= 1'b0;
        ethertype_ipv6 <= 1'b0;
        arp_header_ok <= 1'b0;
        ipv4_header_ok <= 1'b0;
        ipv4_unfragmented <= 1'b0;
        ipv4_icmp <= 1'b0;
        ipv4_udp <= 1'b0;
        ipv6_version_ok <= 1'b0;
        ipv6_payload_ok <= 1'b0;
        ipv6_icmp <= 1'b0;
        ipv6_hop_limit_ok <= 1'b0;
        source_zero_high <= 1'b0;
        source_zero_low <= 1'b0;
        icmp_echo_request <= 1'b0;
        udp_port_ok <= 1'b0;
        bootp_reply <= 1'b0;
        bootp_htype_ok <= 1'b0;
        bootp_hlen_ok <= 1'b0;
        icmp6_solicitation <= 1'b0;
        icmp6_echo_request <= 1'b0;
        cookie_ok <= 1'b0;
      end
      if (at1) begin
        ethertype_arp <= beat_bytes(beat_data, 0, 2) == 64'h0806;
        ethertype_ipv4 <= beat_bytes(beat_data, 0, 2) == 64'h0800;
        ethertype_ipv6 <= beat_bytes(beat_data, 0, 2) == 64'h86DD;
        arp_header_ok <= beat_bytes(beat_data, 2, 8) == 64'h0001_0800_0604_0001;
        ipv4_header_ok <= beat_byte(beat_data, 2) == 8'h45;
        ipv4_unfragmented <= (beat_byte(beat_data, 8) & 8'h3F) == 8'h00 && beat_byte(beat_data, 9) == 8'h00;
        ipv4_icmp <= beat_byte(beat_data, 11) == 8'd1;
        ipv4_udp <= beat_byte(beat_data, 11) == 8'd17;
        ipv6_version_ok <= beat_data[23:20] == 4'd6;
        ipv6_payload_ok <= beat_bytes(beat_data, 6, 2) >= 64'd24;
        ipv6_icmp <= beat_byte(beat_data, 8) == 8'd58;
        ipv6_hop_limit_ok <= beat_byte(beat_data, 9) == 8'd255;
        source_zero_high <= beat_bytes(beat_data, 10, 6) == 64'd0;
      end
      if (at2) begin
        source_zero_low <= beat_bytes(beat_data, 0, 8) == 64'd0 && beat_bytes(beat_data, 8, 2) == 64'd0;
        icmp_echo_request <= beat_bytes(beat_data, 6, 2) == 64'h0800;
        udp_port_ok <= beat_bytes(beat_data, 8, 2) == 64'd68;
        bootp_reply <= beat_byte(beat_data, 14) == 8'd2;
        bootp_htype_ok <= beat_byte(beat_data, 15) == 8'd1;
      end
      if (at3) begin
        bootp_hlen_ok <= beat_byte(beat_data, 0) == 8'd6;
        icmp6_solicitation <= beat_bytes(beat_data, 10, 2) == 64'h8700;
        icmp6_echo_request <= beat_bytes(beat_data, 10, 2) == 64'h8000;
      end
      if (at17) begin
        cookie_ok <= beat_bytes(beat_data, 10, 4) == 64'h6382_5363 && beat_keep[13];
      end
    end
  end

  // Capture addresses and checksums
  logic [MAC_W-1:0]  dst_mac;
  logic [VLAN_W-1:0] vlan;
  logic [63:0]       key_addr;
  logic [63:0]       prefix;
  logic [15:0]       old_checksum;
  logic [31:0]       lease_addr;
  logic              capture_enable;
  logic              capture_clk;

  assign capture_enable = at0 | at2 | at3 | at4 | at5;

  hre_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (at0) begin
      dst_mac <= 48'(beat_bytes(beat_data, 0, 6));
      vlan <= 12'(beat_bytes(beat_data, 14, 2));
    end
    if (at2) begin
      if (ethertype_arp) begin
        key_addr <= {32'd0, 32'(beat_bytes(beat_data, 10, 4))};
      end else if (ethertype_ipv4) begin
        key_addr <= {32'd0, 32'(beat_bytes(beat_data, 2, 4))};
        old_checksum <= 16'(beat_bytes(beat_data, 8, 2));
      end
      prefix[63:16] <= 48'(beat_bytes(beat_data, 10, 6));
    end
    if (at3) begin
      if (ethertype_ipv6) begin
        key_addr <= beat_bytes(beat_data, 2, 8);
        old_checksum <= 16'(beat_bytes(beat_data, 12, 2));
      end
      prefix[15:0] <= 16'(beat_bytes(beat_data, 0, 2));
      lease_addr[31:16] <= 16'(beat_bytes(beat_data, 14, 2));
    end
    if (at4) begin
      if (ethertype_ipv6 && icmp6_solicitation) begin
        prefix <= beat_bytes(beat_data, 2, 8);
        key_addr[63:16] <= 48'(beat_bytes(beat_data, 10, 6));
      end else if (ethertype_ipv4 && ipv4_udp) begin
        key_addr <= {16'd0, 48'(beat_bytes(beat_data, 10, 6))};
      end
      lease_addr[15:0] <= 16'(beat_bytes(beat_data, 0, 2));
    end
    if (at5) begin
      if (ethertype_ipv6 && icmp6_solicitation) begin
        key_addr[15:0] <= 16'(beat_bytes(beat_data, 0, 2));
      end
    end
  end

  // Measure the frame at its last beat
  logic [4:0] keep_count;
  logic       frame_user;
  logic       frame_long;
  logic       frame_min64;
  logic       frame_min82;
  logic [LENGTH_W-1:0] frame_length;

  always_comb begin
    keep_count = 5'd0;
    for (int k = 0; k < 16; k++) begin
      keep_count = keep_count + {4'd0, beat_keep[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_user <= 1'b0;
      frame_long <= 1'b0;
      frame_min64 <= 1'b0;
      frame_min82 <= 1'b0;
      frame_length <= '0;
    end else if (beat_valid && beat_last) begin
      frame_user <= beat_user;
      frame_long <= beat_index[4];
      frame_min64 <= beat_index >= 5'd4 || (beat_index == 5'd3 && keep_count[4]);
      frame_min82 <= beat_index >= 5'd6 || (beat_index == 5'd5 && keep_count >= 5'd2);
      frame_length <= {1'b0, beat_index[3:0], 4'd0} + {4'd0, keep_count};
    end
  end

  // Advertisement checksum from masked word sums

  logic [7:0]  sum_mask;
  logic [15:0] sum_word [8];
  logic        sum_beat;
  logic        sum_a_valid;
  logic        sum_a_first;
  logic [17:0] sum_a_pair [4];
  logic        sum_b_valid;
  logic        sum_b_first;
  logic [19:0] sum_b_value;
  logic [21:0] sum_accumulator;
  logic [17:0] sum_fold_first;
  logic [15:0] sum_partial;
  logic        held_dad;
  logic        sum_a_clk;

  // Select the source words in beats 1 and 2 and the target words in beats 4 and 5
  always_comb begin
    sum_mask = 8'h00;
    if (at1) begin
      sum_mask = 8'hE0;
    end
    if (at2) begin
      sum_mask = 8'h1F;
    end
    if (at4) begin
      sum_mask = 8'hFE;
    end
    if (at5) begin
      sum_mask = 8'h01;
    end
    for (int k = 0; k < 8; k++) begin
      sum_word[k] = sum_mask[k] ? 16'(beat_bytes(beat_data, 2 * k, 2)) : 16'd0;
    end
  end

  assign sum_beat = at1 | at2 | at4 | at5;

  hre_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_beat | rst),
    .test_enable(scan_en),
    .gated_clk  (sum_a_clk)
  );

  // Double the target words, which appear twice in the sum
  always_ff @(posedge sum_a_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (at4 || at5) begin
        sum_a_pair[k] <= {1'b0, sum_word[2*k], 1'b0} + {1'b0, sum_word[2*k+1], 1'b0};
      end else begin
        sum_a_pair[k] <= {2'b0, sum_word[2*k]} + {2'b0, sum_word[2*k+1]};
      end
    end
    sum_a_first <= at1;
  end

  // Add the pairs, accumulate and fold
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_a_valid <= 1'b0;
      sum_b_valid <= 1'b0;
      sum_b_first <= 1'b0;
      sum_b_value <= '0;
      sum_accumulator <= '0;
      sum_fold_first <= '0;
      sum_partial <= '0;
    end else begin
      sum_a_valid <= sum_beat;
      sum_b_valid <= sum_a_valid;
      sum_b_first <= sum_a_first;
      sum_b_value <= {2'd0, sum_a_pair[0]} + {2'd0, sum_a_pair[1]} + {2'd0, sum_a_pair[2]} + {2'd0, sum_a_pair[3]};
      if (sum_b_valid) begin
        if (sum_b_first) begin
          sum_accumulator <= {2'd0, sum_b_value};
        end else begin
          sum_accumulator <= sum_accumulator + {2'd0, sum_b_value};
        end
      end
      if (held_dad) begin
        sum_fold_first <= {2'd0, sum_accumulator[15:0]} + {12'd0, sum_accumulator[21:16]} + {2'd0, NA_CONST_DAD};
      end else begin
        sum_fold_first <= {2'd0, sum_accumulator[15:0]} + {12'd0, sum_accumulator[21:16]} + {2'd0, NA_CONST};
      end
      sum_partial <= fold17({1'b0, sum_fold_first[15:0]} + {15'd0, sum_fold_first[17:16]});
    end
  end

  // DHCP options, decoded as the beats arrive

  logic options_on_now;
  logic window_valid;
  logic window_last;
  logic window_first;
  logic [127:0] window_data;
  logic [15:0] window_keep;
  logic window_process;
  logic window_clk;

  assign options_on_now = beat_index[4] && beat_index != 5'd16 && tpid_ok && ethertype_ipv4 && ipv4_header_ok
                          && ipv4_unfragmented && ipv4_udp && udp_port_ok && bootp_reply && bootp_htype_ok
                          && bootp_hlen_ok;
  assign window_process = window_valid & (window_last | beat_valid);

  // Hold each option beat until the next beat of its frame has arrived
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_last <= 1'b0;
      window_first <= 1'b0;
    end else if (beat_valid) begin
      window_valid <= options_on_now;
      window_last <= beat_last;
      window_first <= index_is[6];
    end else if (window_process) begin
      window_valid <= 1'b0;
    end
  end

  hre_clock_gate u_window_gate (
    .clk        (clk),
    .enable     ((beat_valid & options_on_now) | rst),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_data <= beat_data;
    window_keep <= beat_keep;
  end

  // Decode every byte position of the held beat as if an option started there
  logic [7:0]  window_byte [WINDOW_BYTES];
  logic        window_byte_valid [WINDOW_BYTES];
  option_entry_t own_entry [16];
  option_entry_t quarter_entry [16];
  logic        step_one [16];
  logic        step_two [16];
  logic        step_three [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      window_byte[j] = window_data[8*j +: 8];
      window_byte_valid[j] = window_keep[j];
    end
    for (int j = 16; j < WINDOW_BYTES; j++) begin
      window_byte[j] = beat_data[8*(j-16) +: 8];
      window_byte_valid[j] = ~window_last & beat_keep[j-16];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] kind;
      logic [7:0] length;
      logic       kind_valid;
      logic       length_valid;
      logic       pad;
      logic       stop;
      logic       short_option;
      option_entry_t entry;
      kind = window_byte[i];
      length = window_byte[i+1];
      kind_valid = window_byte_valid[i];
      length_valid = window_byte_valid[i+1];
      pad = kind == 8'd0;
      stop = ~kind_valid | (kind == 8'd255) | (~pad & ~length_valid);
      // Compare the length with the room left in the beat, which keeps the adder off the select path
      short_option = i < 14 ? length < 8'(14 - i) : 1'b0;
          if (pad) begin
        entry.inbeat = i < 15 ? ~stop : 1'b0;
        entry.value = i < 15 ? 9'(i + 1) : 9'd0;
      end else begin
        entry.inbeat = ~stop & short_option;
        if (short_option) begin
          entry.value = {5'd0, 4'(i + 2) + length[3:0]};
        end else begin
          entry.value = {1'b0, length} - 9'(14 - i);
        end
      end
      entry.stop = stop;
      entry.found.found53 = kind_valid & (kind == 8'd53) & length_valid & (length == 8'd1) & window_byte_valid[i+2];
      entry.found.class53 = {window_byte[i+2] == 8'd2 || window_byte[i+2] == 8'd5, window_byte[i+2] == 8'd5};
      entry.found.found51 = kind_valid & (kind == 8'd51) & length_valid & (length == 8'd4) & window_byte_valid[i+5];
      entry.found.position51 = 4'(i);
      own_entry[i] = entry;
      step_one[i] = kind_valid & pad;
      step_two[i] = kind_valid & ~pad & (kind != 8'd255) & length_valid & (length == 8'd0);
      step_three[i] = kind_valid & ~pad & (kind != 8'd255) & length_valid & (length == 8'd1);
    end
  end

  // Follow the options inside each quarter of the beat, last position first
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_entry[4*q+3] = own_entry[4*q+3];
      for (int a = 2; a >= 0; a--) begin
        option_entry_t own;
        own = own_entry[4*q+a];
        quarter_entry[4*q+a] = own;
        if (step_one[4*q+a]) begin
          quarter_entry[4*q+a] = option_merge(own.found, quarter_entry[4*q+a+1]);
        end
        if (a <= 1 && step_two[4*q+a]) begin
          quarter_entry[4*q+a] = option_merge(own.found, quarter_entry[4*q+a+2]);
        end
        if (a == 0 && step_three[4*q+a]) begin
          quarter_entry[4*q+a] = option_merge(own.found, quarter_entry[4*q+a+3]);
        end
      end
    end
  end

  // Stage 1: quarter tables
  logic stage1_valid;
  logic stage1_last;
  logic stage1_first;
  option_entry_t stage1_entry [16];
  logic [7:0] stage1_byte [VALUE_BYTES];
  logic stage1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage1_first <= 1'b0;
    end else begin
      stage1_valid <= window_process;
      stage1_last <= window_last;
      stage1_first <= window_first;
    end
  end

  hre_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (window_process | rst),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int i = 0; i < 16; i++) begin
      stage1_entry[i] <= quarter_entry[i];
    end
    for (int j = 0; j < VALUE_BYTES; j++) begin
      stage1_byte[j] <= window_byte[j+2];
    end
  end

  // Join quarters into halves
  option_entry_t half_entry [16];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 4; a++) begin
        option_entry_t first;
        first = stage1_entry[8*h+a];
        half_entry[8*h+a] = first;
        if (first.inbeat && first.value[3:2] == 2'(2*h+1)) begin
          half_entry[8*h+a] = option_merge(first.found, stage1_entry[8*h+4+32'(first.value[1:0])]);
        end
        half_entry[8*h+4+a] = stage1_entry[8*h+4+a];
      end
    end
  end

  // Stage 2: half tables
  logic stage2_valid;
  logic stage2_last;
  logic stage2_first;
  option_entry_t stage2_entry [16];
  logic [7:0] stage2_byte [VALUE_BYTES];
  logic stage2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
      stage2_first <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
      stage2_first <= stage1_first;
    end
  end

  hre_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int i = 0; i < 16; i++) begin
      stage2_entry[i] <= half_entry[i];
    end
    for (int j = 0; j < VALUE_BYTES; j++) begin
      stage2_byte[j] <= stage1_byte[j];
    end
  end

  // Carry the next option start from beat to beat; this is the only loop
  logic          chain_active;
  logic          chain_stop;
  logic [8:0]    chain_start;
  option_entry_t low_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  option_entry_t chain_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          chain_in_beat;

  always_comb begin
    low_entry = stage2_entry[{1'b0, chain_start[2:0]}];
    if (low_entry.inbeat) begin
      low_entry = option_merge(low_entry.found, stage2_entry[{1'b1, low_entry.value[2:0]}]);
    end
    if (stage2_first) begin
      chain_entry = stage2_entry[14];
    end else if (chain_start[3]) begin
      chain_entry = stage2_entry[{1'b1, chain_start[2:0]}];
    end else begin
      chain_entry = low_entry;
    end
    chain_in_beat = stage2_first | (chain_active & ~chain_stop & (chain_start[8:4] == 5'd0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_active <= 1'b0;
      chain_stop <= 1'b0;
      chain_start <= '0;
    end else if (stage2_valid) begin
      chain_active <= ~stage2_last & (stage2_first | chain_active);
      if (chain_in_beat) begin
        chain_stop <= chain_entry.stop;
        chain_start <= chain_entry.value;
      end else if (chain_start[8:4] != 5'd0) begin
        chain_start <= chain_start - 9'd16;
      end
    end
  end

  // Keep the last complete message type and lease time of the frame
  logic        found53;
  logic        found51;
  logic        message_valid;
  logic [1:0]  message_class;
  logic        lease_valid;
  logic [31:0] lease_time;
  logic [31:0] lease_value;

  assign found53 = stage2_valid & chain_in_beat & chain_entry.found.found53;
  assign found51 = stage2_valid & chain_in_beat & chain_entry.found.found51;

  // Pick the lease bytes one cycle after the chain, from a copy of the beat bytes
  logic       lease_found;
  logic [3:0] lease_position;
  logic [7:0] lease_byte [VALUE_BYTES];
  logic       lease_byte_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lease_found <= 1'b0;
      lease_position <= '0;
    end else begin
      lease_found <= found51;
      lease_position <= chain_entry.found.position51;
    end
  end

  hre_clock_gate u_lease_byte_gate (
    .clk        (clk),
    .enable     (found51 | rst),
    .test_enable(scan_en),
    .gated_clk  (lease_byte_clk)
  );

  always_ff @(posedge lease_byte_clk) begin
    for (int j = 0; j < VALUE_BYTES; j++) begin
      lease_byte[j] <= stage2_byte[j];
    end
  end

  always_comb begin
    lease_value = '0;
    for (int p = 0; p < 16; p++) begin
      if (lease_position == 4'(p)) begin
        lease_value = {lease_byte[p], lease_byte[p+1], lease_byte[p+2], lease_byte[p+3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
      message_class <= '0;
      lease_valid <= 1'b0;
    end else if (stage2_valid) begin
      if (found53) begin
        message_valid <= 1'b1;
        message_class <= chain_entry.found.class53;
      end else if (stage2_first) begin
        message_valid <= 1'b0;
      end
      if (found51) begin
        lease_valid <= 1'b1;
      end else if (stage2_first) begin
        lease_valid <= 1'b0;
      end
    end
  end

  logic lease_clk;

  hre_clock_gate u_lease_gate (
    .clk        (clk),
    .enable     (lease_found | rst),
    .test_enable(scan_en),
    .gated_clk  (lease_clk)
  );

  always_ff @(posedge lease_clk) begin
    lease_time <= lease_value;
  end

  // Frame end decision

  logic [4:1] frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end <= '0;
    end else begin
      frame_end <= {frame_end[3:1], beat_valid & beat_last};
    end
  end

  logic is_arp;
  logic is_echo4;
  logic is_ns;
  logic is_echo6;
  logic is_dhcp_header;
  logic [16:0] echo_sum;
  logic [15:0] echo_checksum;

  assign is_arp = tpid_ok & ethertype_arp & arp_header_ok & frame_min64;
  assign is_echo4 = tpid_ok & ethertype_ipv4 & ipv4_header_ok & ipv4_unfragmented & ipv4_icmp & icmp_echo_request
                    & frame_min64;
  assign is_ns = tpid_ok & ethertype_ipv6 & ipv6_version_ok & ipv6_icmp & ipv6_hop_limit_ok & icmp6_solicitation
                 & ipv6_payload_ok & frame_min82;
  assign is_echo6 = tpid_ok & ethertype_ipv6 & ipv6_version_ok & ipv6_icmp & icmp6_echo_request & frame_min64;
  assign is_dhcp_header = tpid_ok & ethertype_ipv4 & ipv4_header_ok & ipv4_unfragmented & ipv4_udp & udp_port_ok
                          & bootp_reply & bootp_htype_ok & bootp_hlen_ok & cookie_ok;

  // Update the echo checksum for the type change (RFC 1624 eq. 3)
  assign echo_sum = {1'b0, ~old_checksum} + {1'b0, ethertype_ipv4 ? ECHO4_CONST : ECHO6_CONST};
  assign echo_checksum = ~fold17(echo_sum);

  logic held_request;
  logic held_dhcp;
  logic held_ns;
  logic held_error;
  logic held_busy;
  logic held_has_slot;
  logic [FRAME_SLOT_W-1:0] held_slot;
  logic [KIND_W-1:0] held_kind;
  logic [KEY_TYPE_W-1:0] held_key_type;
  logic [VLAN_W-1:0] held_vlan;
  logic [63:0] held_key_addr;
  logic [63:0] held_prefix;
  logic [MAC_W-1:0] held_dst_mac;
  logic [LENGTH_W-1:0] held_length;
  logic [15:0] held_echo_checksum;
  logic [31:0] held_lease_addr;
  logic held_clk;

  hre_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (frame_end[1] | rst),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_request <= is_arp | is_echo4 | is_ns | is_echo6;
    held_dhcp <= is_dhcp_header;
    held_ns <= is_ns;
    held_error <= frame_user | ((is_arp | is_echo4 | is_ns | is_echo6) & frame_long);
    held_busy <= frame_busy;
    held_has_slot <= frame_has_slot;
    held_slot <= frame_slot;
    if (is_arp) begin
      held_kind <= KIND_ARP;
      held_key_type <= KEY_IPV4;
    end else if (is_echo4) begin
      held_kind <= KIND_ECHO4;
      held_key_type <= KEY_IPV4;
    end else if (is_ns) begin
      held_kind <= KIND_NS;
      held_key_type <= KEY_IPV6;
    end else if (is_echo6) begin
      held_kind <= KIND_ECHO6;
      held_key_type <= KEY_IPV6;
    end else begin
      held_kind <= KIND_DHCP;
      held_key_type <= KEY_MAC;
    end
    held_vlan <= vlan;
    held_key_addr <= key_addr;
    held_prefix <= prefix;
    held_dst_mac <= dst_mac;
    held_length <= frame_length;
    held_echo_checksum <= echo_checksum;
    held_dad <= is_ns & source_zero_high & source_zero_low;
    held_lease_addr <= lease_addr;
  end

  // Decide in the fourth cycle after the last beat, once the option and checksum results are in
  logic decide;
  logic dhcp_ok;
  logic take_request;
  logic take_dhcp;

  assign decide = frame_end[4];
  assign dhcp_ok = held_dhcp & message_valid & message_class[1] & lease_valid;
  assign take_request = ~held_busy & ~held_error & held_request & held_has_slot & ctx_available;
  assign take_dhcp = ~held_busy & ~held_error & ~held_request & dhcp_ok & ctx_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      slot_drop_valid <= 1'b0;
      slot_drop_slot <= '0;
      ev_rx_frame <= 1'b0;
      ev_rx_request <= 1'b0;
      ev_drop_other <= 1'b0;
      ev_drop_error <= 1'b0;
      ev_drop_busy <= 1'b0;
      ev_no_resource <= 1'b0;
    end else begin
      req_valid <= decide & (take_request | take_dhcp);
      slot_drop_valid <= decide & held_has_slot & ~take_request;
      slot_drop_slot <= held_slot;
      ev_rx_frame <= decide & ~held_busy;
      ev_rx_request <= decide & ~held_busy & ~held_error & held_request;
      ev_drop_other <= decide & ~held_busy & ~held_error & ~held_request & ~dhcp_ok;
      ev_drop_error <= decide & ~held_busy & held_error;
      ev_drop_busy <= decide & held_busy;
      ev_no_resource <= decide & ~held_busy & ~held_error
                        & ((held_request & (~held_has_slot | ~ctx_available)) | (~held_request & dhcp_ok & ~ctx_available));
    end
  end

  // Drive the request fields from the copy, which holds until the pulse has passed
  assign req_kind = held_kind;
  assign req_key_vlan = held_vlan;
  assign req_key_type = held_key_type;
  assign req_key_addr = held_key_addr;
  assign req_prefix = held_prefix;
  assign req_dst_mac = held_dst_mac;
  assign req_slot = held_slot;
  assign req_length = held_length;
  assign req_csum = held_ns ? sum_partial : held_echo_checksum;
  assign req_dad = held_dad;
  assign req_dhcp_ack = message_class[0];
  assign req_lease_time = lease_time;
  assign req_lease_addr = held_lease_addr;

endmodule
