diff --git a/model/hre_model.py b/model/hre_model.py
--- a/model/hre_model.py
+++ b/model/hre_model.py
@@ -12,6 +12,8 @@ ETHERTYPE_IPV6 = 0x86DD
 DHCP_OPTIONS_START = 286
 MAX_REQUEST_BYTES = 256
 NA_LENGTH = 90
+ECHO_REPLY_TTL = 64
+ECHO_REPLY_HOP_LIMIT = 64
 
 KIND_ARP = 0
 KIND_NS = 1
@@ -557,6 +559,14 @@ def incremental_checksum(old_checksum, old_word, new_word):
     return ~total & 0xFFFF
 
 
+def reply_header_checksum(old_checksum, ttl, protocol):
+    """IPv4 header checksum after the TTL becomes ECHO_REPLY_TTL, by equation 3.
+
+    The request's checksum is updated whether or not it was correct.
+    """
+    return incremental_checksum(old_checksum, ttl << 8 | protocol, ECHO_REPLY_TTL << 8 | protocol)
+
+
 # Frame fields
 def be16(frame, offset):
     return frame[offset] << 8 | frame[offset + 1]
@@ -715,6 +725,8 @@ def build_reply(kind, request, host_mac, dad=False):
         reply = bytearray(request)
         reply[0:6] = request[6:12]
         reply[6:12] = host
+        reply[26] = ECHO_REPLY_TTL
+        reply[28:30] = reply_header_checksum(be16(request, 28), request[26], request[27]).to_bytes(2, "big")
         reply[30:34] = request[34:38]
         reply[34:38] = request[30:34]
         reply[38] = 0
@@ -725,6 +737,7 @@ def build_reply(kind, request, host_mac, dad=False):
         reply = bytearray(request)
         reply[0:6] = request[6:12]
         reply[6:12] = host
+        reply[25] = ECHO_REPLY_HOP_LIMIT
         reply[26:42] = request[42:58]
         reply[42:58] = request[26:42]
         reply[58] = 129
diff --git a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1538,6 +1538,102 @@ def case_classify():
     return case
 
 
