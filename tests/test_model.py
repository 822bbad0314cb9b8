# Reference model tests

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import hre_model as model  # noqa: E402
import make_cases  # noqa: E402

HOST_MAC = 0x0200_0000_0105
PEER_MAC = bytes.fromhex("02aa00000001")
LINK_LOCAL = model.LINK_LOCAL_PREFIX


def naive_hash(key):
    """Bit-serial H3 from the written rule, without the model's functions."""
    state = 0x9E3779B97F4A7C15
    masks = []
    for _ in range(52):
        draws = []
        for _ in range(2):
            state ^= state << 13 & (1 << 64) - 1
            state ^= state >> 7
            state ^= state << 17 & (1 << 64) - 1
            draws.append(state)
        masks.append((draws[0] & 0x3FFF) << 64 | draws[1])
    bits = []
    for mask in masks:
        total = 0
        for position in range(78):
            total ^= (key >> position & 1) & (mask >> position & 1)
        bits.append(total)
    indices = [sum(bits[8 * bank + bit] << bit for bit in range(8)) for bank in range(4)]
    tag = sum(bits[32 + bit] << bit for bit in range(20))
    return indices, tag


# Hash
def test_first_mask_matches_the_constant():
    assert model.HASH_MASKS[0] == 0x0DAD64F0EEB9026E6076
    assert all(mask >> 78 == 0 for mask in model.HASH_MASKS)
    assert len(set(model.HASH_MASKS)) == 52


@pytest.mark.parametrize("key, indices, tag", [
    (model.make_key(100, model.KEY_IPV4, 0x0A00_0005), [88, 94, 165, 94], 228235),
    (model.make_key(0xFFF, model.KEY_IPV6, 0x0123_4567_89AB_CDEF), [233, 96, 152, 130], 591573),
    (model.make_key(1, model.KEY_MAC, 0x0200_0000_0005), [3, 35, 166, 230], 364940),
])
def test_hash_vectors(key, indices, tag):
    assert model.hash_key(key) == (indices, tag)
    assert naive_hash(key) == (indices, tag)


def test_hash_matches_bit_serial_rule_on_random_keys():
    rng = random.Random(7)
    for _ in range(40):
        key = model.make_key(rng.getrandbits(12), rng.randrange(3), rng.getrandbits(64))
        assert model.hash_key(key) == naive_hash(key)


def test_key_layout():
    key = model.make_key(0xABC, model.KEY_MAC, 0x0200_0000_0005)
    assert model.split_key(key) == (0xABC, model.KEY_MAC, 0x0200_0000_0005)
    assert key >> 66 == 0xABC


# Solver
def test_alias_solver_shares_bank0_index_and_tag():
    rng = random.Random(3)
    key = model.make_key(620, model.KEY_IPV4, 0x0A00_0005)
    aliases = model.solve_alias(key, list(range(32)), banks=(0,), count=3, rng=rng)
    indices, tag = model.hash_key(key)
    for alias in aliases:
        alias_indices, alias_tag = model.hash_key(alias)
        assert alias != key
        assert alias >> 32 == key >> 32
        assert alias_indices[0] == indices[0]
        assert alias_tag == tag


def test_alias_solver_all_banks():
    key = model.solve_key(5, model.KEY_IPV6, 0x0200_0000_0000_0000, list(range(56)),
                          indices={0: 1, 1: 2, 2: 3, 3: 4}, tag=0x12345, rng=random.Random(1))
    assert model.hash_key(key) == ([1, 2, 3, 4], 0x12345)
    for alias in model.solve_alias(key, list(range(56)), banks=(0, 1, 2, 3), count=2, rng=random.Random(2)):
        assert model.hash_key(alias) == ([1, 2, 3, 4], 0x12345)


def test_solver_reports_inconsistent_system():
    assert model.solve_gf2([0b11, 0b11], [0, 1], 2) is None
    with pytest.raises(ValueError):
        model.solve_key(5, model.KEY_IPV4, 0, list(range(4)), indices={0: 0x5A, 1: 0xA5})


# Checksums
def full_icmpv4_checksum(frame):
    message = bytearray(frame[38:])
    message[2:4] = b"\x00\x00"
    return model.internet_checksum(message)


def full_icmpv6_checksum(frame):
    message = bytearray(frame[58:18 + 40 + model.be16(frame, 22)])
    message[2:4] = b"\x00\x00"
    return model.icmpv6_checksum(frame[26:42], frame[42:58], message)


def test_rfc1624_example():
    assert model.incremental_checksum(0xDD2F, 0x5555, 0x3285) == 0x0000


