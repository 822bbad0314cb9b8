#!/usr/bin/env python3
# Testbench case generator
#
# Writes tests/cases/NAME/{rx0..3.hex, tx0..3.hex, regs.hex} from the reference
# model. Every case is deterministic (fixed seeds), and the files are committed
# together with this generator. Each case names the bench run (+test=RUN) that
# loads it; the bench resets both clock domains before every case.
#
# Stream files hold one segment per op 5: a word with marker 2 closes a segment,
# the all-zero word closes the last. Marker 3 in a tx file marks a reply beat that
# may be missing. Op 3 ignores rdata and err, op 6 takes a time-out in core cycles
# in its address field, and op 7 is a bench event (code in addr, argument in wdata).

import argparse
import os
import random
import sys
from fractions import Fraction
from math import ceil

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hre_model as model
from hre_model import (KEY_IPV4, KEY_IPV6, KEY_MAC, STATUS_OK, STATUS_TABLE_FULL, STATUS_DUPLICATE,
                       STATUS_NOT_PRESENT, STATUS_BAD_COMMAND, CMD_INSERT, CMD_DELETE, LINK_LOCAL_PREFIX)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# 100 Gb/s at 1.0625 GHz: 0.08 ns a byte over a 0.941 ns cycle
CYCLES_PER_BYTE = Fraction(17, 200)
FRAME_OVERHEAD_BYTES = 24
MAX_BURST_BEATS = 16

# Cycle estimate figures (clk_core)
CYCLES_PER_ACCESS = 55
CORE_CYCLES_PER_REG_CYCLE = Fraction(1062500, 200000)
REPLY_LATENCY = 150

OP_WRITE = 1
OP_READ = 2
OP_READ_IGNORE = 3
OP_WAIT = 4
OP_START = 5
OP_WAIT_REPLIES = 6
OP_EVENT = 7
OP_END = 0

MARK_BEAT = 1
MARK_SEGMENT = 2
MARK_OPTIONAL = 3

EVENT_CORE_RESET = 1
EVENT_CORE_PULSE = 2
EVENT_REG_RESET = 3
EVENT_READY_HOLD = 4
EVENT_READY_RELEASE = 5

# Values that the bench's reset events leave behind
SCRATCH_AFTER_CORE_RESET = 0x5A5A_C002
SCRATCH_AFTER_CORE_PULSE = 0x5A5A_C004
SCRATCH_AFTER_REG_RESET = 0x5A5A_2004

GLOBAL_PREFIX = 0x2001_0DB8_0000_0000


class Stream:
    """Receive feed of one port: beats with the idle cycles ahead of each."""

    def __init__(self):
        self.words = []
        self.free_at = 0
        self.line_at = Fraction(0)
        self.frames = 0

    def close_segment(self):
        self.words.append(MARK_SEGMENT << 168)
        self.free_at = 0
        self.line_at = Fraction(0)

    def add(self, frame, start=None, tuser=False):
        if start is None:
            start = ceil(self.line_at)
        if start < self.free_at:
            raise ValueError("frame start %d overlaps the previous frame (free at %d)" % (start, self.free_at))
        beats = model.frame_to_beats(frame)
        cycle = start
        for number, beat in enumerate(beats):
            if len(beats) > MAX_BURST_BEATS:
                cycle = start + ceil(number * 16 * CYCLES_PER_BYTE)
            else:
                cycle = start + number
            gap = cycle - self.free_at
            if not 0 <= gap < 1 << 16:
                raise ValueError("gap %d out of range" % gap)
            word = 1 << 168 | gap << 152 | int(tuser and beat.last) << 151 | int(beat.last) << 150
            word |= beat.keep << 128 | beat.data
            self.words.append(word)
            self.free_at = cycle + 1
        # Charge the frame against the 100 Gb/s budget, so back-to-back bursts push later frames out
        self.line_at = max(self.line_at, Fraction(start)) + (len(frame) + FRAME_OVERHEAD_BYTES) * CYCLES_PER_BYTE
        self.frames += 1
        return start