+# TTL and old header checksum of the echo requests that meet the edges of the update: the
+# worked cases, three more whose sum is 0x1FFFF so that a second fold is needed, and a grid
+# of TTLs and checksums around 0, 64 and 255
+ECHO_TTL_WORKED = ((128, 0xB861), (0, 0x0000), (0, 0xFFFF), (1, 0x0001), (63, 0x00FF), (255, 0x0000),
+                   (255, 0x4000), (64, 0x1234), (64, 0x0000), (64, 0xFFFF))
+ECHO_TTL_SECOND_FOLD = ((0, 0x3FFF), (1, 0x3EFF), (32, 0x1FFF))
+ECHO_TTL_GRID = (0, 1, 63, 64, 65, 128, 254, 255)
+ECHO_CHECKSUM_GRID = (0x0000, 0xFFFF, 0x0001, 0xFFFE, 0x3FFF, 0x4000, 0x7FFF, 0xBFFF)
+
+
+def with_header_checksum(frame, checksum, correct):
+    """The echo request with the given IPv4 header checksum. A correct header gets the
+    identification that makes the checksum right."""
+    frame = bytearray(frame)
+    frame[28:30] = checksum.to_bytes(2, "big")
+    if correct:
+        frame[22:24] = bytes(2)
+        frame[22:24] = (0xFFFF - model.ones_sum(frame[18:38])).to_bytes(2, "big")
+    return bytes(frame)
+
+
+def cut_echo6(frame, length):
+    """An ICMPv6 echo request cut to length bytes, with the payload length to match."""
+    frame = bytearray(frame[:length])
+    frame[22:24] = (length - 58).to_bytes(2, "big")
+    return bytes(frame)
+
+
+# Case: echo replies with TTL and hop limit 64 (run test=frames)
+def case_echo_ttl():
+    case = Case("echo_ttl", "frames", "echo requests of every TTL, hop limit and length, header checksums at the "
+                "edges of the update, between ARP requests and solicitations, all ports", 130)
+    case.begin()
+    rng = case.rng
+    vlans = [3500 + port for port in range(4)]
+    hosts = {port: configure_port_hosts(case, port, vlans[port], 2, 170 + port) for port in range(4)}
+    peers = [Requester(case, port, 37) for port in range(4)]
+
+    # List the echo requests as kind, length, TTL or hop limit, header checksum and whether it is right
+    echoes = []
+    edges = list(ECHO_TTL_WORKED + ECHO_TTL_SECOND_FOLD)
+    edges += [(ttl, checksum) for ttl in ECHO_TTL_GRID for checksum in ECHO_CHECKSUM_GRID]
+    for ttl, checksum in edges:
+        echoes.append(("echo4", rng.randrange(64, 257), ttl, checksum, False))
+        if checksum != 0xFFFF:
+            echoes.append(("echo4", rng.randrange(64, 257), ttl, checksum, True))
+
+    # Give every length from 64 to 256 bytes and every TTL and hop limit once, with correct headers
+    for kind in ("echo4", "echo6"):
+        limits = list(range(256))
+        rng.shuffle(limits)
+        lengths = list(range(64, 257))
+        lengths += [rng.randrange(64, 257) for _ in range(len(limits) - len(lengths))]
+        for length, limit in zip(lengths, limits):
+            echoes.append((kind, length, limit, None, True))
+    rng.shuffle(echoes)
+
+    # Send them round the ports at line rate, with an ARP request or a solicitation after every other one
+    case.start_traffic()
+    middle = len(echoes) // 8
+    for number, (kind, length, limit, checksum, correct) in enumerate(echoes):
+        port = number % 4
+        round_number = number // 4
+        peer = peers[port]
+        vlan = vlans[port]
+        index = hosts[port][round_number % 2]
+        mac = host_mac(port, index)
+        if kind == "echo4":
+            frame = peer.echo4(host_ipv4(port, index), mac, vlan, length, ttl=limit)
+            if checksum is not None:
+                frame = with_header_checksum(frame, checksum, correct)
+        else:
+            frame = peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), mac, vlan, max(length, 66), hop_limit=limit)
+            if length < 66:
+                frame = cut_echo6(frame, length)
+        case.send(port, frame)
+        if round_number % 2:
+            if round_number % 4 == 1:
+                case.send(port, peer.arp(host_ipv4(port, index), vlan, length=rng.randrange(64, 257)))
+            else:
+                case.send(port, peer.ns(LINK_LOCAL_PREFIX, host_iid(port, index), vlan, trailing=bytes(rng.randrange(151))))
+
+        # Drop echo requests for no host and a long one halfway through
+        if round_number == middle:
+            stranger = 0x0A7F_0000 | port
+            case.send(port, peer.echo4(stranger, mac, vlan, ttl=0))
+            case.send(port, peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, 99), mac, vlan, 66 + 16 * port, hop_limit=1))
+            case.send(port, peer.echo4(host_ipv4(port, index), mac, vlan, 257, ttl=255))
+    case.wait_replies()
+    for port in range(4):
+        for index in hosts[port]:
+            case.read_record(port, index, ("reply_count",))
+    case.finish()
+    return case
+
+
 # Case: counters past bit 13 (run test=frames)
 def case_flood():
     case = Case("flood", "frames", "8,200 frames a port, so the counters that they touch pass 8,192", 118)
@@ -2076,7 +2172,7 @@ CASES = [case_workload, case_echo256, case_dhcp, case_rmw, case_alias, case_move
          case_dr12, case_dr13, case_dr14, case_nd, case_classify, case_after_reset, case_delete_race, case_tready_late,
          case_reset_core, case_reset_reg, case_flood, case_dhcp_sweep, case_long_path, case_move_race, case_insert_race,
          case_duplicate_sweep, case_count_forward, case_record_address, case_throttle, case_overload, case_full_table,
-         case_chain_reset]
+         case_chain_reset, case_echo_ttl]
 
 
 def main():
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -147,6 +147,194 @@ def test_na_checksum_verifies():
         assert model.be16(reply, 60) == full_icmpv6_checksum(reply)
 
 
