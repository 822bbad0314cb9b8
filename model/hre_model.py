# Responder reference model

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1

# Frame offsets with one 802.1Q tag
TPID_VLAN = 0x8100
ETHERTYPE_ARP = 0x0806
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
DHCP_OPTIONS_START = 286
MAX_REQUEST_BYTES = 256
NA_LENGTH = 90
ECHO_REPLY_TTL = 64
ECHO_REPLY_HOP_LIMIT = 64

KIND_ARP = 0
KIND_NS = 1
KIND_ECHO4 = 2
KIND_ECHO6 = 3
KIND_DHCP = 4
KIND_NAMES = {KIND_ARP: "arp", KIND_NS: "ns", KIND_ECHO4: "echo4", KIND_ECHO6: "echo6", KIND_DHCP: "dhcp"}

KEY_IPV4 = 0
KEY_IPV6 = 1
KEY_MAC = 2

LINK_LOCAL_PREFIX = 0xFE80_0000_0000_0000
ALL_NODES_MAC = bytes.fromhex("333300000001")
ALL_NODES_ADDR = bytes.fromhex("ff020000000000000000000000000001")

# Slice registers
SLICE_ID_VALUE = 0x4852_0001
REG_ID = 0x000
REG_STATUS = 0x001
REG_IPV6_PREFIX_LO = 0x002
REG_IPV6_PREFIX_HI = 0x003
REG_TABLE_CMD = 0x008
REG_TABLE_STATUS = 0x009
REG_TABLE_ENTRIES = 0x00A
REG_RX_FRAMES = 0x010
REG_RX_REQUESTS = 0x011
REG_REPLIES = 0x012
REG_DROP_NO_MATCH = 0x013
REG_DROP_NO_RESOURCE = 0x014
REG_DROP_OTHER = 0x015
REG_DROP_ERROR = 0x016
REG_DROP_BUSY = 0x017
REG_DHCP_UPDATES = 0x018
REG_DHCP_NO_MATCH = 0x019
REG_TABLE_MOVES = 0x01A
REG_ALIAS_RETRIES = 0x01B
REG_REC_INDEX = 0x020
REG_REC_MAC_LO = 0x021
REG_REC_MAC_HI = 0x022
REG_REC_IPV4 = 0x023
REG_REC_IPV6_LO = 0x024
REG_REC_IPV6_HI = 0x025
REG_REC_VLAN = 0x026
REG_REC_FLAGS = 0x027
REG_REC_LEASE_TIME = 0x028
REG_REC_LEASE_ADDR = 0x029
REG_REC_LEASE_STATE = 0x02A
REG_REC_REPLY_COUNT = 0x02B

COUNTER_REGS = {
    REG_RX_FRAMES: "rx_frames",
    REG_RX_REQUESTS: "rx_requests",
    REG_REPLIES: "replies",
    REG_DROP_NO_MATCH: "drop_no_match",
    REG_DROP_NO_RESOURCE: "drop_no_resource",
    REG_DROP_OTHER: "drop_other",
    REG_DROP_ERROR: "drop_error",
    REG_DROP_BUSY: "drop_busy",
    REG_DHCP_UPDATES: "dhcp_updates",
    REG_DHCP_NO_MATCH: "dhcp_no_match",
    REG_TABLE_MOVES: "table_moves",
    REG_ALIAS_RETRIES: "alias_retries",
}

CMD_INSERT = 1
CMD_DELETE = 2
STATUS_OK = 0
STATUS_TABLE_FULL = 1
STATUS_DUPLICATE = 2
STATUS_NOT_PRESENT = 3
STATUS_BAD_COMMAND = 4

# Top registers
TOP_ID_VALUE = 0x4852_4531
REG_TOP_ID = 0x0000
REG_TOP_STATUS = 0x0001
REG_SCRATCH = 0x0002
REG_WRITE_COUNT = 0x0003
SLICE_TARGET_BASE = 4


def slice_address(port, register):
    return ((SLICE_TARGET_BASE + port) << 12) | register


def table_command(op, key_type, host):
    return (op & 3) | (key_type & 3) << 2 | (host & 0x1FF) << 4


# H3 hash constants
def xorshift64(value):
    value ^= (value << 13) & MASK64
    value ^= value >> 7
    value ^= (value << 17) & MASK64
    return value & MASK64


def _make_masks():
    state = 0x9E3779B97F4A7C15
    masks = []
    for _ in range(52):
        state = xorshift64(state)
        high = state & 0x3FFF
        state = xorshift64(state)
        masks.append(high << 64 | state)
    return masks


HASH_MASKS = _make_masks()
TAG_BITS = 20
INDEX_BITS = 8


def make_key(vlan, key_type, address):
    return (vlan & 0xFFF) << 66 | (key_type & 3) << 64 | (address & MASK64)


def split_key(key):
    return key >> 66 & 0xFFF, key >> 64 & 3, key & MASK64


def parity(value):
    return bin(value).count("1") & 1