class Case:
    def __init__(self, name, run, purpose, seed):
        self.name = name
        self.run = run
        self.purpose = purpose
        self.rng = random.Random(seed)
        self.top = model.Top()
        self.streams = [Stream() for _ in range(4)]
        self.expected = [[] for _ in range(4)]
        self.script = []
        self.timing = []
        self.estimate = Fraction(0)
        self.traffic_started_at = None
        self.accesses = 0
        self.segments = 0
        self.write_count_known = True
        self.inexact = set()

    # Register script
    def _op(self, op, address=0, wdata=0, rdata=0, err=False):
        word = op << 124 | (address & 0xFFFF) << 108 | (wdata & 0xFFFFFFFF) << 76
        word |= (rdata & 0xFFFFFFFF) << 44 | int(err) << 43
        self.script.append(word)

    def write(self, address, data, err=None):
        got_err, _ = self.top.access(True, address, data)
        if err is not None and err != got_err:
            raise AssertionError("%s: write %04x=%08x expected err %d, model gives %d" % (self.name, address, data, err, got_err))
        self._op(OP_WRITE, address, data, 0, got_err)
        self._access()
        return got_err

    def read(self, address, expect=None, ignore=False):
        err, rdata = self.top.access(False, address)
        if address == model.REG_WRITE_COUNT and not self.write_count_known:
            ignore = True
        if expect is not None and expect != rdata:
            raise AssertionError("%s: read %04x expected %08x, model gives %08x" % (self.name, address, expect, rdata))
        self._op(OP_READ_IGNORE if ignore else OP_READ, address, 0, rdata, err)
        self._access()
        return rdata

    def _access(self):
        self.accesses += 1
        self.estimate += CYCLES_PER_ACCESS

    def wait(self, reg_cycles):
        self._op(OP_WAIT, reg_cycles)
        self.estimate += reg_cycles * CORE_CYCLES_PER_REG_CYCLE

    def start_traffic(self):
        if self.segments:
            for port in range(4):
                self.streams[port].close_segment()
                self.expected[port].append(None)
        self.segments += 1
        self._op(OP_START)
        self.traffic_started_at = self.estimate

    def wait_replies(self, settle_reg_cycles=0, timeout=0):
        """Op 6: the bench waits for the segment, its replies and 200 cycles more."""
        self._op(OP_WAIT_REPLIES, timeout)
        traffic_end = max(stream.free_at for stream in self.streams) + REPLY_LATENCY + 200
        self.estimate = max(self.estimate, self.traffic_started_at + traffic_end)
        if settle_reg_cycles:
            self.wait(settle_reg_cycles)

    def event(self, code, argument=0):
        self._op(OP_EVENT, code, argument)

    def hold_ready(self, ports):
        self.event(EVENT_READY_HOLD, sum(1 << port for port in ports))

    def release_ready(self, ports):
        self.event(EVENT_READY_RELEASE, sum(1 << port for port in ports))

    def core_reset(self, code, cycles=0):
        """Bench core reset event; the bench leaves SCRATCH set and one write counted."""
        self.event(code, cycles)
        self.top.reset_core()
        self.top.scratch = SCRATCH_AFTER_CORE_RESET if code == EVENT_CORE_RESET else SCRATCH_AFTER_CORE_PULSE
        self.top.write_count = 1
        self.estimate += 600 + 8 * CYCLES_PER_ACCESS
        self.write_count_known = True

    def begin(self):
        self.read(model.REG_TOP_ID, model.TOP_ID_VALUE)

    def finish(self, ports=range(4)):
        for port in ports:
            self.read_counters(port)
        self.read(model.REG_WRITE_COUNT)
        self._op(OP_END)

    # Slice access
    def slice(self, port):
        return self.top.slices[port]

    def sw(self, port, register, data, err=None):
        return self.write(model.slice_address(port, register), data, err)

    def sr(self, port, register, expect=None):
        return self.read(model.slice_address(port, register), expect)

    def set_prefix(self, port, prefix):
        self.sw(port, model.REG_IPV6_PREFIX_LO, prefix & 0xFFFFFFFF, False)
        self.sw(port, model.REG_IPV6_PREFIX_HI, prefix >> 32, False)

    def host(self, port, index, vlan, mac=None, ipv4=None, ipv6=None, keys=()):
        self.sw(port, model.REG_REC_INDEX, index, False)
        if mac is not None:
            self.sw(port, model.REG_REC_MAC_LO, mac & 0xFFFFFFFF, False)
            self.sw(port, model.REG_REC_MAC_HI, mac >> 32, False)
        if ipv4 is not None:
            self.sw(port, model.REG_REC_IPV4, ipv4, False)
        if ipv6 is not None:
            self.sw(port, model.REG_REC_IPV6_LO, ipv6 & 0xFFFFFFFF, False)
            self.sw(port, model.REG_REC_IPV6_HI, ipv6 >> 32, False)
        self.sw(port, model.REG_REC_VLAN, vlan, False)
        for key_type in keys:
            self.insert(port, index, key_type)

    def command(self, port, op, key_type, index, status=STATUS_OK, moves=None):
        self.sw(port, model.REG_TABLE_CMD, model.table_command(op, key_type, index), status != STATUS_OK)
        table_status = self.slice(port).table_status
        if table_status & 0xF != status:
            raise AssertionError("%s: command %d/%d/%d gives status %d" % (self.name, op, key_type, index, table_status & 0xF))
        if moves is not None and table_status >> 8 != moves:
            raise AssertionError("%s: insert of host %d made %d moves, not %d" % (self.name, index, table_status >> 8, moves))

    def insert(self, port, index, key_type, status=STATUS_OK, moves=None):
        self.command(port, CMD_INSERT, key_type, index, status, moves)

    def delete(self, port, index, key_type, status=STATUS_OK):
        self.command(port, CMD_DELETE, key_type, index, status)

    def read_record(self, port, index, names=("flags", "lease_time", "lease_addr", "lease_state", "reply_count")):
        self.sw(port, model.REG_REC_INDEX, index, False)
        registers = {name: register for register, name in model.RECORD_FIELDS.items()}
        for name in names:
            self.sr(port, registers[name])

    def read_counters(self, port):
        self.sr(port, model.REG_STATUS, 0)
        self.sr(port, model.REG_TABLE_ENTRIES)
        for register in sorted(model.COUNTER_REGS):
            ignore = model.COUNTER_REGS[register] in self.inexact
            self.read(model.slice_address(port, register), ignore=ignore)

    # Traffic
    def send(self, port, frame, start=None, tuser=False, no_resource=False, optional=False):
        start = self.streams[port].add(frame, start, tuser)
        reply = self.slice(port).receive(frame, tuser, no_resource)
        if reply is not None:
            self.expected[port].extend((beat, optional) for beat in model.frame_to_beats(reply))
        return start, reply

    # Output
    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        written = []
        for port in range(4):
            path = os.path.join(folder, "rx%d.hex" % port)
            with open(path, "w") as handle:
                for word in self.streams[port].words:
                    handle.write("%043x\n" % word)
                handle.write("0" * 43 + "\n")
            written.append(path)
            path = os.path.join(folder, "tx%d.hex" % port)
            with open(path, "w") as handle:
                for item in self.expected[port]:
                    if item is None:
                        handle.write("%040x\n" % (MARK_SEGMENT << 156))
                        continue
                    beat, optional = item
                    mark = MARK_OPTIONAL if optional else MARK_BEAT
                    handle.write("%040x\n" % (mark << 156 | int(beat.last) << 155 | beat.keep << 128 | beat.data))
                handle.write("0" * 40 + "\n")
            written.append(path)
        path = os.path.join(folder, "regs.hex")
        with open(path, "w") as handle:
            for word in self.script:
                handle.write("%032x\n" % word)
            if not self.script or self.script[-1] >> 124 != OP_END:
                handle.write("0" * 32 + "\n")
        written.append(path)
        return written

    def summary(self):
        frames = [stream.frames for stream in self.streams]
        replies = [sum(item[0].last for item in port if item) for port in self.expected]
        return "%-12s run %-11s about %6d cycles, %4d register accesses, %d segments, frames %s, replies %s" % (
            self.name, self.run, int(self.estimate), self.accesses, max(self.segments, 1), frames, replies)


# Addresses used by the cases
def host_mac(port, index):
    return 0x0200_0000_0000 | port << 24 | index


def host_ipv4(port, index):
    return 0x0A00_0000 | port << 16 | index


def host_iid(port, index):
    return 0x0200_00FF_FE00_0000 | port << 16 | index


def peer_mac(port, number):
    return bytes.fromhex("02aa00%02x%04x" % (port, number))


def peer_ipv4(port, number):
    return 0xC0A8_0000 | (port << 8) | (number + 1)


def peer_ipv6(port, number, prefix=LINK_LOCAL_PREFIX):
    return model.ipv6_address(prefix, 0x02AA_00FF_FE00_0000 | port << 16 | number)


def solve_iid(vlan, rng, **constraints):
    key = model.solve_key(vlan, KEY_IPV6, 0x0200_0000_0000_0000, list(range(56)), rng=rng, **constraints)
    return key & model.MASK64


def solve_mac(vlan, rng, **constraints):
    key = model.solve_key(vlan, KEY_MAC, 0x0200_0000_0000, list(range(40)), rng=rng, **constraints)
    return key & model.MASK64


def solve_ipv4(vlan, rng, **constraints):
    key = model.solve_key(vlan, KEY_IPV4, 0, list(range(32)), rng=rng, **constraints)
    return key & 0xFFFFFFFF