+# Header checksum after the TTL update
+def header_sum(header):
+    """One's complement sum of the 16-bit words, each carry added back at once."""
+    total = 0
+    for position in range(0, len(header), 2):
+        total += header[position] << 8 | header[position + 1]
+        if total >> 16:
+            total = (total & 0xFFFF) + 1
+    return total
+
+
+def full_header_checksum(header):
+    header = bytearray(header)
+    header[10:12] = b"\x00\x00"
+    return 0xFFFF - header_sum(header)
+
+
+def modular_update(checksum, ttl, protocol):
+    """Equation 3 as arithmetic modulo 0xFFFF, whose result never takes the form 0xFFFF."""
+    return (checksum + (ttl << 8 | protocol) - (64 << 8 | protocol)) % 0xFFFF
+
+
+def random_header(rng, ttl, protocol=1):
+    header = bytearray(rng.getrandbits(8) for _ in range(20))
+    header[0] = 0x45
+    header[8] = ttl
+    header[9] = protocol
+    header[10:12] = full_header_checksum(header).to_bytes(2, "big")
+    return bytes(header)
+
+
+def echo4_with_header_checksum(ttl, checksum, length=64):
+    request = bytearray(model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), 0x0A00_0001, 0x0A00_0105, 100,
+                                            length, ttl=ttl))
+    request[28:30] = checksum.to_bytes(2, "big")
+    return bytes(request)
+
+
+# Worked cases of the interface: TTL, old and new checksum, and the sum before its carries
+# are added back where the table states it
+WORKED_CASES = [
+    (128, 0xB861, 0xF861, 0x1079D),
+    (0, 0x0000, 0xBFFF, 0x23FFE),
+    (0, 0xFFFF, 0xBFFF, None),
+    (1, 0x0001, 0xC100, 0x23EFD),
+    (63, 0x00FF, 0xFFFE, 0x1FFFF),
+    (255, 0x0000, 0xBF00, None),
+    (255, 0x4000, 0xFF00, 0x100FE),
+    (64, 0x1234, 0x1234, None),
+    (64, 0x0000, 0x0000, None),
+    (64, 0xFFFF, 0x0000, None),
+]
+
+
+@pytest.mark.parametrize("ttl, old, new, total", WORKED_CASES,
+                         ids=["ttl%d-%04x" % (row[0], row[1]) for row in WORKED_CASES])
+def test_worked_cases_of_the_ttl_update(ttl, old, new, total):
+    assert model.reply_header_checksum(old, ttl, 1) == new
+    if total is not None:
+        assert (~old & 0xFFFF) + (~(ttl << 8 | 1) & 0xFFFF) + (64 << 8 | 1) == total
+    request = echo4_with_header_checksum(ttl, old, 100)
+    reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
+    assert reply[26] == 64 and reply[27] == 1
+    assert model.be16(reply, 28) == new
+    assert reply[18:26] == request[18:26] and reply[42:] == request[42:]
+
+
+@pytest.mark.parametrize("ttl", [0, 1, 32, 63])
+def test_second_fold(ttl):
+    # The sum is 0x1FFFF, so adding its carry back carries once more
+    old = (64 - ttl) * 256 - 1
+    assert (~old & 0xFFFF) + (~(ttl << 8 | 1) & 0xFFFF) + (64 << 8 | 1) == 0x1FFFF
+    assert model.reply_header_checksum(old, ttl, 1) == 0xFFFE == modular_update(old, ttl, 1)
+
+
+def test_ttl_update_against_modular_arithmetic():
+    rng = random.Random(41)
+    edges = [0x0000, 0x0001, 0x00FF, 0x3FFF, 0x4000, 0x7FFF, 0x8000, 0xBFFF, 0xC000, 0xFFFE, 0xFFFF]
+    for ttl in range(256):
+        for old in edges + [rng.getrandbits(16) for _ in range(64)]:
+            protocol = rng.getrandbits(8)
+            assert model.reply_header_checksum(old, ttl, protocol) == modular_update(old, ttl, protocol)
+
+
+@pytest.mark.parametrize("ttl", [0, 1, 63, 64, 65, 255])
+def test_ttl_update_every_old_checksum(ttl):
+    for old in range(0x10000):
+        new = model.reply_header_checksum(old, ttl, 1)
+        assert new != 0xFFFF
+        if ttl == 64:
+            assert new == (0 if old == 0xFFFF else old)
+        else:
+            assert new == modular_update(old, ttl, 1)
+
+
+def test_ttl_update_equals_full_recomputation():
+    rng = random.Random(42)
+    for ttl in range(256):
+        for _ in range(20):
+            protocol = 1 if rng.getrandbits(1) else rng.getrandbits(8)
+            header = random_header(rng, ttl, protocol)
+            assert header_sum(header) == 0xFFFF
+            updated = bytearray(header)
+            updated[8] = 64
+            old = model.be16(header, 10)
+            assert model.reply_header_checksum(old, ttl, protocol) == full_header_checksum(updated)
+
+
+def test_echo4_reply_header_equals_full_recomputation():
+    rng = random.Random(43)
+    for ttl in range(256):
+        request = model.echo4_request(PEER_MAC, model.mac_bytes(HOST_MAC), rng.getrandbits(32), rng.getrandbits(32),
+                                      rng.getrandbits(12), rng.randrange(64, 257), ident=rng.getrandbits(16),
+                                      sequence=rng.getrandbits(16), seed=rng.getrandbits(8), ttl=ttl)
+        reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
+        assert reply[26] == 64
+        assert model.be16(reply, 28) == full_header_checksum(reply[18:38])
+        assert header_sum(reply[18:38]) == 0xFFFF
+        assert model.be16(reply, 40) == full_icmpv4_checksum(reply)
+
+
+def test_wrong_header_checksum_stays_wrong_by_the_same_difference():
+    rng = random.Random(44)
+    for _ in range(2000):
+        ttl = rng.getrandbits(8)
+        request = echo4_with_header_checksum(ttl, rng.getrandbits(16), rng.randrange(64, 257))
+        reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
+        assert header_sum(reply[18:38]) % 0xFFFF == header_sum(request[18:38]) % 0xFFFF
+
+
+def test_echo6_reply_hop_limit_for_every_request_hop_limit():
+    source = model.ipv6_address(LINK_LOCAL, 0x99)
+    destination = model.ipv6_address(LINK_LOCAL, 0x0105)
+    for hop_limit in range(256):
+        request = model.echo6_request(PEER_MAC, model.mac_bytes(HOST_MAC), source, destination, 5, 66 + hop_limit % 191,
+                                      hop_limit=hop_limit)
+        reply = model.build_reply(model.KIND_ECHO6, request, HOST_MAC)
+        assert reply[25] == 64 and reply[24] == 58
+        assert model.be16(reply, 60) == full_icmpv6_checksum(reply)
+
+
+def test_arp_and_na_replies_keep_their_bytes():
+    arp = model.arp_request(PEER_MAC, 0x0A00_0001, 0x0A00_0105, 100, length=90)
+    reply = model.build_reply(model.KIND_ARP, arp, HOST_MAC)
+    assert reply[24:26] == bytes([0, 2]) and reply[26:32] == model.mac_bytes(HOST_MAC)
+    ns = model.ns_request(PEER_MAC, model.ipv6_address(LINK_LOCAL, 0x99), model.ipv6_address(LINK_LOCAL, 0x0105), 9)
+    assert model.build_reply(model.KIND_NS, ns, HOST_MAC)[25] == 255
+
+
+def sent_frames(case, port):
+    beats = [model.Beat(word & (1 << 128) - 1, word >> 128 & 0xFFFF, bool(word >> 150 & 1))
+             for word in case.streams[port].words if word >> 168 == make_cases.MARK_BEAT]
+    return model.beats_to_frames(beats)
+
+
+def test_echo_ttl_case_reaches_every_edge():
+    case = make_cases.case_echo_ttl()
+    frames = [frame for port in range(4) for frame in sent_frames(case, port)]
+    parsed = [model.classify(frame) for frame in frames]
+    echo4 = [frame for frame, item in zip(frames, parsed) if item.kind == model.KIND_ECHO4 and item.drop is None]
+    echo6 = [frame for frame, item in zip(frames, parsed) if item.kind == model.KIND_ECHO6 and item.drop is None]
+    kinds = {item.kind for item in parsed if item.drop is None}
+    assert {model.KIND_ARP, model.KIND_NS} <= kinds
+    assert any(item.drop == "error" for item in parsed)
+
+    # Every length, TTL and hop limit
+    assert {len(frame) for frame in echo4} == set(range(64, 257))
+    assert {len(frame) for frame in echo6} == set(range(64, 257))
+    assert {frame[26] for frame in echo4} == set(range(256))
+    assert {frame[25] for frame in echo6} == set(range(256))
+
+    # Worked cases, old checksums 0x0000 and 0xFFFF, carries of 1 and 2 and a second fold
+    pairs = {(frame[26], model.be16(frame, 28)) for frame in echo4}
+    assert {(ttl, old) for ttl, old, _, _ in WORKED_CASES} <= pairs
+    totals = {(~old & 0xFFFF) + (~(ttl << 8 | 1) & 0xFFFF) + (64 << 8 | 1) for ttl, old in pairs}
+    assert {total >> 16 for total in totals} == {0, 1, 2}
+    assert 0x1FFFF in totals
+    for old in (0x0000, 0xFFFF):
+        assert {ttl for ttl, checksum in pairs if checksum == old} >= {0, 1, 64, 255}
+
+    # Every worked case with a wrong header, and with a correct one where a header can have it
+    right = {(frame[26], model.be16(frame, 28)) for frame in echo4 if header_sum(frame[18:38]) == 0xFFFF}
+    wrong = {(frame[26], model.be16(frame, 28)) for frame in echo4 if header_sum(frame[18:38]) != 0xFFFF}
+    for ttl, old, _, _ in WORKED_CASES:
+        assert (ttl, old) in wrong
+        assert (ttl, old) in right or old == 0xFFFF
+
+
 # Replies
 def test_arp_reply_bytes():
     request = model.arp_request(PEER_MAC, 0x0A00_0001, 0x0A00_0105, 100)