def test_echo4_incremental_checksum_equals_full_recomputation():
    rng = random.Random(11)
    for number in range(300):
        request = model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), rng.getrandbits(32), rng.getrandbits(32),
                                      rng.getrandbits(12), rng.randrange(64, 257), ident=rng.getrandbits(16),
                                      sequence=number, seed=rng.getrandbits(8))
        reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
        assert model.be16(reply, 40) == full_icmpv4_checksum(reply)
        assert model.ones_sum(reply[38:]) == 0xFFFF


def test_echo6_incremental_checksum_equals_full_recomputation():
    rng = random.Random(12)
    for number in range(300):
        source = rng.getrandbits(128).to_bytes(16, "big")
        destination = model.ipv6_address(LINK_LOCAL, rng.getrandbits(64))
        request = model.echo6_request(PEER_MAC, model.mac_bytes(HOST_MAC), source, destination, 7,
                                      rng.randrange(66, 257), ident=rng.getrandbits(16), sequence=number,
                                      seed=rng.getrandbits(8))
        reply = model.build_reply(model.KIND_ECHO6, request, HOST_MAC)
        assert model.be16(reply, 60) == full_icmpv6_checksum(reply)


def test_na_checksum_verifies():
    target = model.ipv6_address(LINK_LOCAL, 0x0200_00FF_FE00_0105)
    for source in (model.ipv6_address(LINK_LOCAL, 0x99), bytes(16)):
        request = model.ns_request(PEER_MAC, source, target, 12)
        reply = model.build_reply(model.KIND_NS, request, HOST_MAC, dad=source == bytes(16))
        pseudo = model.pseudo_header_v6(reply[26:42], reply[42:58], 32)
        assert model.ones_sum(pseudo + reply[58:90]) == 0xFFFF
        assert model.be16(reply, 60) == full_icmpv6_checksum(reply)


# Header checksum after the TTL update
def header_sum(header):
    """One's complement sum of the 16-bit words, each carry added back at once."""
    total = 0
    for position in range(0, len(header), 2):
        total += header[position] << 8 | header[position + 1]
        if total >> 16:
            total = (total & 0xFFFF) + 1
    return total


def full_header_checksum(header):
    header = bytearray(header)
    header[10:12] = b"\x00\x00"
    return 0xFFFF - header_sum(header)


def modular_update(checksum, ttl, protocol):
    """Equation 3 as arithmetic modulo 0xFFFF, whose result never takes the form 0xFFFF."""
    return (checksum + (ttl << 8 | protocol) - (64 << 8 | protocol)) % 0xFFFF


def random_header(rng, ttl, protocol=1):
    header = bytearray(rng.getrandbits(8) for _ in range(20))
    header[0] = 0x45
    header[8] = ttl
    header[9] = protocol
    header[10:12] = full_header_checksum(header).to_bytes(2, "big")
    return bytes(header)


def echo4_with_header_checksum(ttl, checksum, length=64):
    request = bytearray(model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), 0x0A00_0001, 0x0A00_0105, 100,
                                            length, ttl=ttl))
    request[28:30] = checksum.to_bytes(2, "big")
    return bytes(request)


# Worked cases of the interface: TTL, old and new checksum, and the sum before its carries
# are added back where the table states it
WORKED_CASES = [
    (128, 0xB861, 0xF861, 0x1079D),
    (0, 0x0000, 0xBFFF, 0x23FFE),
    (0, 0xFFFF, 0xBFFF, None),
    (1, 0x0001, 0xC100, 0x23EFD),
    (63, 0x00FF, 0xFFFE, 0x1FFFF),
    (255, 0x0000, 0xBF00, None),
    (255, 0x4000, 0xFF00, 0x100FE),
    (64, 0x1234, 0x1234, None),
    (64, 0x0000, 0x0000, None),
    (64, 0xFFFF, 0x0000, None),
]


@pytest.mark.parametrize("ttl, old, new, total", WORKED_CASES,
                         ids=["ttl%d-%04x" % (row[0], row[1]) for row in WORKED_CASES])
def test_worked_cases_of_the_ttl_update(ttl, old, new, total):
    assert model.reply_header_checksum(old, ttl, 1) == new
    if total is not None:
        assert (~old & 0xFFFF) + (~(ttl << 8 | 1) & 0xFFFF) + (64 << 8 | 1) == total
    request = echo4_with_header_checksum(ttl, old, 100)
    reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
    assert reply[26] == 64 and reply[27] == 1
    assert model.be16(reply, 28) == new
    assert reply[18:26] == request[18:26] and reply[42:] == request[42:]