class Requester:
    """Builds requests from one peer towards the emulated hosts of a port."""

    def __init__(self, case, port, number):
        self.case = case
        self.port = port
        self.mac = peer_mac(port, number)
        self.ipv4 = peer_ipv4(port, number)
        self.link_local = peer_ipv6(port, number)
        self.global_address = peer_ipv6(port, number, GLOBAL_PREFIX)
        self.sequence = 0

    def _next(self):
        self.sequence += 1
        return self.sequence

    def arp(self, target_ip, vlan, **options):
        return model.arp_request(self.mac, self.ipv4, target_ip, vlan, **options)

    def echo4(self, target_ip, target_mac, vlan, length=64, **options):
        sequence = self._next()
        return model.echo4_request(self.mac, model.mac_bytes(target_mac), self.ipv4, target_ip, vlan, length,
                                   ident=0x4000 | self.port, sequence=sequence, seed=sequence, **options)

    def echo6(self, prefix, iid, target_mac, vlan, length=66, **options):
        sequence = self._next()
        source = self.link_local if prefix == LINK_LOCAL_PREFIX else self.global_address
        return model.echo6_request(self.mac, model.mac_bytes(target_mac), source, model.ipv6_address(prefix, iid),
                                   vlan, length, ident=0x6000 | self.port, sequence=sequence, seed=sequence, **options)

    def ns(self, prefix, iid, vlan, **options):
        source = self.link_local if prefix == LINK_LOCAL_PREFIX else self.global_address
        return model.ns_request(self.mac, source, model.ipv6_address(prefix, iid), vlan, **options)


# Case: workload (run test=workload)
def case_workload():
    case = Case("workload", "workload", "sustained mixed requests on all four ports, one every 7 cycles", 101)
    case.begin()
    requests = 150
    hosts = {}

    # Give the two hosts on the second VLAN the IPv4 addresses of two on the first
    for port in range(4):
        case.set_prefix(port, GLOBAL_PREFIX | port << 16)
        hosts[port] = []
        for number in range(8):
            index = (3 + 67 * number + 5 * port) % 512
            vlan = 100 + port if number < 6 else 200 + port
            prefix = LINK_LOCAL_PREFIX if number % 2 else GLOBAL_PREFIX | port << 16
            entry = dict(index=index, vlan=vlan, mac=host_mac(port, index), ipv4=host_ipv4(port, number % 6 + 1),
                         iid=host_iid(port, index), prefix=prefix)
            case.host(port, index, vlan, entry["mac"], entry["ipv4"], entry["iid"], keys=(KEY_IPV4, KEY_IPV6))
            hosts[port].append(entry)
    case.start_traffic()
    for port in range(4):
        peers = [Requester(case, port, number) for number in range(4)]
        kinds = case.rng.choices(["arp", "echo4", "ns", "echo6"], weights=[35, 35, 15, 15], k=requests)
        for number, kind in enumerate(kinds):
            entry = case.rng.choice(hosts[port])
            peer = case.rng.choice(peers)
            if kind == "arp":
                frame = peer.arp(entry["ipv4"], entry["vlan"])
            elif kind == "echo4":
                frame = peer.echo4(entry["ipv4"], entry["mac"], entry["vlan"])
            elif kind == "ns":
                frame = peer.ns(entry["prefix"], entry["iid"], entry["vlan"])
            else:
                frame = peer.echo6(entry["prefix"], entry["iid"], entry["mac"], entry["vlan"],
                                   length=case.rng.randrange(66, 81))
            start, reply = case.send(port, frame, start=7 * number)
            assert reply is not None
    case.wait_replies()
    for port in range(4):
        for entry in hosts[port][:2]:
            case.read_record(port, entry["index"], ("reply_count",))
    case.finish()
    return case


# Case: 256-byte echo requests at line rate (run test=stalls)
def case_echo256():
    case = Case("echo256", "stalls", "256-byte echo requests at 100 Gb/s on all ports, under tready stalls", 102)
    case.begin()
    hosts = {}
    for port in range(4):
        hosts[port] = []
        for number in range(2):
            index = 40 + 300 * number + port
            vlan = 300 + port
            case.host(port, index, vlan, host_mac(port, index), host_ipv4(port, index), host_iid(port, index),
                      keys=(KEY_IPV4, KEY_IPV6))
            hosts[port].append((index, vlan))
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 1)
        for number in range(40):
            index, vlan = hosts[port][number % 2]
            length = 256 if number % 8 else case.rng.choice([241, 250, 255])
            if number % 3 == 2:
                frame = peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), host_mac(port, index), vlan, length)
            else:
                frame = peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan, length)
            case.send(port, frame)
    case.timing.append("random tx{p}_tready stalls of 1 to 20 cycles on all four ports, each stall of s "
                       "cycles followed by at least 3*s+10 ready cycles (the feed is at 100 Gb/s, so a "
                       "lower ready share would overflow the eight slots and drop requests)")
    case.wait_replies()
    case.finish()
    return case


def dhcp_options(message_type, lease_time, extra=b"", before=b"", end=True):
    options = bytes(before)
    options += model.dhcp_option(53, [message_type])
    options += model.dhcp_option(51, lease_time.to_bytes(4, "big"))
    options += model.dhcp_option(54, model.ipv4_bytes(0x0A00_00FE))
    options += bytes(extra)
    if end:
        options += b"\xff"
    return options


SERVER_MAC = 0x02DD_0000_00FE
SERVER_IP = 0x0A00_00FE