def bank_index(key, bank):
    index = 0
    for bit in range(INDEX_BITS):
        index |= parity(key & HASH_MASKS[8 * bank + bit]) << bit
    return index


def key_tag(key):
    tag = 0
    for bit in range(TAG_BITS):
        tag |= parity(key & HASH_MASKS[32 + bit]) << bit
    return tag


def hash_key(key):
    return [bank_index(key, bank) for bank in range(4)], key_tag(key)


# GF(2) solving for chosen hash outputs
def solve_gf2(rows, rhs, variables):
    """Solve rows * x = rhs over GF(2); rows are bit masks over the variables.

    Returns (particular solution, null space basis) or None when inconsistent.
    """
    reduced = []
    for row, value in zip(rows, rhs):
        for pivot_bit, pivot_row, pivot_value in reduced:
            if row >> pivot_bit & 1:
                row ^= pivot_row
                value ^= pivot_value
        if row == 0:
            if value:
                return None
            continue
        pivot_bit = row.bit_length() - 1
        updated = []
        for other_bit, other_row, other_value in reduced:
            if other_row >> pivot_bit & 1:
                other_row ^= row
                other_value ^= value
            updated.append((other_bit, other_row, other_value))
        updated.append((pivot_bit, row, value))
        reduced = updated
    pivots = {bit for bit, _, _ in reduced}
    particular = 0
    for bit, row, value in reduced:
        if value:
            particular |= 1 << bit
    basis = []
    for free in range(variables):
        if free in pivots:
            continue
        vector = 1 << free
        for bit, row, _ in reduced:
            if row >> free & 1:
                vector |= 1 << bit
        basis.append(vector)
    return particular, basis


def _constraint_masks(banks, with_tag):
    masks = []
    for bank in banks:
        masks.extend(range(8 * bank, 8 * bank + 8))
    if with_tag:
        masks.extend(range(32, 32 + TAG_BITS))
    return masks


def _expand(vector, free_bits):
    value = 0
    for position, bit in enumerate(free_bits):
        if vector >> position & 1:
            value |= 1 << bit
    return value


def solve_key(vlan, key_type, base_address, free_bits, indices=None, tag=None, rng=None):
    """Return a key whose address differs from base_address only in free_bits and
    whose bank indices (dict bank -> index) and tag take the given values."""
    indices = indices or {}
    base_address &= ~_expand((1 << len(free_bits)) - 1, free_bits) & MASK64
    base_key = make_key(vlan, key_type, base_address)
    rows = []
    rhs = []
    targets = []
    for bank, index in indices.items():
        for bit in range(INDEX_BITS):
            targets.append((HASH_MASKS[8 * bank + bit], index >> bit & 1))
    if tag is not None:
        for bit in range(TAG_BITS):
            targets.append((HASH_MASKS[32 + bit], tag >> bit & 1))
    for mask, wanted in targets:
        row = 0
        for position, bit in enumerate(free_bits):
            if mask >> bit & 1:
                row |= 1 << position
        rows.append(row)
        rhs.append(wanted ^ parity(mask & base_key))
    solution = solve_gf2(rows, rhs, len(free_bits))
    if solution is None:
        raise ValueError("no key meets the hash constraints")
    vector, basis = solution
    if rng is not None:
        for direction in basis:
            if rng.getrandbits(1):
                vector ^= direction
    return base_key ^ _expand(vector, free_bits)


def solve_alias(key, free_bits, banks=(0,), count=1, rng=None):
    """Return keys that differ from key only in free address bits and share its
    index in the given banks and its tag."""
    rows = []
    for mask_number in _constraint_masks(banks, True):
        mask = HASH_MASKS[mask_number]
        row = 0
        for position, bit in enumerate(free_bits):
            if mask >> bit & 1:
                row |= 1 << position
        rows.append(row)
    _, basis = solve_gf2(rows, [0] * len(rows), len(free_bits))
    if not basis:
        raise ValueError("no alias exists within the free bits")
    found = []
    attempt = 0
    while len(found) < count:
        attempt += 1
        vector = 0
        if rng is None:
            vector = basis[(attempt - 1) % len(basis)]
            if attempt > len(basis):
                vector ^= basis[attempt % len(basis)]
        else:
            while vector == 0:
                for direction in basis:
                    if rng.getrandbits(1):
                        vector ^= direction
        alias = key ^ _expand(vector, free_bits)
        if alias != key and alias not in found:
            found.append(alias)
        if attempt > 1000:
            raise ValueError("alias space too small")
    return found


# Cuckoo table
def slot_word(key_type, tag, host):
    return 1 << 31 | (key_type & 3) << 29 | (tag & 0xFFFFF) << 9 | (host & 0x1FF)


def slot_fields(word):
    return word >> 31 & 1, word >> 29 & 3, word >> 9 & 0xFFFFF, word & 0x1FF


MAX_MOVES = 8