@pytest.mark.parametrize("ttl", [0, 1, 32, 63])
def test_second_fold(ttl):
    # The sum is 0x1FFFF, so adding its carry back carries once more
    old = (64 - ttl) * 256 - 1
    assert (~old & 0xFFFF) + (~(ttl << 8 | 1) & 0xFFFF) + (64 << 8 | 1) == 0x1FFFF
    assert model.reply_header_checksum(old, ttl, 1) == 0xFFFE == modular_update(old, ttl, 1)


def test_ttl_update_against_modular_arithmetic():
    rng = random.Random(41)
    edges = [0x0000, 0x0001, 0x00FF, 0x3FFF, 0x4000, 0x7FFF, 0x8000, 0xBFFF, 0xC000, 0xFFFE, 0xFFFF]
    for ttl in range(256):
        for old in edges + [rng.getrandbits(16) for _ in range(64)]:
            protocol = rng.getrandbits(8)
            assert model.reply_header_checksum(old, ttl, protocol) == modular_update(old, ttl, protocol)


@pytest.mark.parametrize("ttl", [0, 1, 63, 64, 65, 255])
def test_ttl_update_every_old_checksum(ttl):
    for old in range(0x10000):
        new = model.reply_header_checksum(old, ttl, 1)
        assert new != 0xFFFF
        if ttl == 64:
            assert new == (0 if old == 0xFFFF else old)
        else:
            assert new == modular_update(old, ttl, 1)


def test_ttl_update_equals_full_recomputation():
    rng = random.Random(42)
    for ttl in range(256):
        for _ in range(20):
            protocol = 1 if rng.getrandbits(1) else rng.getrandbits(8)
            header = random_header(rng, ttl, protocol)
            assert header_sum(header) == 0xFFFF
            updated = bytearray(header)
            updated[8] = 64
            old = model.be16(header, 10)
            assert model.reply_header_checksum(old, ttl, protocol) == full_header_checksum(updated)


def test_echo4_reply_header_equals_full_recomputation():
    rng = random.Random(43)
    for ttl in range(256):
        request = model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), rng.getrandbits(32), rng.getrandbits(32),
                                      rng.getrandbits(12), rng.randrange(64, 257), ident=rng.getrandbits(16),
                                      sequence=rng.getrandbits(16), seed=rng.getrandbits(8), ttl=ttl)
        reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
        assert reply[26] == 64
        assert model.be16(reply, 28) == full_header_checksum(reply[18:38])
        assert header_sum(reply[18:38]) == 0xFFFF
        assert model.be16(reply, 40) == full_icmpv4_checksum(reply)


def test_wrong_header_checksum_stays_wrong_by_the_same_difference():
    rng = random.Random(44)
    for _ in range(2000):
        ttl = rng.getrandbits(8)
        request = echo4_with_header_checksum(ttl, rng.getrandbits(16), rng.randrange(64, 257))
        reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
        assert header_sum(reply[18:38]) % 0xFFFF == header_sum(request[18:38]) % 0xFFFF


def test_echo6_reply_hop_limit_for_every_request_hop_limit():
    source = model.ipv6_address(LINK_LOCAL, 0x99)
    destination = model.ipv6_address(LINK_LOCAL, 0x0105)
    for hop_limit in range(256):
        request = model.echo6_request(PEER_MAC, model.mac_bytes(HOST_MAC), source, destination, 5, 66 + hop_limit % 191,
                                      hop_limit=hop_limit)
        reply = model.build_reply(model.KIND_ECHO6, request, HOST_MAC)
        assert reply[25] == 64 and reply[24] == 58
        assert model.be16(reply, 60) == full_icmpv6_checksum(reply)


def test_arp_and_na_replies_keep_their_bytes():
    arp = model.arp_request(PEER_MAC, 0x0A00_0001, 0x0A00_0105, 100, length=90)
    reply = model.build_reply(model.KIND_ARP, arp, HOST_MAC)
    assert reply[24:26] == bytes([0, 2]) and reply[26:32] == model.mac_bytes(HOST_MAC)
    ns = model.ns_request(PEER_MAC, model.ipv6_address(LINK_LOCAL, 0x99), model.ipv6_address(LINK_LOCAL, 0x0105), 9)
    assert model.build_reply(model.KIND_NS, ns, HOST_MAC)[25] == 255


def sent_frames(case, port):
    beats = [model.Beat(word & (1 << 128) - 1, word >> 128 & 0xFFFF, bool(word >> 150 & 1))
             for word in case.streams[port].words if word >> 168 == make_cases.MARK_BEAT]
    return model.beats_to_frames(beats)