# Case: DHCP offers and acks (run test=dhcp)
def case_dhcp():
    case = Case("dhcp", "dhcp", "DHCP offer/ack decoding, DR-9 ack, pad options, no-match and drops", 103)
    case.begin()
    port = 0
    vlan = 410
    clients = [5, 260, 77, 400]
    for index in clients:
        case.host(port, index, vlan, host_mac(port, index), host_ipv4(port, index), keys=(KEY_MAC, KEY_IPV4))
    other_port = 3
    case.host(other_port, 9, 420, host_mac(other_port, 9), keys=(KEY_MAC,))
    case.start_traffic()

    def dhcp(client_mac, your_ip, options, port=port, vlan=vlan, **extra):
        return model.dhcp_frame(SERVER_MAC, client_mac, SERVER_IP, your_ip, vlan, options, **extra)

    # Offer then the DR-9 ack with every option ahead of 51 and 53
    first = host_mac(port, clients[0])
    case.send(port, dhcp(first, 0x0A00_0105, dhcp_options(2, 3600)))
    dr9 = model.dhcp_option(1, [255, 255, 255, 0]) + model.dhcp_option(3, [10, 0, 1, 1])
    dr9 += model.dhcp_option(6, [10, 0, 1, 2, 10, 0, 1, 3]) + model.dhcp_option(15, b"lab.example")
    dr9 += model.dhcp_option(28, [10, 0, 1, 255]) + model.dhcp_option(42, [10, 0, 1, 4])
    dr9 += model.dhcp_option(51, (86400).to_bytes(4, "big")) + model.dhcp_option(53, [5]) + b"\xff"
    case.send(port, dhcp(first, 0x0A00_0105, dr9))

    # Repeated options: the last complete occurrence wins
    second = host_mac(port, clients[1])
    repeated = model.dhcp_option(53, [2]) + model.dhcp_option(51, (100).to_bytes(4, "big"))
    repeated += model.dhcp_option(51, (7200).to_bytes(4, "big")) + model.dhcp_option(53, [5]) + b"\xff"
    repeated += model.dhcp_option(51, (1).to_bytes(4, "big"))
    case.send(port, dhcp(second, 0x0A00_0106, repeated, dst_mac=model.mac_bytes(second)))

    # Option cut off by the frame end is ignored
    cut = dhcp(host_mac(port, clients[3]), 0x0A00_0107, dhcp_options(2, 5000, end=False) + bytes([51, 4, 0, 0]))
    case.send(port, cut)

    # Unknown client, missing lease time, wrong message type, bad FCS, wrong unicast MAC
    case.send(port, dhcp(0x0200_1234_5678, 0x0A00_0108, dhcp_options(5, 600)))
    case.send(port, dhcp(first, 0x0A00_0109, model.dhcp_option(53, [5]) + b"\xff"))
    case.send(port, dhcp(first, 0x0A00_0109, dhcp_options(6, 600)))
    case.send(port, dhcp(first, 0x0A00_0109, dhcp_options(5, 600)), tuser=True)
    case.send(port, dhcp(first, 0x0A00_0109, dhcp_options(5, 600), dst_mac=peer_mac(port, 9)))
    case.send(port, dhcp(first, 0x0A00_0109, dhcp_options(5, 600), op=1))
    case.send(port, dhcp(first, 0x0A00_0109, dhcp_options(5, 600), dst_port=67))

    # Decode 200 pad options while ARP requests follow every 7 cycles
    third = host_mac(port, clients[2])
    padded_options = bytes(200) + dhcp_options(5, 43200)
    start, _ = case.send(port, dhcp(third, 0x0A00_010A, padded_options))
    peer = Requester(case, port, 2)
    first_arp = case.streams[port].free_at
    for number in range(30):
        target = clients[number % 4]
        case.send(port, peer.arp(host_ipv4(port, target), vlan), start=first_arp + 7 * number)

    # Another slice on its own VLAN
    case.send(other_port, dhcp(host_mac(other_port, 9), 0x0A03_0009, dhcp_options(2, 999), vlan=420))
    case.send(other_port, dhcp(host_mac(other_port, 9), 0x0A03_0009, dhcp_options(5, 1999), vlan=410))
    case.wait_replies()
    for index in clients:
        case.read_record(port, index)
    case.read_record(other_port, 9)
    case.finish((port, other_port))
    return case


# Case: record read-modify-write race (run test=dhcp)
def case_rmw():
    case = Case("rmw", "dhcp", "echo requests back to back with DHCP acks and a register write on one record (DR-6)", 104)
    case.begin()
    port = 1
    vlan = 510
    index = 5
    twin = 261
    case.host(port, index, vlan, host_mac(port, index), host_ipv4(port, index), keys=(KEY_IPV4, KEY_MAC))
    case.host(port, twin, vlan, host_mac(port, twin), host_ipv4(port, twin), keys=(KEY_IPV4,))
    case.sw(port, model.REG_REC_INDEX, index, False)
    case.sw(port, model.REG_REC_REPLY_COUNT, 0xFFF0, False)
    case.start_traffic()

    # Run a register write to the same record while the requests stream
    case.sw(port, model.REG_REC_IPV6_LO, 0x1234_5678, False)
    case.sw(port, model.REG_REC_LEASE_ADDR, 0x0A01_0063, False)
    peer = Requester(case, port, 3)
    start = 0
    for round_number in range(8):
        for number in range(4):
            target = twin if number == 2 else index
            case.send(port, peer.echo4(host_ipv4(port, target), host_mac(port, target), vlan), start=start + 4 * number)
        lease = 1000 * (round_number + 1)
        case.send(port, model.dhcp_frame(SERVER_MAC, host_mac(port, index), SERVER_IP, 0x0A01_0000 | round_number, vlan,
                                         dhcp_options(5 if round_number % 2 else 2, lease)))
        start = case.streams[port].free_at + 1
        for number in range(4):
            case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan), start=start + 4 * number)
        start = case.streams[port].free_at + 40
    case.timing.append("the two register writes after op 5 must finish within 600 cycles of traffic start, "
                       "ahead of the last DHCP ack")
    case.wait_replies()
    case.read_record(port, index, ("ipv6_lo", "lease_time", "lease_addr", "lease_state", "reply_count"))
    case.read_record(port, twin, ("reply_count", "lease_state"))
    case.finish((port,))
    return case


# Case: tag alias (run test=alias)
def case_alias():
    case = Case("alias", "alias", "keys sharing buckets and tag, alias in the preferred slot, inserts under load (DR-5)", 105)
    case.begin()
    port = 2
    vlan = 620
    rng = case.rng
    slice_model = case.slice(port)

    # Blockers fill A's banks 1 to 3, so A can only go to bank 0
    a_indices = [0x11, 0x22, 0x33, 0x44]
    blocker_set = {0: 0x55, 1: a_indices[1], 2: a_indices[2], 3: a_indices[3]}
    for number in range(4):
        index = 100 + number
        iid = solve_iid(vlan, rng, indices=blocker_set)
        mac = solve_mac(vlan, rng, indices=blocker_set)
        case.host(port, index, vlan, mac, None, iid, keys=(KEY_IPV6, KEY_MAC))
    a_ipv4 = solve_ipv4(vlan, rng, indices=dict(enumerate(a_indices)))
    a_key = model.make_key(vlan, KEY_IPV4, a_ipv4)
    b_key = model.solve_alias(a_key, list(range(32)), banks=(0,), rng=rng)[0]
    b_ipv4 = b_key & 0xFFFFFFFF
    case.host(port, 120, vlan, host_mac(port, 120), a_ipv4, keys=(KEY_IPV4,))
    case.host(port, 121, vlan, host_mac(port, 121), b_ipv4, keys=(KEY_IPV4,))
    assert [place[0] for place in slice_model.table.locate(a_key, 120)] == [0]

    # C and D share every index and the tag; E aliases both and is no host
    common = {0: 0x66, 1: 0x77, 2: 0x88, 3: 0x99}
    c_key = model.solve_key(vlan, KEY_IPV6, 0x0200_0000_0000_0000, list(range(56)), indices=common, rng=rng)
    d_key, e_key = model.solve_alias(c_key, list(range(56)), banks=(0, 1, 2, 3), count=2, rng=rng)
    case.host(port, 130, vlan, host_mac(port, 130), None, c_key & model.MASK64, keys=(KEY_IPV6,))
    case.host(port, 131, vlan, host_mac(port, 131), None, d_key & model.MASK64, keys=(KEY_IPV6,))

    # Fillers for the C/D buckets, inserted while traffic runs
    fillers = []
    for number in range(4):
        index = 140 + number
        iid = solve_iid(vlan, rng, indices=common)
        mac = solve_mac(vlan, rng, indices=common)
        case.host(port, index, vlan, mac, None, iid)
        fillers.append(index)
    case.start_traffic()
    for index in fillers[:3]:
        case.insert(port, index, KEY_IPV6)
        case.insert(port, index, KEY_MAC)
    case.insert(port, fillers[3], KEY_IPV6, STATUS_TABLE_FULL)
    case.sr(port, model.REG_TABLE_STATUS, STATUS_TABLE_FULL)

    peer = Requester(case, port, 4)
    for number in range(20):
        case.send(port, peer.echo6(LINK_LOCAL_PREFIX, c_key & model.MASK64, host_mac(port, 130), vlan))
        case.send(port, peer.ns(LINK_LOCAL_PREFIX, d_key & model.MASK64, vlan))
        case.send(port, peer.arp(a_ipv4, vlan))
        case.send(port, peer.echo4(b_ipv4, host_mac(port, 121), vlan))
        if number % 4 == 0:
            case.send(port, peer.echo6(LINK_LOCAL_PREFIX, e_key & model.MASK64, host_mac(port, 130), vlan))
        case.streams[port].line_at += 20
    case.wait_replies()
    case.read_record(port, 130, ("reply_count",))
    case.read_record(port, 131, ("reply_count",))
    case.read_record(port, 121, ("reply_count",))
    case.finish((port,))
    return case