class CuckooTable:
    """Four banks of 256 words, two slots per word.

    A free slot is taken in candidate order (bank 0 slot 0 first). When every
    slot of the key's buckets is taken, the shortest displacement path is used,
    ties broken in candidate order. The test cases depend on neither choice.
    """

    def __init__(self):
        self.banks = [[[0, 0] for _ in range(256)] for _ in range(4)]
        self.entries = 0

    def hits(self, key):
        indices, tag = hash_key(key)
        key_type = key >> 64 & 3
        found = []
        for bank in range(4):
            word = self.banks[bank][indices[bank]]
            for slot in range(2):
                valid, slot_type, slot_tag, host = slot_fields(word[slot])
                if valid and slot_type == key_type and slot_tag == tag:
                    found.append(host)
        return found

    def locate(self, key, host):
        indices, tag = hash_key(key)
        wanted = slot_word(key >> 64 & 3, tag, host)
        places = []
        for bank in range(4):
            for slot in range(2):
                if self.banks[bank][indices[bank]][slot] == wanted:
                    places.append((bank, indices[bank], slot))
        return places

    def occupancy(self, bank, index):
        return sum(self.banks[bank][index][slot] >> 31 for slot in range(2))

    def _free_slot(self, key, skip_bank=None):
        indices, _ = hash_key(key)
        for bank in range(4):
            if bank == skip_bank:
                continue
            for slot in range(2):
                if not self.banks[bank][indices[bank]][slot] >> 31:
                    return bank, indices[bank], slot
        return None

    def _find_path(self, key, key_of):
        """Breadth-first search over slots; returns the positions from the key's
        bucket to a free slot, or None when no path of MAX_MOVES or fewer exists."""
        indices, _ = hash_key(key)
        parent = {}
        frontier = []
        for bank in range(4):
            for slot in range(2):
                position = (bank, indices[bank], slot)
                parent[position] = None
                frontier.append(position)
        for _ in range(MAX_MOVES):
            next_frontier = []
            for position in frontier:
                bank, index, slot = position
                _, victim_type, _, victim_host = slot_fields(self.banks[bank][index][slot])
                victim_key = key_of(victim_host, victim_type)
                free = self._free_slot(victim_key, skip_bank=bank)
                if free is not None:
                    path = [free, position]
                    while parent[path[-1]] is not None:
                        path.append(parent[path[-1]])
                    return path[::-1]
                victim_indices, _ = hash_key(victim_key)
                for other_bank in range(4):
                    if other_bank == bank:
                        continue
                    for other_slot in range(2):
                        step = (other_bank, victim_indices[other_bank], other_slot)
                        if step not in parent:
                            parent[step] = position
                            next_frontier.append(step)
            frontier = next_frontier
        return None

    def insert(self, key, host, key_of, observer=None):
        """Insert key for host; key_of(host, type) gives the key behind an entry.

        Returns (status, moves). observer(table) is called after every bank write.
        """
        indices, tag = hash_key(key)
        word = slot_word(key >> 64 & 3, tag, host)
        free = self._free_slot(key)
        if free is not None:
            bank, index, slot = free
            self.banks[bank][index][slot] = word
            self.entries += 1
            if observer:
                observer(self)
            return STATUS_OK, 0
        path = self._find_path(key, key_of)
        if path is None:
            return STATUS_TABLE_FULL, 0

        # Move from the free end backwards so every entry stays findable
        for step in range(len(path) - 1, 0, -1):
            source_bank, source_index, source_slot = path[step - 1]
            target_bank, target_index, target_slot = path[step]
            self.banks[target_bank][target_index][target_slot] = self.banks[source_bank][source_index][source_slot]
            if observer:
                observer(self)
        bank, index, slot = path[0]
        self.banks[bank][index][slot] = word
        self.entries += 1
        if observer:
            observer(self)
        return STATUS_OK, len(path) - 1

    def delete(self, key, host):
        places = self.locate(key, host)
        if not places:
            return False
        bank, index, slot = places[0]
        self.banks[bank][index][slot] = 0
        self.entries -= 1
        return True


# Host records
@dataclass
class HostRecord:
    mac: int = 0
    ipv4: int = 0
    ipv6: int = 0
    vlan: int = 0
    present: list = field(default_factory=lambda: [False, False, False])
    lease_time: int = 0
    lease_addr: int = 0
    lease_state: int = 0
    reply_count: int = 0

    def address(self, key_type):
        return {KEY_IPV4: self.ipv4, KEY_IPV6: self.ipv6, KEY_MAC: self.mac}[key_type]

    def key(self, key_type):
        return make_key(self.vlan, key_type, self.address(key_type))

    def flags(self):
        return sum(int(flag) << bit for bit, flag in enumerate(self.present))

    def to_bits(self):
        value = self.mac & (1 << 48) - 1
        value |= (self.ipv4 & 0xFFFFFFFF) << 48
        value |= (self.ipv6 & MASK64) << 80
        value |= (self.vlan & 0xFFF) << 144
        value |= self.flags() << 156
        value |= (self.lease_time & 0xFFFFFFFF) << 160
        value |= (self.lease_addr & 0xFFFFFFFF) << 192
        value |= (self.lease_state & 3) << 224
        value |= (self.reply_count & 0xFFFF) << 240
        return value