def test_echo_ttl_case_reaches_every_edge():
    case = make_cases.case_echo_ttl()
    frames = [frame for port in range(4) for frame in sent_frames(case, port)]
    parsed = [model.classify(frame) for frame in frames]
    echo4 = [frame for frame, item in zip(frames, parsed) if item.kind == model.KIND_ECHO4 and item.drop is None]
    echo6 = [frame for frame, item in zip(frames, parsed) if item.kind == model.KIND_ECHO6 and item.drop is None]
    kinds = {item.kind for item in parsed if item.drop is None}
    assert {model.KIND_ARP, model.KIND_NS} <= kinds
    assert any(item.drop == "error" for item in parsed)

    # Every length, TTL and hop limit
    assert {len(frame) for frame in echo4} == set(range(64, 257))
    assert {len(frame) for frame in echo6} == set(range(64, 257))
    assert {frame[26] for frame in echo4} == set(range(256))
    assert {frame[25] for frame in echo6} == set(range(256))

    # Worked cases, old checksums 0x0000 and 0xFFFF, carries of 1 and 2 and a second fold
    pairs = {(frame[26], model.be16(frame, 28)) for frame in echo4}
    assert {(ttl, old) for ttl, old, _, _ in WORKED_CASES} <= pairs
    totals = {(~old & 0xFFFF) + (~(ttl << 8 | 1) & 0xFFFF) + (64 << 8 | 1) for ttl, old in pairs}
    assert {total >> 16 for total in totals} == {0, 1, 2}
    assert 0x1FFFF in totals
    for old in (0x0000, 0xFFFF):
        assert {ttl for ttl, checksum in pairs if checksum == old} >= {0, 1, 64, 255}

    # Every worked case with a wrong header, and with a correct one where a header can have it
    right = {(frame[26], model.be16(frame, 28)) for frame in echo4 if header_sum(frame[18:38]) == 0xFFFF}
    wrong = {(frame[26], model.be16(frame, 28)) for frame in echo4 if header_sum(frame[18:38]) != 0xFFFF}
    for ttl, old, _, _ in WORKED_CASES:
        assert (ttl, old) in wrong
        assert (ttl, old) in right or old == 0xFFFF


# Replies
def test_arp_reply_bytes():
    request = model.arp_request(PEER_MAC, 0x0A00_0001, 0x0A00_0105, 100)
    reply = model.build_reply(model.KIND_ARP, request, HOST_MAC)
    assert len(reply) == 64
    assert reply[0:6] == PEER_MAC
    assert reply[6:12] == model.mac_bytes(HOST_MAC)
    assert reply[12:24] == request[12:24]
    assert model.be16(reply, 24) == 2
    assert reply[26:32] == model.mac_bytes(HOST_MAC)
    assert reply[32:36] == bytes([10, 0, 1, 5])
    assert reply[36:42] == PEER_MAC
    assert reply[42:46] == bytes([10, 0, 0, 1])
    assert reply[46:] == request[46:]


def test_echo4_reply_bytes():
    request = model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), 0x0A00_0001, 0x0A00_0105, 100, 64, ttl=17)
    reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
    assert len(reply) == len(request)
    assert reply[0:6] == PEER_MAC and reply[6:12] == model.mac_bytes(HOST_MAC)
    assert reply[12:26] == request[12:26] and reply[27] == request[27]
    assert reply[26] == 64 and header_sum(reply[18:38]) == 0xFFFF
    assert reply[30:34] == request[34:38] and reply[34:38] == request[30:34]
    assert reply[38] == 0 and reply[39] == 0
    assert reply[42:] == request[42:]
    changed = [position for position in range(len(reply)) if reply[position] != request[position]]
    assert all(position < 12 or position in (26, 28, 29) or 30 <= position < 42 for position in changed)


def test_echo6_reply_bytes():
    source = model.ipv6_address(LINK_LOCAL, 0x99)
    destination = model.ipv6_address(LINK_LOCAL, 0x0105)
    request = model.echo6_request(PEER_MAC, model.mac_bytes(HOST_MAC), source, destination, 5, 80, hop_limit=3)
    reply = model.build_reply(model.KIND_ECHO6, request, HOST_MAC)
    assert len(reply) == 80
    assert reply[12:25] == request[12:25]
    assert reply[26:42] == destination and reply[42:58] == source
    assert reply[58] == 129 and reply[25] == 64
    assert reply[62:] == request[62:]


def test_na_reply_bytes():
    source = model.ipv6_address(LINK_LOCAL, 0x99)
    target = model.ipv6_address(LINK_LOCAL, 0x0105)
    request = model.ns_request(PEER_MAC, source, target, 9, trailing=bytes(24))
    reply = model.build_reply(model.KIND_NS, request, HOST_MAC)
    assert len(reply) == model.NA_LENGTH
    assert reply[0:6] == PEER_MAC and reply[6:12] == model.mac_bytes(HOST_MAC)
    assert reply[12:22] == request[12:22]
    assert model.be16(reply, 22) == 32 and reply[24] == 58 and reply[25] == 255
    assert reply[26:42] == target and reply[42:58] == source
    assert reply[58:60] == bytes([136, 0])
    assert reply[62:66] == bytes([0x60, 0, 0, 0])
    assert reply[66:82] == target
    assert reply[82:90] == bytes([2, 1]) + model.mac_bytes(HOST_MAC)