# Case: forced displacement under load (run test=table)
def case_moves():
    case = Case("moves", "table", "two-move displacement under load, TABLE_FULL, deletes and inserts", 106)
    case.begin()
    port = 1
    vlan = 730
    rng = case.rng
    w_set = {0: 0x10, 1: 0x20, 2: 0x30, 3: 0x40}
    y_set = {0: 0x50, 1: 0x60, 2: 0x70, 3: 0x80}
    n_set = {0: 0x90, 1: 0xA0, 2: 0xB0, 3: 0xC0}

    # W blockers (MAC keys of hosts 0-7) fill W; a ninth W key finds no path
    macs = [solve_mac(vlan, rng, indices=w_set) for _ in range(9)]
    p_iids = []
    for bank in range(4):
        for _ in range(2):
            constraints = {other: w_set[other] for other in range(4) if other != bank}
            constraints[bank] = y_set[bank]
            p_iids.append(solve_iid(vlan, rng, indices=constraints))
    o_iids = []
    for bank in range(4):
        for _ in range(2):
            constraints = {other: y_set[other] for other in range(4) if other != bank}
            constraints[bank] = n_set[bank]
            o_iids.append(solve_iid(vlan, rng, indices=constraints))
    n_iid = solve_iid(vlan, rng, indices=n_set)

    for number in range(8):
        case.host(port, number, vlan, macs[number], None, p_iids[number], keys=(KEY_MAC,))
    case.host(port, 8, vlan, macs[8], None, o_iids[0])
    case.insert(port, 8, KEY_MAC, STATUS_TABLE_FULL, moves=0)

    # P keys are forced into Y, then O keys into N's buckets
    for number in range(8):
        case.insert(port, number, KEY_IPV6, moves=0)
    for number in range(8):
        index = 8 + number
        if number:
            case.host(port, index, vlan, host_mac(port, index), None, o_iids[number])
        case.insert(port, index, KEY_IPV6, moves=0)
    case.host(port, 16, vlan, host_mac(port, 16), None, n_iid)
    case.sr(port, model.REG_TABLE_ENTRIES, 24)
    case.start_traffic()

    # Free W under load, then insert N, which must move one O and one P
    for number in range(8):
        case.delete(port, number, KEY_MAC)
    case.insert(port, 16, KEY_IPV6, moves=2)
    case.sr(port, model.REG_TABLE_STATUS, 2 << 8)

    peer = Requester(case, port, 5)
    macs_by_host = {number: macs[number] for number in range(9)}
    for number in range(9, 17):
        macs_by_host[number] = host_mac(port, number)
    iids = {number: p_iids[number] for number in range(8)}
    iids.update({8 + number: o_iids[number] for number in range(8)})
    iids[16] = n_iid

    def requests(hosts, count, spacing):
        for number in range(count):
            index = hosts[number % len(hosts)]
            if number % 2:
                frame = peer.echo6(LINK_LOCAL_PREFIX, iids[index], macs_by_host[index], vlan)
            else:
                frame = peer.ns(LINK_LOCAL_PREFIX, iids[index], vlan)
            case.send(port, frame, start=spacing * number)

    # Ask for every O and P host at line rate while they move
    requests(list(range(16)), 320, 7)
    case.wait_replies()
    case.sr(port, model.REG_TABLE_MOVES, 2)
    case.sr(port, model.REG_TABLE_ENTRIES, 17)

    # Every key, N included, after the moves
    case.start_traffic()
    requests(list(range(17)), 68, 9)
    case.wait_replies()

    # Deleted keys get no reply, the rest still do
    case.delete(port, 16, KEY_IPV6)
    case.delete(port, 8, KEY_IPV6)
    case.start_traffic()
    requests(list(range(8, 17)), 36, 9)
    case.wait_replies()
    case.insert(port, 8, KEY_IPV6, moves=0)
    case.sr(port, model.REG_TABLE_STATUS, 0)
    case.sr(port, model.REG_TABLE_ENTRIES, 16)
    case.finish((port,))
    return case


