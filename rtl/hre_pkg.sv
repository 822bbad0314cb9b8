// Responder package

package hre_pkg;

  // Key and table widths
  localparam int VLAN_W = 12;
  localparam int KEY_TYPE_W = 2;
  localparam int KEY_ADDR_W = 64;
  localparam int KEY_W = VLAN_W + KEY_TYPE_W + KEY_ADDR_W;
  localparam int INDEX_W = 8;
  localparam int TAG_W = 20;
  localparam int HOST_W = 9;
  localparam int BANKS = 4;
  localparam int CANDIDATES = 8;
  localparam int SLOT_W = 32;
  localparam int BANK_WORD_W = 64;
  localparam int RECORD_W = 256;
  localparam int RECORD_HALF_W = 128;
  localparam int HASH_MASKS = 52;

  // Frame and request widths
  localparam int FRAME_SLOT_W = 3;
  localparam int LENGTH_W = 9;
  localparam int CSUM_W = 16;
  localparam int MAC_W = 48;
  localparam int KIND_W = 3;

  // Scan widths
  localparam int SLICE_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = 40;
  localparam int SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Request kinds
  localparam logic [2:0] KIND_ARP = 3'd0;
  localparam logic [2:0] KIND_NS = 3'd1;
  localparam logic [2:0] KIND_ECHO4 = 3'd2;
  localparam logic [2:0] KIND_ECHO6 = 3'd3;
  localparam logic [2:0] KIND_DHCP = 3'd4;

  // Key types
  localparam logic [1:0] KEY_IPV4 = 2'd0;
  localparam logic [1:0] KEY_IPV6 = 2'd1;
  localparam logic [1:0] KEY_MAC = 2'd2;

  localparam logic [63:0] IPV6_LINK_LOCAL_PREFIX = 64'hfe80_0000_0000_0000;

  // Table commands and their status codes
  localparam logic [1:0] CMD_OP_INSERT = 2'd1;
  localparam logic [1:0] CMD_OP_DELETE = 2'd2;
  localparam logic [3:0] CMD_STATUS_OK = 4'd0;
  localparam logic [3:0] CMD_STATUS_TABLE_FULL = 4'd1;
  localparam logic [3:0] CMD_STATUS_DUPLICATE = 4'd2;
  localparam logic [3:0] CMD_STATUS_NOT_PRESENT = 4'd3;
  localparam logic [3:0] CMD_STATUS_BAD_COMMAND = 4'd4;
  localparam int MAX_MOVES = 8;

  // Record fields of the management window
  localparam logic [3:0] REC_FIELD_MAC_LO = 4'd0;
  localparam logic [3:0] REC_FIELD_MAC_HI = 4'd1;
  localparam logic [3:0] REC_FIELD_IPV4 = 4'd2;
  localparam logic [3:0] REC_FIELD_IPV6_LO = 4'd3;
  localparam logic [3:0] REC_FIELD_IPV6_HI = 4'd4;
  localparam logic [3:0] REC_FIELD_VLAN = 4'd5;
  localparam logic [3:0] REC_FIELD_FLAGS = 4'd6;
  localparam logic [3:0] REC_FIELD_LEASE_TIME = 4'd7;
  localparam logic [3:0] REC_FIELD_LEASE_ADDR = 4'd8;
  localparam logic [3:0] REC_FIELD_LEASE_STATE = 4'd9;
  localparam logic [3:0] REC_FIELD_REPLY_COUNT = 4'd10;

  // Lease states
  localparam logic [1:0] LEASE_NONE = 2'd0;
  localparam logic [1:0] LEASE_OFFERED = 2'd1;
  localparam logic [1:0] LEASE_BOUND = 2'd2;

  // Slice registers (word addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_IPV6_PREFIX_LO = 12'h002;
  localparam logic [11:0] REG_IPV6_PREFIX_HI = 12'h003;
  localparam logic [11:0] REG_TABLE_CMD = 12'h008;
  localparam logic [11:0] REG_TABLE_STATUS = 12'h009;
  localparam logic [11:0] REG_TABLE_ENTRIES = 12'h00A;
  localparam logic [11:0] REG_RX_FRAMES = 12'h010;
  localparam logic [11:0] REG_RX_REQUESTS = 12'h011;
  localparam logic [11:0] REG_REPLIES = 12'h012;
  localparam logic [11:0] REG_DROP_NO_MATCH = 12'h013;
  localparam logic [11:0] REG_DROP_NO_RESOURCE = 12'h014;
  localparam logic [11:0] REG_DROP_OTHER = 12'h015;
  localparam logic [11:0] REG_DROP_ERROR = 12'h016;
  localparam logic [11:0] REG_DROP_BUSY = 12'h017;
  localparam logic [11:0] REG_DHCP_UPDATES = 12'h018;
  localparam logic [11:0] REG_DHCP_NO_MATCH = 12'h019;
  localparam logic [11:0] REG_TABLE_MOVES = 12'h01A;
  localparam logic [11:0] REG_ALIAS_RETRIES = 12'h01B;
  localparam logic [11:0] REG_REC_INDEX = 12'h020;
  localparam logic [11:0] REG_REC_MAC_LO = 12'h021;
  localparam logic [11:0] REG_REC_MAC_HI = 12'h022;
  localparam logic [11:0] REG_REC_IPV4 = 12'h023;
  localparam logic [11:0] REG_REC_IPV6_LO = 12'h024;
  localparam logic [11:0] REG_REC_IPV6_HI = 12'h025;
  localparam logic [11:0] REG_REC_VLAN = 12'h026;
  localparam logic [11:0] REG_REC_FLAGS = 12'h027;
  localparam logic [11:0] REG_REC_LEASE_TIME = 12'h028;
  localparam logic [11:0] REG_REC_LEASE_ADDR = 12'h029;
  localparam logic [11:0] REG_REC_LEASE_STATE = 12'h02A;
  localparam logic [11:0] REG_REC_REPLY_COUNT = 12'h02B;
  localparam logic [31:0] SLICE_ID_VALUE = 32'h4852_0001;

  // Top registers (word addresses, target 0)
  localparam logic [11:0] TOP_REG_ID = 12'h000;
  localparam logic [11:0] TOP_REG_STATUS = 12'h001;
  localparam logic [11:0] TOP_REG_SCRATCH = 12'h002;
  localparam logic [11:0] TOP_REG_WRITE_COUNT = 12'h003;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4852_4531;

  // Lookup key, network byte order in the address
  typedef struct packed {
    logic [VLAN_W-1:0]     vlan;
    logic [KEY_TYPE_W-1:0] key_type;
    logic [KEY_ADDR_W-1:0] addr;
  } key_t;

  // Cuckoo slot, two per bank word (slot 0 in the low half)
  typedef struct packed {
    logic                  valid;
    logic [KEY_TYPE_W-1:0] key_type;
    logic [TAG_W-1:0]      tag;
    logic [HOST_W-1:0]     host;
  } slot_t;

  // Host record, low half in the even macro of a pair
  typedef struct packed {
    logic [15:0] reply_count;
    logic [13:0] reserved_high;
    logic [1:0]  lease_state;
    logic [31:0] lease_addr;
    logic [31:0] lease_time;
    logic        reserved_flag;
    logic        present_mac;
    logic        present_ipv6;
    logic        present_ipv4;
    logic [11:0] vlan;
    logic [63:0] ipv6_iid;
    logic [31:0] ipv4;
    logic [47:0] mac;
  } record_t;

  // Step the xorshift64 generator once
  function automatic logic [63:0] xorshift64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // Draw the H3 masks: 14 low bits of one draw above the whole next draw.
  // Mask j is H3_MASKS[KEY_W*j +: KEY_W]; the vector is flat because Icarus has no packed array parameters.
  function automatic logic [HASH_MASKS*KEY_W-1:0] h3_masks();
    logic [HASH_MASKS*KEY_W-1:0] masks;
    logic [63:0] state;
    logic [13:0] first_low;
    state = 64'h9E37_79B9_7F4A_7C15;
    for (int j = 0; j < HASH_MASKS; j++) begin
      state = xorshift64(state);
      first_low = state[13:0];
      state = xorshift64(state);
      masks[KEY_W*j +: KEY_W] = {first_low, state};
    end
    return masks;
  endfunction

  localparam logic [HASH_MASKS*KEY_W-1:0] H3_MASKS = h3_masks();

endpackage