@@ -168,12 +356,13 @@ def test_echo4_reply_bytes():
     reply = model.build_reply(model.KIND_ECHO4, request, HOST_MAC)
     assert len(reply) == len(request)
     assert reply[0:6] == PEER_MAC and reply[6:12] == model.mac_bytes(HOST_MAC)
-    assert reply[12:30] == request[12:30]
+    assert reply[12:26] == request[12:26] and reply[27] == request[27]
+    assert reply[26] == 64 and header_sum(reply[18:38]) == 0xFFFF
     assert reply[30:34] == request[34:38] and reply[34:38] == request[30:34]
     assert reply[38] == 0 and reply[39] == 0
     assert reply[42:] == request[42:]
     changed = [position for position in range(len(reply)) if reply[position] != request[position]]
-    assert all(position < 12 or 30 <= position < 42 for position in changed)
+    assert all(position < 12 or position in (26, 28, 29) or 30 <= position < 42 for position in changed)
 
 
 def test_echo6_reply_bytes():
@@ -182,8 +371,9 @@ def test_echo6_reply_bytes():
     request = model.echo6_request(PEER_MAC, model.mac_bytes(HOST_MAC), source, destination, 5, 80, hop_limit=3)
     reply = model.build_reply(model.KIND_ECHO6, request, HOST_MAC)
     assert len(reply) == 80
+    assert reply[12:25] == request[12:25]
     assert reply[26:42] == destination and reply[42:58] == source
-    assert reply[58] == 129 and reply[25] == 3
+    assert reply[58] == 129 and reply[25] == 64
     assert reply[62:] == request[62:]
 
 