# Case: record write under a live key (run test=table)
def case_dr11():
    case = Case("dr11", "table", "record writes refused under live keys, then delete, write and insert (DR-11)", 107)
    case.begin()
    port = 3
    vlan = 840
    rng = case.rng
    z_set = {0: 0x0A, 1: 0x1A, 2: 0x2A, 3: 0x3A}
    n_set = {0: 0xCA, 1: 0xDA, 2: 0xEA, 3: 0xFA}

    # Z blockers: IPv6 and MAC keys of hosts 300-303
    for number in range(4):
        index = 300 + number
        case.host(port, index, vlan, solve_mac(vlan, rng, indices=z_set), None, solve_iid(vlan, rng, indices=z_set),
                  keys=(KEY_IPV6, KEY_MAC))

    # Occupants: IPv4 and IPv6 keys of hosts 10-13, forced into N's buckets
    occupants = []
    for number in range(4):
        index = 10 + number
        bank_v4 = number
        bank_v6 = (number + 2) % 4
        v4 = {other: z_set[other] for other in range(4)}

        # The IPv4 hash matrix has rank 31, so step the bucket until the IPv4 key exists
        while True:
            v4[bank_v4] = n_set[bank_v4]
            try:
                solve_ipv4(vlan, None, indices=v4)
                break
            except ValueError:
                n_set[bank_v4] += 1
        v6 = {other: z_set[other] for other in range(4)}
        v6[bank_v6] = n_set[bank_v6]
        ipv4 = solve_ipv4(vlan, rng, indices=v4)
        iid = solve_iid(vlan, rng, indices=v6)
        case.host(port, index, vlan, host_mac(port, index), ipv4, iid, keys=(KEY_IPV4, KEY_IPV6))
        occupants.append(dict(index=index, ipv4=ipv4, iid=iid, mac=host_mac(port, index)))

    # Refused and accepted record writes
    for entry in occupants:
        case.sw(port, model.REG_REC_INDEX, entry["index"], False)
        case.sw(port, model.REG_REC_IPV4, entry["ipv4"] ^ 0x0100, True)
        case.sw(port, model.REG_REC_IPV6_HI, (entry["iid"] >> 32) ^ 1, True)
        case.sw(port, model.REG_REC_VLAN, vlan + 1, True)
    case.sw(port, model.REG_REC_INDEX, 10, False)
    case.sw(port, model.REG_REC_IPV6_LO, occupants[0]["iid"] & 0xFFFFFFFF ^ 0x80, True)
    case.sw(port, model.REG_REC_FLAGS, 0, True)
    new_mac = 0x0200_0000_ABCD
    case.sw(port, model.REG_REC_MAC_LO, new_mac & 0xFFFFFFFF, False)
    case.sw(port, model.REG_REC_MAC_HI, new_mac >> 32, False)
    occupants[0]["mac"] = new_mac
    case.sw(port, model.REG_REC_LEASE_TIME, 77, False)
    case.read_record(port, 10, ("ipv4", "ipv6_lo", "ipv6_hi", "vlan", "flags", "mac_lo", "lease_time"))

    # Free Z, then N needs exactly one move of an occupant
    for number in range(4):
        case.delete(port, 300 + number, KEY_IPV6)
        case.delete(port, 300 + number, KEY_MAC)
    n_iid = solve_iid(vlan, rng, indices=n_set)
    case.host(port, 20, vlan, host_mac(port, 20), None, n_iid)
    case.insert(port, 20, KEY_IPV6, moves=1)
    case.sr(port, model.REG_TABLE_STATUS, 1 << 8)

    # Command errors
    case.insert(port, 10, KEY_IPV4, STATUS_DUPLICATE)
    case.host(port, 21, vlan, host_mac(port, 21), occupants[1]["ipv4"])
    case.insert(port, 21, KEY_IPV4, STATUS_DUPLICATE)
    case.delete(port, 21, KEY_IPV4, STATUS_NOT_PRESENT)
    case.sr(port, model.REG_TABLE_STATUS, STATUS_NOT_PRESENT)
    case.sw(port, model.REG_TABLE_CMD, model.table_command(0, KEY_IPV4, 21), True)
    case.sw(port, model.REG_TABLE_CMD, model.table_command(3, KEY_IPV4, 21), True)
    case.sw(port, model.REG_TABLE_CMD, model.table_command(CMD_INSERT, 3, 21), True)
    case.sr(port, model.REG_TABLE_STATUS, STATUS_BAD_COMMAND)
    case.start_traffic()

    # Under load: host 11 drops its IPv4 key, takes a new address and inserts it
    old_ipv4 = occupants[1]["ipv4"]
    new_ipv4 = host_ipv4(port, 11)
    case.sw(port, model.REG_REC_INDEX, 11, False)
    case.sw(port, model.REG_REC_IPV4, new_ipv4, True)
    case.delete(port, 11, KEY_IPV4)
    case.sw(port, model.REG_REC_IPV4, new_ipv4, False)
    case.insert(port, 11, KEY_IPV4)
    occupants[1]["ipv4"] = new_ipv4

    peer = Requester(case, port, 6)
    for number in range(120):
        step = number % 8
        entry = occupants[(0, 0, 1, 2, 2, 3, 3, 0)[step]]
        if step == 7:
            frame = peer.echo6(LINK_LOCAL_PREFIX, n_iid, host_mac(port, 20), vlan)
        elif step in (1, 2, 4):
            frame = peer.echo6(LINK_LOCAL_PREFIX, entry["iid"], entry["mac"], vlan)
        elif step == 6:
            frame = peer.ns(LINK_LOCAL_PREFIX, entry["iid"], vlan)
        elif step == 3:
            frame = peer.echo4(entry["ipv4"], entry["mac"], vlan)
        else:
            frame = peer.arp(entry["ipv4"], vlan)
        case.send(port, frame, start=10 * number)
    case.wait_replies()

    # The old address is gone and the new one answers
    case.start_traffic()
    for number in range(8):
        target = new_ipv4 if number % 2 else old_ipv4
        case.send(port, peer.arp(target, vlan), start=10 * number)
    case.send(port, peer.arp(occupants[0]["ipv4"], vlan))
    case.wait_replies()
    case.read_record(port, 11, ("ipv4", "flags", "reply_count"))
    case.read_record(port, 10, ("reply_count",))
    case.finish((port,))
    return case


def configure_port_hosts(case, port, vlan, count, base):
    entries = []
    for number in range(count):
        index = base + number * 97 % 512
        case.host(port, index, vlan, host_mac(port, index), host_ipv4(port, index), host_iid(port, index),
                  keys=(KEY_IPV4, KEY_IPV6))
        entries.append(index)
    return entries


# Case: back-to-back 5-beat requests (run test=frames)
def case_dr12():
    case = Case("dr12", "frames", "bursts of back-to-back 5-beat echo v6 requests while replies stream (DR-12)", 108)
    case.begin()
    ports = (0, 2)
    hosts = {port: configure_port_hosts(case, port, 900 + port, 4, 11 + port) for port in ports}
    case.start_traffic()
    for port in ports:
        peer = Requester(case, port, 7)
        for burst in range(30):
            start = ceil(case.streams[port].line_at) if burst else 0
            for number in range(3):
                index = hosts[port][(burst + number) % 4]
                length = 80 if (burst + number) % 5 else 66
                frame = peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), host_mac(port, index), 900 + port, length)
                case.send(port, frame, start=start + 5 * number)
    case.wait_replies()
    case.finish(ports)
    return case


# Case: long frame between pending requests (run test=frames)
def case_dr13():
    case = Case("dr13", "frames", "1,518-byte frames between pending requests, writes stop at the slot end (DR-13)", 109)
    case.begin()
    port = 1
    vlan = 1001
    hosts = configure_port_hosts(case, port, vlan, 2, 20)
    case.set_prefix(port, GLOBAL_PREFIX)
    peer = Requester(case, port, 8)
    stranger = Requester(case, port, 9)

    def request(number):
        index = hosts[number % 2]
        kind = number % 4
        if kind == 0:
            return peer.arp(host_ipv4(port, index), vlan)
        if kind == 1:
            return peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan)
        if kind == 2:
            return peer.ns(GLOBAL_PREFIX, host_iid(port, index), vlan)
        return peer.echo6(GLOBAL_PREFIX, host_iid(port, index), host_mac(port, index), vlan, 80)

    case.hold_ready((port,))
    case.start_traffic()
    case.wait(57)
    case.release_ready((port,))
    for number in range(5):
        case.send(port, request(number), start=7 * number)
    case.send(port, stranger.echo4(0x0A09_0909, 0x0200_0909_0909, vlan, 1518))
    for number in range(5, 7):
        case.send(port, request(number))
    udp = model.tagged_header(model.mac_bytes(0x0200_0909_0909), stranger.mac, vlan, model.ETHERTYPE_IPV4)
    udp += model.ipv4_header(stranger.ipv4, 0x0A09_0909, 17, 1500) + bytes((7 * n + 3) & 0xFF for n in range(1480))
    case.send(port, udp)
    for number in range(7, 12):
        case.send(port, request(number))
    case.wait_replies()
    case.finish((port,))
    return case