def test_na_reply_to_dad_probe():
    target = model.ipv6_address(LINK_LOCAL, 0x0105)
    request = model.ns_request(PEER_MAC, bytes(16), target, 9)
    assert len(request) == 82
    parsed = model.classify(request)
    assert parsed.kind == model.KIND_NS and parsed.dad
    reply = model.build_reply(model.KIND_NS, request, HOST_MAC, dad=True)
    assert reply[0:6] == bytes.fromhex("333300000001")
    assert reply[42:58] == bytes.fromhex("ff020000000000000000000000000001")
    assert reply[62] == 0x20
    assert reply[26:42] == target


# Classification and DHCP
def test_classification_drops():
    request = model.arp_request(PEER_MAC, 1, 2, 3)
    assert model.classify(request).kind == model.KIND_ARP
    assert model.classify(request, tuser=True).drop == "error"
    untagged = bytearray(request)
    untagged[12:14] = b"\x88\xa8"
    assert model.classify(untagged).drop == "other"
    long_echo = model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), 1, 2, 3, 300)
    assert model.classify(long_echo).drop == "error"
    assert model.classify(model.echo4_request(PEER_MAC, PEER_MAC, 1, 2, 3, flags_offset=0x2000)).drop == "other"
    hop = model.ns_request(PEER_MAC, bytes(16), model.ipv6_address(LINK_LOCAL, 5), 3, hop_limit=64)
    assert model.classify(hop).drop == "other"


def dhcp(options, **extra):
    return model.dhcp_frame(0x02DD_0000_00FE, HOST_MAC, 0x0A00_00FE, 0x0A00_0105, 12, options, **extra)


def test_dhcp_options_after_200_pads():
    options = bytes(200) + model.dhcp_option(53, [5]) + model.dhcp_option(51, (3600).to_bytes(4, "big")) + b"\xff"
    frame = dhcp(options)
    assert model.decode_dhcp_options(frame) == (5, 3600)
    parsed = model.classify(frame)
    assert parsed.kind == model.KIND_DHCP and parsed.dhcp_ack and parsed.lease_time == 3600
    assert parsed.address == HOST_MAC and parsed.lease_addr == 0x0A00_0105


def test_dhcp_options_any_order_and_last_wins():
    late = model.dhcp_option(1, [255, 255, 255, 0]) + model.dhcp_option(3, [10, 0, 0, 1])
    late += model.dhcp_option(6, bytes(8)) + model.dhcp_option(15, b"example") + model.dhcp_option(28, bytes(4))
    late += model.dhcp_option(42, bytes(4)) + model.dhcp_option(51, (86400).to_bytes(4, "big"))
    late += model.dhcp_option(53, [2]) + b"\xff"
    assert model.decode_dhcp_options(dhcp(late)) == (2, 86400)
    repeated = model.dhcp_option(53, [2]) + model.dhcp_option(51, (10).to_bytes(4, "big"))
    repeated += model.dhcp_option(51, (20).to_bytes(4, "big")) + model.dhcp_option(53, [5])
    assert model.decode_dhcp_options(dhcp(repeated + b"\xff" + model.dhcp_option(51, (30).to_bytes(4, "big")))) == (5, 20)
    assert model.decode_dhcp_options(dhcp(repeated + bytes([51, 4, 0]))) == (5, 20)


def test_dhcp_without_lease_time_is_other():
    assert model.classify(dhcp(model.dhcp_option(53, [5]) + b"\xff")).drop == "other"
    assert model.classify(dhcp(model.dhcp_option(53, [3]) + model.dhcp_option(51, bytes(4)))).drop == "other"


# Host records and the slice
def configured_slice():
    item = model.Slice()
    item.access(True, model.REG_REC_INDEX, 5)
    item.access(True, model.REG_REC_MAC_LO, HOST_MAC & 0xFFFFFFFF)
    item.access(True, model.REG_REC_MAC_HI, HOST_MAC >> 32)
    item.access(True, model.REG_REC_IPV4, 0x0A00_0105)
    item.access(True, model.REG_REC_IPV6_LO, 0x0105)
    item.access(True, model.REG_REC_VLAN, 12)
    return item