RECORD_FIELDS = {
    REG_REC_MAC_LO: "mac_lo",
    REG_REC_MAC_HI: "mac_hi",
    REG_REC_IPV4: "ipv4",
    REG_REC_IPV6_LO: "ipv6_lo",
    REG_REC_IPV6_HI: "ipv6_hi",
    REG_REC_VLAN: "vlan",
    REG_REC_FLAGS: "flags",
    REG_REC_LEASE_TIME: "lease_time",
    REG_REC_LEASE_ADDR: "lease_addr",
    REG_REC_LEASE_STATE: "lease_state",
    REG_REC_REPLY_COUNT: "reply_count",
}


def read_record_field(record, name):
    return {
        "mac_lo": record.mac & 0xFFFFFFFF,
        "mac_hi": record.mac >> 32 & 0xFFFF,
        "ipv4": record.ipv4,
        "ipv6_lo": record.ipv6 & 0xFFFFFFFF,
        "ipv6_hi": record.ipv6 >> 32 & 0xFFFFFFFF,
        "vlan": record.vlan,
        "flags": record.flags(),
        "lease_time": record.lease_time,
        "lease_addr": record.lease_addr,
        "lease_state": record.lease_state,
        "reply_count": record.reply_count,
    }[name]


def record_write_refused(record, name):
    """A field that backs a present key cannot be written (DR-11)."""
    ipv4, ipv6, mac = record.present
    if name == "vlan":
        return ipv4 or ipv6 or mac
    if name in ("mac_lo", "mac_hi"):
        return mac
    if name == "ipv4":
        return ipv4
    if name in ("ipv6_lo", "ipv6_hi"):
        return ipv6
    return False


def write_record_field(record, name, value):
    value &= 0xFFFFFFFF
    if name == "mac_lo":
        record.mac = record.mac & ~0xFFFFFFFF | value
    elif name == "mac_hi":
        record.mac = record.mac & 0xFFFFFFFF | (value & 0xFFFF) << 32
    elif name == "ipv4":
        record.ipv4 = value
    elif name == "ipv6_lo":
        record.ipv6 = record.ipv6 & ~0xFFFFFFFF & MASK64 | value
    elif name == "ipv6_hi":
        record.ipv6 = record.ipv6 & 0xFFFFFFFF | value << 32
    elif name == "vlan":
        record.vlan = value & 0xFFF
    elif name == "lease_time":
        record.lease_time = value
    elif name == "lease_addr":
        record.lease_addr = value
    elif name == "lease_state":
        record.lease_state = value & 3
    elif name == "reply_count":
        record.reply_count = value & 0xFFFF


# One's complement checksums
def ones_sum(data, initial=0):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = initial
    for position in range(0, len(data), 2):
        total += data[position] << 8 | data[position + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data):
    return ~ones_sum(data) & 0xFFFF


def pseudo_header_v6(source, destination, length, next_header=58):
    return bytes(source) + bytes(destination) + length.to_bytes(4, "big") + bytes(3) + bytes([next_header])


def icmpv6_checksum(source, destination, message):
    return internet_checksum(pseudo_header_v6(source, destination, len(message)) + bytes(message))


def incremental_checksum(old_checksum, old_word, new_word):
    """RFC 1624 equation 3: HC' = ~(~HC + ~m + m')."""
    total = (~old_checksum & 0xFFFF) + (~old_word & 0xFFFF) + (new_word & 0xFFFF)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def reply_header_checksum(old_checksum, ttl, protocol):
    """IPv4 header checksum after the TTL becomes ECHO_REPLY_TTL, by equation 3.

    The request's checksum is updated whether or not it was correct.
    """
    return incremental_checksum(old_checksum, ttl << 8 | protocol, ECHO_REPLY_TTL << 8 | protocol)


# Frame fields
def be16(frame, offset):
    return frame[offset] << 8 | frame[offset + 1]


def be(frame, offset, length):
    return int.from_bytes(frame[offset:offset + length], "big")


def is_group_mac(mac_bytes):
    return bool(mac_bytes[0] & 1)


@dataclass
class Parsed:
    """Result of frame classification."""
    drop: str = None
    kind: int = None
    vlan: int = 0
    key_type: int = 0
    address: int = 0
    prefix: int = 0
    dst_mac: bytes = b""
    dad: bool = False
    dhcp_ack: bool = False
    lease_time: int = 0
    lease_addr: int = 0

    @property
    def key(self):
        return make_key(self.vlan, self.key_type, self.address)


def decode_dhcp_options(frame, start=DHCP_OPTIONS_START):
    """Walk DHCP options in any order; the last complete occurrence wins.

    Returns (message type or None, lease time or None).
    """
    message_type = None
    lease_time = None
    position = start
    while position < len(frame):
        option = frame[position]
        if option == 0:
            position += 1
            continue
        if option == 255:
            break
        if position + 1 >= len(frame):
            break
        length = frame[position + 1]
        if position + 2 + length > len(frame):
            break
        value = frame[position + 2:position + 2 + length]
        if option == 53 and length == 1:
            message_type = value[0]
        elif option == 51 and length == 4:
            lease_time = be(value, 0, 4)
        position += 2 + length
    return message_type, lease_time