# Case: DHCP ack while every slot holds a reply (run test=dhcp)
def case_dr14():
    case = Case("dr14", "dhcp", "DHCP ack while all eight slots hold replies; lease updated, ninth request dropped (DR-14)", 110)
    case.begin()
    port = 2
    vlan = 1102
    index = 33
    case.host(port, index, vlan, host_mac(port, index), host_ipv4(port, index), keys=(KEY_IPV4, KEY_MAC))
    case.hold_ready((port,))
    case.start_traffic()
    case.wait(113)
    case.release_ready((port,))
    peer = Requester(case, port, 10)
    for number in range(8):
        case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan, 256))
    case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan, 256), no_resource=True)
    case.send(port, model.dhcp_frame(SERVER_MAC, host_mac(port, index), SERVER_IP, 0x0A02_0021, vlan,
                                     dhcp_options(5, 123456)))
    for number in range(2):
        case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan), start=900 + 7 * number)
    case.timing.append("tx2_tready is held low for about 600 cycles from op 5 (events 4 and 5); the ninth echo "
                       "request (ends near cycle 210) must find all eight slots taken, which holds while the "
                       "reply path below the frame buffer keeps fewer than 16 beats")
    case.wait_replies()
    case.read_record(port, index)
    case.finish((port,))
    return case


# Case: neighbor discovery and DAD (run test=frames)
def case_nd():
    case = Case("nd", "frames", "NS to link-local and global targets, DAD NS, prefix rule", 111)
    case.begin()
    port = 3
    vlan = 1203
    prefix = GLOBAL_PREFIX | 0x0003_0000
    case.set_prefix(port, prefix)
    hosts = configure_port_hosts(case, port, vlan, 3, 50)
    case.start_traffic()
    peer = Requester(case, port, 11)
    unspecified = bytes(16)
    for index in hosts:
        iid = host_iid(port, index)
        target_ll = model.ipv6_address(LINK_LOCAL_PREFIX, iid)
        target_global = model.ipv6_address(prefix, iid)
        case.send(port, model.ns_request(peer.mac, unspecified, target_ll, vlan))
        case.send(port, model.ns_request(peer.mac, unspecified, target_global, vlan))
        case.send(port, model.ns_request(peer.mac, peer.link_local, target_ll, vlan))
        case.send(port, model.ns_request(peer.mac, peer.link_local, target_ll, vlan, source_option=False))
        case.send(port, model.ns_request(peer.mac, peer.link_local, target_ll, vlan, dst=target_ll,
                                         dst_mac=model.mac_bytes(host_mac(port, index))))
        case.send(port, model.ns_request(peer.mac, model.ipv6_address(prefix, 0x77), target_global, vlan,
                                         trailing=bytes([14, 1, 1, 2, 3, 4, 5, 6]) + bytes(range(40))))
        case.send(port, peer.echo6(prefix, iid, host_mac(port, index), vlan, 72))

    # Prefix rule, hop limit, wrong unicast MAC and a missing key
    iid = host_iid(port, hosts[0])
    other_prefix = GLOBAL_PREFIX | 0x0009_0000
    case.send(port, peer.ns(other_prefix, iid, vlan))
    case.send(port, peer.echo6(other_prefix, iid, host_mac(port, hosts[0]), vlan))
    case.send(port, peer.ns(LINK_LOCAL_PREFIX, iid, vlan, hop_limit=254))
    case.send(port, peer.echo6(LINK_LOCAL_PREFIX, iid, host_mac(port, hosts[1]), vlan))
    case.send(port, peer.ns(LINK_LOCAL_PREFIX, iid ^ 0x10, vlan))
    case.send(port, peer.ns(LINK_LOCAL_PREFIX, iid, vlan + 1))
    case.wait_replies()
    case.finish((port,))
    return case


# Case: classification drops on every port (run test=frames)
def case_classify():
    case = Case("classify", "frames", "frames that are not requests, bad FCS, long requests and no-match on all ports", 112)
    case.begin()
    for port in range(4):
        vlan = 1300 + port
        hosts = configure_port_hosts(case, port, vlan, 2, 60 + port)
        peer = Requester(case, port, 12)
        index = hosts[0]
        ipv4 = host_ipv4(port, index)
        mac = host_mac(port, index)
        frames = []
        frames.append((peer.arp(ipv4, vlan), False))
        untagged = bytearray(peer.arp(ipv4, vlan))
        untagged[12:14] = b"\x88\xa8"
        frames.append((bytes(untagged), False))
        reply_op = bytearray(peer.arp(ipv4, vlan))
        reply_op[25] = 2
        frames.append((bytes(reply_op), False))
        frames.append((peer.echo4(ipv4, mac, vlan), True))
        frames.append((peer.echo4(ipv4, mac, vlan, 300), False))
        frames.append((peer.echo4(ipv4, mac, vlan, flags_offset=0x2000), False))
        frames.append((peer.echo4(ipv4, mac, vlan, icmp_type=13), False))
        frames.append((peer.echo4(ipv4, mac, vlan + 1), False))
        frames.append((peer.echo4(ipv4, 0x0200_0000_0001, vlan), False))
        frames.append((peer.echo4(ipv4, mac, vlan, 256), False))
        frames.append((peer.arp(ipv4 + 0x100, vlan), False))
        udp6 = bytearray(peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), mac, vlan))
        udp6[24] = 17
        frames.append((bytes(udp6), False))
        long_ns = peer.ns(LINK_LOCAL_PREFIX, host_iid(port, index), vlan, trailing=bytes(180))
        frames.append((long_ns, False))
        frames.append((peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), mac, vlan, 256), False))
        frames.append((peer.echo4(host_ipv4(port, hosts[1]), host_mac(port, hosts[1]), vlan), False))
        case.rng.shuffle(frames)
        for frame, tuser in frames:
            case.send(port, frame, tuser=tuser)
    case.sw(0, model.REG_ID, 1, True)
    case.sw(0, 0x0FF, 1, True)
    case.sr(0, 0x0FF, 0)
    case.write(model.REG_SCRATCH, 0x5A5A_A5A5, False)
    case.read(model.REG_SCRATCH, 0x5A5A_A5A5)
    case.start_traffic()
    case.wait_replies()
    case.finish()
    return case