def test_record_write_refused_under_live_key():
    item = configured_slice()
    assert item.access(True, model.REG_TABLE_CMD, model.table_command(model.CMD_INSERT, model.KEY_IPV4, 5)) == (False, 0)
    assert item.access(True, model.REG_REC_IPV4, 0x0A00_0106) == (True, 0)
    assert item.access(True, model.REG_REC_VLAN, 13) == (True, 0)
    assert item.access(False, model.REG_REC_IPV4) == (False, 0x0A00_0105)
    assert item.access(True, model.REG_REC_IPV6_LO, 0x0106) == (False, 0)
    assert item.access(True, model.REG_REC_MAC_LO, 0x1234) == (False, 0)
    assert item.access(False, model.REG_REC_FLAGS) == (False, 1)
    assert item.access(True, model.REG_TABLE_CMD, model.table_command(model.CMD_DELETE, model.KEY_IPV4, 5)) == (False, 0)
    assert item.access(True, model.REG_REC_IPV4, 0x0A00_0106) == (False, 0)
    assert item.access(True, model.REG_TABLE_CMD, model.table_command(model.CMD_INSERT, model.KEY_IPV4, 5)) == (False, 0)
    request = model.arp_request(PEER_MAC, 1, 0x0A00_0106, 12)
    assert item.receive(request) is not None
    assert item.receive(model.arp_request(PEER_MAC, 1, 0x0A00_0105, 12)) is None
    assert item.counters["drop_no_match"] == 1


def test_table_command_statuses():
    item = configured_slice()
    insert = model.table_command(model.CMD_INSERT, model.KEY_IPV4, 5)
    assert item.table_command(insert) == model.STATUS_OK
    assert item.table_command(insert) == model.STATUS_DUPLICATE
    assert item.table_command(model.table_command(model.CMD_DELETE, model.KEY_MAC, 5)) == model.STATUS_NOT_PRESENT
    assert item.table_command(model.table_command(3, model.KEY_MAC, 5)) == model.STATUS_BAD_COMMAND
    assert item.table_command(model.table_command(model.CMD_INSERT, 3, 5)) == model.STATUS_BAD_COMMAND
    item.access(True, model.REG_REC_INDEX, 6)
    item.access(True, model.REG_REC_IPV4, 0x0A00_0105)
    item.access(True, model.REG_REC_VLAN, 12)
    assert item.table_command(model.table_command(model.CMD_INSERT, model.KEY_IPV4, 6)) == model.STATUS_DUPLICATE
    assert item.table.entries == 1


def test_reply_count_and_lease_update():
    item = configured_slice()
    item.table_command(model.table_command(model.CMD_INSERT, model.KEY_IPV4, 5))
    item.table_command(model.table_command(model.CMD_INSERT, model.KEY_MAC, 5))
    item.access(True, model.REG_REC_REPLY_COUNT, 0xFFFF)
    echo = model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), 1, 0x0A00_0105, 12)
    assert item.receive(echo) is not None
    options = model.dhcp_option(53, [5]) + model.dhcp_option(51, (77).to_bytes(4, "big")) + b"\xff"
    item.receive(dhcp(options))
    record = item.records[5]
    assert (record.reply_count, record.lease_time, record.lease_addr, record.lease_state) == (0, 77, 0x0A00_0105, 2)
    assert item.counters["dhcp_updates"] == 1 and item.counters["replies"] == 1


def test_unicast_request_to_other_mac_is_no_match():
    item = configured_slice()
    item.table_command(model.table_command(model.CMD_INSERT, model.KEY_IPV4, 5))
    echo = model.echo4_request(PEER_MAC, PEER_MAC, 1, 0x0A00_0105, 12)
    assert item.receive(echo) is None
    assert item.counters["drop_no_match"] == 1


def test_alias_in_preferred_slot_is_retried():
    item = model.Slice()
    rng = random.Random(5)
    first = model.solve_key(12, model.KEY_IPV6, 0x0200_0000_0000_0000, list(range(56)),
                            indices={0: 9, 1: 9, 2: 9, 3: 9}, rng=rng)
    second = model.solve_alias(first, list(range(56)), banks=(0, 1, 2, 3), rng=rng)[0]
    for host, key in ((1, first), (2, second)):
        record = item.records[host]
        record.vlan, record.ipv6, record.mac = 12, key & model.MASK64, HOST_MAC
        assert item.table_command(model.table_command(model.CMD_INSERT, model.KEY_IPV6, host)) == model.STATUS_OK
    for key in (first, second):
        request = model.echo6_request(PEER_MAC, model.mac_bytes(HOST_MAC), bytes(16),
                                      model.ipv6_address(LINK_LOCAL, key & model.MASK64), 12)
        assert item.receive(request) is not None
    assert item.counters["alias_retries"] == 1
    assert item.records[1].reply_count == 1 and item.records[2].reply_count == 1