def _request_kind(frame):
    """Kind of a tagged frame by its headers alone, or None."""
    if len(frame) < 18:
        return None
    ethertype = be16(frame, 16)
    if ethertype == ETHERTYPE_ARP and len(frame) >= 46:
        if (be16(frame, 18) == 1 and be16(frame, 20) == 0x0800 and frame[22] == 6
                and frame[23] == 4 and be16(frame, 24) == 1):
            return KIND_ARP
        return None
    if ethertype == ETHERTYPE_IPV4 and len(frame) >= 42:
        version_ihl = frame[18]
        protocol = frame[27]
        unfragmented = (be16(frame, 24) & 0x3FFF) == 0
        if version_ihl != 0x45 or not unfragmented:
            return None
        if protocol == 1 and frame[38] == 8 and frame[39] == 0:
            return KIND_ECHO4
        if protocol == 17 and len(frame) >= DHCP_OPTIONS_START and be16(frame, 40) == 68:
            if (frame[46] == 2 and frame[47] == 1 and frame[48] == 6
                    and be(frame, 282, 4) == 0x63825363):
                return KIND_DHCP
        return None
    if ethertype == ETHERTYPE_IPV6 and len(frame) >= 62:
        if frame[18] >> 4 != 6 or frame[24] != 58:
            return None
        icmp_type, icmp_code = frame[58], frame[59]
        if icmp_type == 135 and icmp_code == 0 and frame[25] == 255 and be16(frame, 22) >= 24 and len(frame) >= 82:
            return KIND_NS
        if icmp_type == 128 and icmp_code == 0:
            return KIND_ECHO6
    return None


def classify(frame, tuser=False):
    frame = bytes(frame)
    if tuser:
        return Parsed(drop="error")
    if len(frame) < 18 or be16(frame, 12) != TPID_VLAN:
        return Parsed(drop="other")
    kind = _request_kind(frame)
    if kind is None:
        return Parsed(drop="other")
    parsed = Parsed(kind=kind, vlan=be16(frame, 14) & 0xFFF, dst_mac=frame[0:6])
    if kind == KIND_DHCP:
        message_type, lease_time = decode_dhcp_options(frame)
        if message_type not in (2, 5) or lease_time is None:
            return Parsed(drop="other")
        parsed.key_type = KEY_MAC
        parsed.address = be(frame, 74, 6)
        parsed.dhcp_ack = message_type == 5
        parsed.lease_time = lease_time
        parsed.lease_addr = be(frame, 62, 4)
        return parsed
    if len(frame) > MAX_REQUEST_BYTES:
        return Parsed(drop="error")
    if kind == KIND_ARP:
        parsed.key_type = KEY_IPV4
        parsed.address = be(frame, 42, 4)
    elif kind == KIND_ECHO4:
        parsed.key_type = KEY_IPV4
        parsed.address = be(frame, 34, 4)
    elif kind == KIND_NS:
        parsed.key_type = KEY_IPV6
        parsed.prefix = be(frame, 66, 8)
        parsed.address = be(frame, 74, 8)
        parsed.dad = be(frame, 26, 16) == 0
    elif kind == KIND_ECHO6:
        parsed.key_type = KEY_IPV6
        parsed.prefix = be(frame, 42, 8)
        parsed.address = be(frame, 50, 8)
    return parsed


# Replies
def mac_bytes(mac):
    return mac.to_bytes(6, "big")


def build_reply(kind, request, host_mac, dad=False):
    request = bytes(request)
    host = mac_bytes(host_mac)
    if kind == KIND_ARP:
        reply = bytearray(request)
        reply[0:6] = request[6:12]
        reply[6:12] = host
        reply[24:26] = (2).to_bytes(2, "big")
        reply[26:32] = host
        reply[32:36] = request[42:46]
        reply[36:42] = request[26:32]
        reply[42:46] = request[32:36]
        return bytes(reply)
    if kind == KIND_ECHO4:
        reply = bytearray(request)
        reply[0:6] = request[6:12]
        reply[6:12] = host
        reply[26] = ECHO_REPLY_TTL
        reply[28:30] = reply_header_checksum(be16(request, 28), request[26], request[27]).to_bytes(2, "big")
        reply[30:34] = request[34:38]
        reply[34:38] = request[30:34]
        reply[38] = 0
        checksum = incremental_checksum(be16(request, 40), be16(request, 38), be16(reply, 38))
        reply[40:42] = checksum.to_bytes(2, "big")
        return bytes(reply)
    if kind == KIND_ECHO6:
        reply = bytearray(request)
        reply[0:6] = request[6:12]
        reply[6:12] = host
        reply[25] = ECHO_REPLY_HOP_LIMIT
        reply[26:42] = request[42:58]
        reply[42:58] = request[26:42]
        reply[58] = 129
        checksum = incremental_checksum(be16(request, 60), be16(request, 58), be16(reply, 58))
        reply[60:62] = checksum.to_bytes(2, "big")
        return bytes(reply)
    if kind == KIND_NS:
        reply = bytearray(NA_LENGTH)
        reply[0:6] = ALL_NODES_MAC if dad else request[6:12]
        reply[6:12] = host
        reply[12:22] = request[12:22]
        reply[22:24] = (32).to_bytes(2, "big")
        reply[24] = 58
        reply[25] = 255
        reply[26:42] = request[66:82]
        reply[42:58] = ALL_NODES_ADDR if dad else request[26:42]
        reply[58] = 136
        reply[59] = 0
        reply[62] = 0x20 if dad else 0x60
        reply[66:82] = request[66:82]
        reply[82] = 2
        reply[83] = 1
        reply[84:90] = host
        checksum = icmpv6_checksum(reply[26:42], reply[42:58], reply[58:90])
        reply[60:62] = checksum.to_bytes(2, "big")
        return bytes(reply)
    raise ValueError("no reply for kind %r" % kind)