# Case: records writable after reset (run test=table)
def case_after_reset():
    case = Case("after_reset", "table", "records read zero and are writable after a core reset", 113)
    case.begin()
    indices = (0, 5, 255, 256, 261, 511)
    for port in range(4):
        case.sr(port, model.REG_ID, model.SLICE_ID_VALUE)
        case.sr(port, model.REG_TABLE_ENTRIES, 0)
    for port in (0, 3):
        for index in indices:
            case.read_record(port, index, ("mac_lo", "ipv4", "ipv6_hi", "vlan", "flags", "lease_state", "reply_count"))
    for port in range(4):
        for index in indices[port % 2::2]:
            case.host(port, index, 1400 + port, host_mac(port, index), host_ipv4(port, index), host_iid(port, index),
                      keys=(KEY_IPV4,))
        case.read_record(port, indices[port % 2], ("mac_lo", "mac_hi", "ipv4", "ipv6_lo", "vlan", "flags"))
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 13)
        for index in indices[port % 2::2]:
            case.send(port, peer.arp(host_ipv4(port, index), 1400 + port))
            case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), 1400 + port))
    case.wait_replies()
    case.finish()
    return case


# Case: delete while requests for the key are in flight (run test=table)
def case_delete_race():
    case = Case("delete_race", "table", "delete of a key while requests for it stream; the replies form a prefix", 117)
    case.begin()
    port = 0
    vlan = 1800
    hosts = configure_port_hosts(case, port, vlan, 2, 30)
    target, other = hosts
    peer = Requester(case, port, 15)

    # Any prefix of these replies may arrive, depending on where the delete lands
    case.start_traffic()
    for number in range(60):
        frame = peer.echo4(host_ipv4(port, target), host_mac(port, target), vlan)
        case.send(port, frame, start=7 * number, optional=True)
    case.delete(port, target, KEY_IPV4)
    case.wait_replies()
    case.inexact = {"replies", "drop_no_match"}
    case.sr(port, model.REG_TABLE_ENTRIES, 3)
    case.read_record(port, target, ("flags",))
    case.sw(port, model.REG_REC_INDEX, target, False)
    case.read(model.slice_address(port, model.REG_REC_REPLY_COUNT), ignore=True)

    # After the delete response the key never answers
    case.start_traffic()
    for number in range(6):
        index = other if number % 2 else target
        case.send(port, peer.arp(host_ipv4(port, index), vlan), start=7 * number)
    case.wait_replies()
    case.finish((port,))
    return case


def mixed_request(peer, port, index, vlan, kind, length=64):
    mac = host_mac(port, index)
    if kind == "arp":
        return peer.arp(host_ipv4(port, index), vlan, length=length)
    if kind == "echo4":
        return peer.echo4(host_ipv4(port, index), mac, vlan, length)
    if kind == "ns":
        return peer.ns(LINK_LOCAL_PREFIX, host_iid(port, index), vlan)
    return peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), mac, vlan, max(length, 66))


def mixed_traffic(case, hosts, vlans, count, spacing, first=0, lengths=(64,)):
    for port in range(4):
        peer = Requester(case, port, 14)
        for number in range(count):
            kind = ("arp", "echo4", "ns", "echo6")[(number + port) % 4]
            index = hosts[port][number % len(hosts[port])]
            length = lengths[number % len(lengths)]
            case.send(port, mixed_request(peer, port, index, vlans[port], kind, length),
                      start=first + spacing * number)


# Case: slow and late tready (run test=tready_late)
def case_tready_late():
    case = Case("tready_late", "tready_late", "replies under a sink that raises tready only after tvalid", 114)
    case.begin()
    vlans = [1500 + port for port in range(4)]
    hosts = {port: configure_port_hosts(case, port, vlans[port], 2, 70 + port) for port in range(4)}
    case.start_traffic()
    mixed_traffic(case, hosts, vlans, 16, 64, lengths=(64, 256, 100, 180, 64, 241))
    case.wait_replies()
    case.finish()
    return case


POST_RESET_COUNTERS = {"rx_frames", "rx_requests", "drop_no_match", "drop_no_resource", "drop_other",
                       "drop_error", "drop_busy"}


# Case: core resets in traffic and during an access (run test=reset_core)
def case_reset_core():
    case = Case("reset_core", "reset_core", "core reset in mid-traffic and a short one during an access (DR-2, DR-8)", 115)
    case.begin()
    vlans = [1600 + port for port in range(4)]

    def configure():
        return {port: configure_port_hosts(case, port, vlans[port], 2, 80 + port) for port in range(4)}

    hosts = configure()

    # Frames keep arriving through the reset and the clear that follows it
    case.start_traffic()
    mixed_traffic(case, hosts, vlans, 40, 10)
    mixed_traffic(case, hosts, vlans, 5, 10, first=700)
    case.core_reset(EVENT_CORE_RESET)
    case.inexact = set(POST_RESET_COUNTERS)
    for port in range(4):
        case.sr(port, model.REG_TABLE_ENTRIES, 0)
        case.read_record(port, hosts[port][0], ("flags", "ipv4", "reply_count"))

    # Records take writes right after the clear
    hosts = configure()
    case.start_traffic()
    mixed_traffic(case, hosts, vlans, 20, 12)
    case.wait_replies()
    for port in range(4):
        case.read_counters(port)
    case.read(model.REG_SCRATCH, SCRATCH_AFTER_CORE_RESET)

    # A short reset with no traffic leaves every counter exact again
    case.core_reset(EVENT_CORE_PULSE, 3)
    case.inexact = set()
    case.read(model.REG_SCRATCH, SCRATCH_AFTER_CORE_PULSE)
    hosts = configure()
    case.start_traffic()
    mixed_traffic(case, hosts, vlans, 20, 12)
    case.wait_replies()
    case.finish()
    return case


# Case: register-port resets while traffic runs (run test=reset_reg)
def case_reset_reg():
    case = Case("reset_reg", "reset_reg", "register-port resets at five phases of an access while traffic runs (DR-2)", 116)
    case.begin()
    vlans = [1700 + port for port in range(4)]
    hosts = {port: configure_port_hosts(case, port, vlans[port], 2, 90 + port) for port in range(4)}
    case.start_traffic()
    case.event(EVENT_REG_RESET)
    case.top.scratch = SCRATCH_AFTER_REG_RESET
    case.write_count_known = False
    mixed_traffic(case, hosts, vlans, 150, 10)
    case.wait_replies()
    case.read(model.REG_SCRATCH, SCRATCH_AFTER_REG_RESET)
    case.finish()
    return case


CASES = [case_workload, case_echo256, case_dhcp, case_rmw, case_alias, case_moves, case_dr11,
         case_dr12, case_dr13, case_dr14, case_nd, case_classify, case_after_reset, case_delete_race, case_tready_late,
         case_reset_core, case_reset_reg]


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    runs = {}
    for make in CASES:
        case = make()
        if arguments.names and case.name not in arguments.names:
            continue
        for path in case.write_files(arguments.out):
            print("wrote %s" % os.path.relpath(path, REPOSITORY))
        print(case.summary())
        for note in case.timing:
            print("  bench timing: %s" % note)
        runs.setdefault(case.run, []).append(case)
    for run, cases in runs.items():
        total = sum(int(case.estimate) for case in cases)
        print("run test=%s: %s, about %d cycles" % (run, " ".join(case.name for case in cases), total))


if __name__ == "__main__":
    main()