# Cuckoo table
def test_cuckoo_invariant_over_random_inserts_and_deletes():
    rng = random.Random(21)
    table = model.CuckooTable()
    keys = {}
    present = set()
    free = [(host, key_type) for key_type in range(3) for host in range(512)]
    rng.shuffle(free)

    def key_of(host, key_type):
        return keys[(host, key_type)]

    def every_key_findable(current):
        for host, key_type in present:
            assert current.locate(keys[(host, key_type)], host), "host %d type %d lost" % (host, key_type)

    full = moves = 0
    for step in range(5000):
        if len(present) >= 1530 or (step > 2000 and rng.random() < 0.45):
            entry = rng.choice(sorted(present))
            assert table.delete(keys[entry], entry[0])
            present.discard(entry)
            free.append(entry)
            continue
        entry = free.pop(rng.randrange(len(free)))
        keys[entry] = model.make_key(rng.randrange(4), entry[1], rng.getrandbits(64 if entry[1] == 1 else 32))
        observer = every_key_findable if step % 25 == 0 else None
        status, count = table.insert(keys[entry], entry[0], key_of, observer)
        if status == model.STATUS_OK:
            present.add(entry)
            moves += count
        else:
            full += 1
            free.append(entry)
        assert table.entries == len(present)
    every_key_findable(table)
    for host, key_type in present:
        assert len(table.locate(keys[(host, key_type)], host)) == 1
    print("moves made: %d, entries: %d" % (moves, len(present)))
    assert moves > 20 and full == 0


def test_two_move_path_and_full_table():
    table = model.CuckooTable()
    keys = {}
    rng = random.Random(4)
    sets = [{bank: base + bank for bank in range(4)} for base in (0x10, 0x50, 0x90)]

    def solve(constraints):
        return model.solve_key(3, model.KEY_IPV6, 0, list(range(60)), indices=constraints, rng=rng)

    def add(host, key, expected_status=model.STATUS_OK):
        keys[host] = key
        status, moves = table.insert(key, host, lambda number, _: keys[number])
        assert status == expected_status
        return moves

    for host in range(8):
        add(host, solve(sets[0]))
    assert add(8, solve(sets[0]), model.STATUS_TABLE_FULL) == 0
    for host in range(8):
        bank = host // 2
        add(10 + host, solve({other: (sets[1] if other == bank else sets[0])[other] for other in range(4)}))
    for host in range(8):
        bank = host // 2
        add(20 + host, solve({other: (sets[2] if other == bank else sets[1])[other] for other in range(4)}))
    for host in range(8):
        table.delete(keys[host], host)
    assert add(30, solve(sets[2])) == 2
    for host, key in keys.items():
        if host >= 10:
            assert table.locate(key, host)


# Beat comparison
def test_comparison_rejects_a_corrupted_reply():
    request = model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), 1, 0x0A00_0105, 12, 100)
    reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
    expected = model.frame_to_beats(reply)
    assert model.compare_beats(expected, model.frame_to_beats(reply)) == []
    corrupted = bytearray(reply)
    corrupted[41] ^= 0x01
    problems = model.compare_beats(expected, model.frame_to_beats(bytes(corrupted)))
    assert len(problems) == 1 and problems[0].startswith("beat 2")
    assert model.compare_beats(expected, model.frame_to_beats(reply[:-1]))
    assert model.compare_beats(expected, model.frame_to_beats(reply)[:-1])


def test_beats_round_trip():
    frame = bytes(range(90))
    beats = model.frame_to_beats(frame)
    assert len(beats) == 6 and beats[-1].keep == 0x3FF and beats[-1].last
    assert not any(beat.last for beat in beats[:-1])
    assert beats[0].data & 0xFF == 0 and beats[0].data >> 120 == 15
    assert model.beats_to_frames(beats) == [frame]


# Top register map
def test_top_registers_and_write_count():
    top = model.Top()
    assert top.access(False, model.REG_TOP_ID) == (False, model.TOP_ID_VALUE)
    assert top.access(True, model.REG_SCRATCH, 0x1234) == (False, 0)
    assert top.access(False, model.REG_SCRATCH) == (False, 0x1234)
    assert top.access(True, model.slice_address(2, model.REG_ID), 1) == (True, 0)
    assert top.access(False, model.slice_address(2, model.REG_ID)) == (False, model.SLICE_ID_VALUE)
    assert top.access(False, 0x1000) == (True, 0)
    assert top.access(False, model.REG_WRITE_COUNT) == (False, 2)