# Stream beats
@dataclass(frozen=True)
class Beat:
    data: int
    keep: int
    last: bool


def frame_to_beats(frame):
    beats = []
    for start in range(0, len(frame), 16):
        chunk = frame[start:start + 16]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(data, keep, start + 16 >= len(frame)))
    return beats


def beats_to_frames(beats):
    frames = []
    current = bytearray()
    for beat in beats:
        count = bin(beat.keep).count("1")
        current += beat.data.to_bytes(16, "little")[:count]
        if beat.last:
            frames.append(bytes(current))
            current = bytearray()
    return frames


def compare_beats(expected, actual):
    """Return the mismatches between two beat lists (empty when equal)."""
    problems = []
    for number, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append("beat %d: expected data %032x keep %04x last %d, got data %032x keep %04x last %d" % (
                number, want.data, want.keep, want.last, got.data, got.keep, got.last))
    if len(expected) != len(actual):
        problems.append("expected %d beats, got %d" % (len(expected), len(actual)))
    return problems


# One slice
class Slice:
    def __init__(self):
        self.reset()

    def reset(self):
        self.records = [HostRecord() for _ in range(512)]
        self.table = CuckooTable()
        self.ipv6_prefix = 0
        self.rec_index = 0
        self.table_status = 0
        self.last_moves = 0
        self.counters = {name: 0 for name in COUNTER_REGS.values()}

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def key_of(self, host, key_type):
        return self.records[host].key(key_type)

    def verify(self, host, parsed, full_request=True):
        record = self.records[host]
        if record.vlan != parsed.vlan or not record.present[parsed.key_type]:
            return False
        if record.address(parsed.key_type) != parsed.address:
            return False
        if not full_request:
            return True
        if parsed.key_type == KEY_IPV6:
            if parsed.prefix not in (LINK_LOCAL_PREFIX, self.ipv6_prefix):
                return False
        if not is_group_mac(parsed.dst_mac) and be(parsed.dst_mac, 0, 6) != record.mac:
            return False
        return True

    def lookup(self, parsed, count=True):
        """Verify the candidates in order; returns the host or None."""
        candidates = self.table.hits(parsed.key)
        for number, host in enumerate(candidates):
            if self.verify(host, parsed, count):
                if count:
                    self._count("alias_retries", number)
                return host
        if count and candidates:
            self._count("alias_retries", len(candidates) - 1)
        return None

    def receive_during_clear(self):
        """A frame whose first beat arrives while the table clears is only counted."""
        self._count("drop_busy")

    def receive(self, frame, tuser=False, no_resource=False):
        """Handle one received frame; returns the reply frame or None."""
        self._count("rx_frames")
        parsed = classify(frame, tuser)
        if parsed.drop == "error":
            self._count("drop_error")
            return None
        if parsed.drop == "other":
            self._count("drop_other")
            return None
        if parsed.kind == KIND_DHCP:
            if no_resource:
                self._count("drop_no_resource")
                return None
            host = self.lookup(parsed)
            if host is None:
                self._count("dhcp_no_match")
                return None
            record = self.records[host]
            record.lease_time = parsed.lease_time
            record.lease_addr = parsed.lease_addr
            record.lease_state = 2 if parsed.dhcp_ack else 1
            self._count("dhcp_updates")
            return None
        self._count("rx_requests")
        if no_resource:
            self._count("drop_no_resource")
            return None
        host = self.lookup(parsed)
        if host is None:
            self._count("drop_no_match")
            return None
        record = self.records[host]
        record.reply_count = (record.reply_count + 1) & 0xFFFF
        self._count("replies")
        return build_reply(parsed.kind, frame, record.mac, parsed.dad)

    def table_command(self, value):
        op = value & 3
        key_type = value >> 2 & 3
        host = value >> 4 & 0x1FF
        if op not in (CMD_INSERT, CMD_DELETE) or key_type == 3:
            status, moves = STATUS_BAD_COMMAND, self.last_moves
        elif op == CMD_INSERT:
            status, moves = self._insert(host, key_type)
            self.last_moves = moves
        else:
            status, moves = self._delete(host, key_type), self.last_moves
        self.table_status = status | (moves & 0xF) << 8
        return status

    def _insert(self, host, key_type):
        record = self.records[host]
        if record.present[key_type]:
            return STATUS_DUPLICATE, 0
        key = record.key(key_type)
        probe = Parsed(kind=None, vlan=record.vlan, key_type=key_type, address=record.address(key_type))
        if self.lookup(probe, count=False) is not None:
            return STATUS_DUPLICATE, 0
        status, moves = self.table.insert(key, host, self.key_of)
        if status == STATUS_OK:
            record.present[key_type] = True
            self._count("table_moves", moves)
        return status, moves

    def _delete(self, host, key_type):
        record = self.records[host]
        if not record.present[key_type]:
            return STATUS_NOT_PRESENT
        self.table.delete(record.key(key_type), host)
        record.present[key_type] = False
        return STATUS_OK

    def access(self, write, address, data=0):
        """Management access; returns (err, rdata)."""
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address in COUNTER_REGS:
            if write:
                return True, 0
            return False, self.counters[COUNTER_REGS[address]]
        if address in RECORD_FIELDS:
            name = RECORD_FIELDS[address]
            record = self.records[self.rec_index]
            if not write:
                return False, read_record_field(record, name)
            if name == "flags" or record_write_refused(record, name):
                return True, 0
            write_record_field(record, name, data)
            return False, 0
        if address == REG_TABLE_CMD:
            if not write:
                return False, 0
            return self.table_command(data) != STATUS_OK, 0
        readable = {
            REG_ID: SLICE_ID_VALUE,
            REG_STATUS: 0,
            REG_IPV6_PREFIX_LO: self.ipv6_prefix & 0xFFFFFFFF,
            REG_IPV6_PREFIX_HI: self.ipv6_prefix >> 32,
            REG_TABLE_STATUS: self.table_status,
            REG_TABLE_ENTRIES: self.table.entries,
            REG_REC_INDEX: self.rec_index,
        }
        if address not in readable:
            return True, 0
        if not write:
            return False, readable[address]
        if address == REG_IPV6_PREFIX_LO:
            self.ipv6_prefix = self.ipv6_prefix & ~0xFFFFFFFF & MASK64 | data
        elif address == REG_IPV6_PREFIX_HI:
            self.ipv6_prefix = self.ipv6_prefix & 0xFFFFFFFF | data << 32
        elif address == REG_REC_INDEX:
            self.rec_index = data & 0x1FF
        else:
            return True, 0
        return False, 0


# Top register map
class Top:
    def __init__(self):
        self.slices = [Slice() for _ in range(4)]
        self.reset_core()

    def reset_core(self):
        for item in self.slices:
            item.reset()
        self.scratch = 0
        self.write_count = 0

    def access(self, write, address, data=0):
        """Register port access; returns (err, rdata)."""
        target = address >> 12 & 0xF
        register = address & 0xFFF
        if write and (target == 0 or SLICE_TARGET_BASE <= target < SLICE_TARGET_BASE + 4):
            self.write_count = (self.write_count + 1) & 0xFFFFFFFF
        if SLICE_TARGET_BASE <= target < SLICE_TARGET_BASE + 4:
            return self.slices[target - SLICE_TARGET_BASE].access(write, register, data)
        if target != 0:
            return True, 0
        if register == REG_SCRATCH:
            if write:
                self.scratch = data & 0xFFFFFFFF
                return False, 0
            return False, self.scratch
        values = {REG_TOP_ID: TOP_ID_VALUE, REG_TOP_STATUS: 0, REG_WRITE_COUNT: self.write_count}
        if register not in values or write:
            return True, 0
        return False, values[register]


# Request frames
BROADCAST_MAC = b"\xff" * 6


def tagged_header(dst_mac, src_mac, vlan, ethertype, priority=0):
    tci = (priority & 7) << 13 | (vlan & 0xFFF)
    return bytes(dst_mac) + bytes(src_mac) + TPID_VLAN.to_bytes(2, "big") + tci.to_bytes(2, "big") + ethertype.to_bytes(2, "big")


def padded(frame, length):
    frame = bytes(frame)
    if len(frame) < length:
        frame += bytes(length - len(frame))
    return frame


def ipv4_bytes(address):
    return (address & 0xFFFFFFFF).to_bytes(4, "big")


def ipv6_address(prefix, interface_id):
    return (prefix & MASK64).to_bytes(8, "big") + (interface_id & MASK64).to_bytes(8, "big")


def solicited_node(address):
    return bytes.fromhex("ff0200000000000000000001ff") + bytes(address[13:16])


def multicast_mac(address):
    return b"\x33\x33" + bytes(address[12:16])