# Case files
def test_case_files_have_the_stated_format(tmp_path):
    case = make_cases.case_dr14()
    case.write_files(str(tmp_path))
    folder = tmp_path / "dr14"
    widths = {"rx": 43, "tx": 40, "regs": 32}
    for name in ["rx0", "rx1", "rx2", "rx3", "tx0", "tx1", "tx2", "tx3", "regs"]:
        lines = (folder / (name + ".hex")).read_text().split()
        width = widths[name.rstrip("0123")]
        assert all(len(line) == width for line in lines)
        assert int(lines[-1], 16) == 0
        assert all(int(line, 16) != 0 for line in lines[:-1])
    rx = [int(line, 16) for line in (folder / "rx2.hex").read_text().split()[:-1]]
    assert all(word >> 168 == 1 for word in rx)
    assert sum(word >> 150 & 1 for word in rx) == 12
    tx = [int(line, 16) for line in (folder / "tx2.hex").read_text().split()[:-1]]
    assert sum(word >> 155 & 1 for word in tx) == 10


def test_generator_is_deterministic():
    first = make_cases.case_alias()
    second = make_cases.case_alias()
    assert first.script == second.script
    assert [stream.words for stream in first.streams] == [stream.words for stream in second.streams]


@pytest.mark.parametrize("make", make_cases.CASES, ids=lambda make: make.__name__[5:])
def test_case_segments_agree(make, tmp_path):
    case = make()
    case.write_files(str(tmp_path))
    folder = tmp_path / case.name
    starts = 0
    for word in case.script:
        op = word >> 124
        timed_reset = (op == make_cases.OP_EVENT and word >> 108 & 0xFFFF in (make_cases.EVENT_CORE_RESET, make_cases.EVENT_CORE_PULSE)
                       and word >> 92 & 0xFFFF != 0)
        starts += op in (make_cases.OP_START, make_cases.OP_WRITE_START) or timed_reset
    for name in ["rx0", "rx1", "rx2", "rx3", "tx0", "tx1", "tx2", "tx3"]:
        lines = (folder / (name + ".hex")).read_text().split()
        markers = sum(1 for line in lines if line[0] == "2")
        assert markers + 1 == max(starts, 1), name
    for port in range(4):
        frames = model.beats_to_frames(item[0] for item in case.expected[port] if item and item[0] != "repeat")
        assert all(len(frame) >= 64 for frame in frames)


def test_repeat_word_closes_its_segment():
    case = make_cases.case_flood()
    for port in range(4):
        words = case.streams[port].words
        assert words[-1] >> 168 == make_cases.MARK_REPEAT and words[-1] & 0xFFFFFFFF == 1025
        assert case.streams[port].frames == 8 * 1025
    assert case.expected[0][-1] == ("repeat", 1025)
    assert all(item[0] != "repeat" for port in (1, 2, 3) for item in case.expected[port] if item)
    assert case.slice(0).counters["replies"] == 8200
    stream = make_cases.Stream()
    stream.add(model.arp_request(b"\x02" * 6, 1, 2, 5), start=3)
    with pytest.raises(ValueError):
        stream.repeat(2, 8)
    stream.repeat(2, 7)
    with pytest.raises(ValueError):
        stream.add(model.arp_request(b"\x02" * 6, 1, 2, 5))


def test_frames_against_the_clear_follow_the_stated_window():
    case = make_cases.case_reset_core()
    assert all(case.slice(port).counters["drop_busy"] == 7 for port in range(4))
    case = make_cases.Case("window", "table", "", 1)
    case.core_reset(make_cases.EVENT_CORE_PULSE, 3, start_after=100)
    frame = model.arp_request(b"\x02" * 6, 1, 2, 5)
    case.send(0, frame, start=100)
    with pytest.raises(ValueError):
        case.send(0, frame, start=150)
    case.send(0, frame, start=220)
    assert case.slice(0).counters["drop_busy"] == 1 and case.slice(0).counters["rx_frames"] == 1


def test_record_layout():
    record = model.HostRecord(mac=0x0200_0000_0105, ipv4=0x0A00_0105, ipv6=0x0123_4567_89AB_CDEF, vlan=0xABC,
                              present=[True, False, True], lease_time=3600, lease_addr=0x0A00_0199,
                              lease_state=2, reply_count=0xBEEF)
    bits = record.to_bits()
    assert bits & (1 << 48) - 1 == 0x0200_0000_0105
    assert bits >> 48 & 0xFFFFFFFF == 0x0A00_0105
    assert bits >> 80 & model.MASK64 == 0x0123_4567_89AB_CDEF
    assert bits >> 144 & 0xFFF == 0xABC
    assert bits >> 156 & 0xF == 0b0101
    assert bits >> 160 & 0xFFFFFFFF == 3600
    assert bits >> 192 & 0xFFFFFFFF == 0x0A00_0199
    assert bits >> 224 & 0xFFFF == 2
    assert bits >> 240 == 0xBEEF