def arp_request(src_mac, sender_ip, target_ip, vlan, dst_mac=BROADCAST_MAC, length=64, fill=b""):
    body = (1).to_bytes(2, "big") + (0x0800).to_bytes(2, "big") + bytes([6, 4]) + (1).to_bytes(2, "big")
    body += bytes(src_mac) + ipv4_bytes(sender_ip) + bytes(6) + ipv4_bytes(target_ip)
    frame = tagged_header(dst_mac, src_mac, vlan, ETHERTYPE_ARP) + body + bytes(fill)
    return padded(frame, length)[:max(length, 46)]


def ipv4_header(src_ip, dst_ip, protocol, total_length, ttl=64, ident=0, flags_offset=0):
    header = bytearray(20)
    header[0] = 0x45
    header[2:4] = total_length.to_bytes(2, "big")
    header[4:6] = (ident & 0xFFFF).to_bytes(2, "big")
    header[6:8] = flags_offset.to_bytes(2, "big")
    header[8] = ttl
    header[9] = protocol
    header[12:16] = ipv4_bytes(src_ip)
    header[16:20] = ipv4_bytes(dst_ip)
    header[10:12] = internet_checksum(header).to_bytes(2, "big")
    return bytes(header)


def _fill(count, seed):
    return bytes((seed * 37 + 11 * position + (position >> 3)) & 0xFF for position in range(count))


def echo4_request(src_mac, dst_mac, src_ip, dst_ip, vlan, length=64, ident=1, sequence=1, seed=0,
                  ttl=64, flags_offset=0, icmp_type=8):
    data = _fill(length - 46, seed)
    icmp = bytearray([icmp_type, 0, 0, 0]) + ident.to_bytes(2, "big") + (sequence & 0xFFFF).to_bytes(2, "big") + data
    icmp[2:4] = internet_checksum(icmp).to_bytes(2, "big")
    ip = ipv4_header(src_ip, dst_ip, 1, 20 + len(icmp), ttl, sequence, flags_offset)
    return tagged_header(dst_mac, src_mac, vlan, ETHERTYPE_IPV4) + ip + bytes(icmp)


def ipv6_header(src, dst, payload_length, next_header=58, hop_limit=64, flow=0):
    word = 6 << 28 | (flow & 0xFFFFF)
    return word.to_bytes(4, "big") + payload_length.to_bytes(2, "big") + bytes([next_header, hop_limit]) + bytes(src) + bytes(dst)


def echo6_request(src_mac, dst_mac, src, dst, vlan, length=66, ident=1, sequence=1, seed=0, hop_limit=64):
    data = _fill(length - 66, seed)
    icmp = bytearray([128, 0, 0, 0]) + ident.to_bytes(2, "big") + (sequence & 0xFFFF).to_bytes(2, "big") + data
    icmp[2:4] = icmpv6_checksum(src, dst, icmp).to_bytes(2, "big")
    return tagged_header(dst_mac, src_mac, vlan, ETHERTYPE_IPV6) + ipv6_header(src, dst, len(icmp), 58, hop_limit) + bytes(icmp)


def ns_request(src_mac, src, target, vlan, dst=None, dst_mac=None, source_option=True, hop_limit=255, trailing=b""):
    """Neighbor solicitation; src of 16 zero bytes gives a DAD probe."""
    dad = bytes(src) == bytes(16)
    if dst is None:
        dst = solicited_node(target)
    if dst_mac is None:
        dst_mac = multicast_mac(dst)
    icmp = bytearray([135, 0, 0, 0, 0, 0, 0, 0]) + bytes(target)
    if source_option and not dad:
        icmp += bytes([1, 1]) + bytes(src_mac)
    icmp += bytes(trailing)
    icmp[2:4] = icmpv6_checksum(src, dst, icmp).to_bytes(2, "big")
    return tagged_header(dst_mac, src_mac, vlan, ETHERTYPE_IPV6) + ipv6_header(src, dst, len(icmp), 58, hop_limit) + bytes(icmp)


def dhcp_option(code, value):
    return bytes([code, len(value)]) + bytes(value)


def dhcp_frame(server_mac, client_mac, server_ip, your_ip, vlan, options, dst_mac=BROADCAST_MAC,
               op=2, dst_port=68, ident=0x1234):
    """DHCP server message; options are the raw bytes after the magic cookie."""
    bootp = bytearray(240)
    bootp[0] = op
    bootp[1] = 1
    bootp[2] = 6
    bootp[4:8] = ident.to_bytes(4, "big")
    bootp[16:20] = ipv4_bytes(your_ip)
    bootp[20:24] = ipv4_bytes(server_ip)
    bootp[28:34] = mac_bytes(client_mac)
    bootp[236:240] = (0x63825363).to_bytes(4, "big")
    payload = bytes(bootp) + bytes(options)
    udp = (67).to_bytes(2, "big") + dst_port.to_bytes(2, "big") + (8 + len(payload)).to_bytes(2, "big") + bytes(2) + payload
    ip = ipv4_header(server_ip, 0xFFFFFFFF, 17, 20 + len(udp), 64, ident & 0xFFFF)
    return tagged_header(dst_mac, mac_bytes(server_mac), vlan, ETHERTYPE_IPV4) + ip + udp
