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
# may be missing. A word with marker 4 at the end of a segment, before its closing
# word, repeats the segment's beats (bits 31 to 0 give the count in all), in rx and
# tx alike. Op 3 ignores rdata and err, op 6 takes a time-out in core cycles in its
# address field, and op 7 is a bench event (code in addr, argument in wdata, and for
# event 8 the TABLE_CMD value in the rdata field). Op 8 waits for a falling clk_reg
# edge and then addr core cycles. Op 9 is a write that
# also starts the next segment in the first core cycle after its reg_ack rises, and
# the core reset events start the next segment wdata[31:16] core cycles after
# rst_core_n rises when that field is not 0. Both count as an op 5.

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
OP_ALIGN = 8
OP_WRITE_START = 9
OP_END = 0

MARK_BEAT = 1
MARK_SEGMENT = 2
MARK_OPTIONAL = 3
MARK_REPEAT = 4

# Frames whose first beat reaches rx{p} this many core cycles after rst_core_n rises
# are discarded by the clear (before) or handled (from), with a margin of our own
CLEAR_DISCARDS_BEFORE = 250
CLEAR_HANDLES_FROM = 300
CLEAR_MARGIN = 20

EVENT_CORE_RESET = 1
EVENT_CORE_PULSE = 2
EVENT_REG_RESET = 3
EVENT_READY_HOLD = 4
EVENT_READY_RELEASE = 5
EVENT_READY_PATTERN = 6
EVENT_MEASURE = 7
EVENT_COMMAND_RESET = 8

# Throughput checks of EVENT_MEASURE
MEASURE_NO_DROP = 1
MEASURE_DROP = 2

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
        self.segment_words = 0
        self.segment_frames = 0
        self.repeated = False
        self.span = 0

    def close_segment(self):
        self.words.append(MARK_SEGMENT << 168)
        self.free_at = 0
        self.line_at = Fraction(0)
        self.segment_words = 0
        self.segment_frames = 0
        self.repeated = False
        self.span = 0

    def repeat(self, count, period):
        """Stream the segment's beats count times in all, one pass every period cycles.

        The driver waits the first beat's gap again after the last beat, so each pass
        starts as many cycles after the one before as the segment's last beat ends after
        its start.
        """
        if self.repeated or not self.segment_words:
            raise ValueError("a segment repeats once, and only when it has beats")
        if self.free_at != period:
            raise ValueError("a pass ends at cycle %d, not at the period %d" % (self.free_at, period))
        self.words.append(MARK_REPEAT << 168 | count)
        self.frames += self.segment_frames * (count - 1)
        self.repeated = True
        self.span = period * count

    def add(self, frame, start=None, tuser=False):
        if self.repeated:
            raise ValueError("no frame may follow a repeat word in its segment")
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
            self.segment_words += 1
            self.free_at = cycle + 1
        # Charge the frame against the 100 Gb/s budget, so back-to-back bursts push later frames out
        self.line_at = max(self.line_at, Fraction(start)) + (len(frame) + FRAME_OVERHEAD_BYTES) * CYCLES_PER_BYTE
        self.frames += 1
        self.segment_frames += 1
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
        self.release_offset = None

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

    def _open_segment(self, release_offset=None):
        if self.segments:
            for port in range(4):
                self.streams[port].close_segment()
                self.expected[port].append(None)
        self.segments += 1
        self.traffic_started_at = self.estimate
        self.release_offset = release_offset

    def start_traffic(self):
        self._open_segment()
        self._op(OP_START)

    def align(self, core_cycles=0):
        """Op 8: a falling clk_reg edge, then core_cycles more."""
        self._op(OP_ALIGN, core_cycles)
        self.estimate += core_cycles + 3

    def write_then_start(self, address, data, err=None):
        """Op 9: the write, and the next segment from the core cycle after its reg_ack."""
        got_err, _ = self.top.access(True, address, data)
        if err is not None and err != got_err:
            raise AssertionError("%s: write %04x=%08x expected err %d, model gives %d" % (self.name, address, data, err, got_err))
        self._access()
        self._open_segment()
        self._op(OP_WRITE_START, address, data, 0, got_err)
        return got_err

    def command_then_start(self, port, op, key_type, index, status=STATUS_OK):
        self.write_then_start(model.slice_address(port, model.REG_TABLE_CMD), model.table_command(op, key_type, index),
                              status != STATUS_OK)
        if self.slice(port).table_status & 0xF != status:
            raise AssertionError("%s: command %d/%d/%d gives status %d" % (self.name, op, key_type, index,
                                                                         self.slice(port).table_status & 0xF))

    def wait_replies(self, settle_reg_cycles=0, timeout=0):
        """Op 6: the bench waits for the segment, its replies and 200 cycles more."""
        self._op(OP_WAIT_REPLIES, timeout)
        traffic_end = max(max(stream.free_at, stream.span) for stream in self.streams) + REPLY_LATENCY + 200
        self.estimate = max(self.estimate, self.traffic_started_at + traffic_end)
        if settle_reg_cycles:
            self.wait(settle_reg_cycles)

    def event(self, code, argument=0):
        self._op(OP_EVENT, code, argument)

    def hold_ready(self, ports):
        self.event(EVENT_READY_HOLD, sum(1 << port for port in ports))

    def release_ready(self, ports):
        self.event(EVENT_READY_RELEASE, sum(1 << port for port in ports))

    def core_reset(self, code, cycles=0, start_after=0):
        """Bench core reset event; the bench leaves SCRATCH set and one write counted.

        With start_after, the bench starts the next segment that many core cycles after
        rst_core_n rises, and the frames of that segment are sent against the clear.
        """
        self.event(code, cycles | start_after << 16)
        self.top.reset_core()
        self.top.scratch = SCRATCH_AFTER_CORE_RESET if code == EVENT_CORE_RESET else SCRATCH_AFTER_CORE_PULSE
        self.top.write_count = 1
        self.estimate += 600 + 8 * CYCLES_PER_ACCESS
        self.write_count_known = True
        if start_after:
            self._open_segment(release_offset=start_after)

    def ready_pattern(self, low, period):
        """tready low for low cycles of every period on every port, for the rest of the case."""
        self.event(EVENT_READY_PATTERN, low | period << 8)

    def measure(self, mode):
        """The bench prints the case's cycles per reply at its end and checks it by mode."""
        self.event(EVENT_MEASURE, mode)

    def command_reset(self, port, op, key_type, index, delay, cycles=3):
        """TABLE_CMD write hit by a core reset delay core cycles after reg_req rises.

        The access ends with reg_err and the command has no effect that outlasts the
        reset, so the model only resets. The bench then waits until every slice has
        cleared its table.
        """
        command = model.table_command(op, key_type, index)
        self._op(OP_EVENT, EVENT_COMMAND_RESET, delay | cycles << 16 | port << 24, command)
        self.top.reset_core()
        self.write_count_known = True
        self.accesses += 1
        self.estimate += 600 + 4 * CYCLES_PER_ACCESS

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
        if self.release_offset is not None:
            # The driver puts the first beat on the pins one cycle after the segment starts
            arrival = self.release_offset + 1 + start
            if arrival < CLEAR_DISCARDS_BEFORE - CLEAR_MARGIN:
                self.slice(port).receive_during_clear()
                return start, None
            if arrival < CLEAR_HANDLES_FROM + CLEAR_MARGIN:
                raise ValueError("%s: a frame reaching rx%d %d cycles after the reset may go either way"
                                 % (self.name, port, arrival))
        reply = self.slice(port).receive(frame, tuser, no_resource)
        if reply is not None:
            self.expected[port].extend((beat, optional) for beat in model.frame_to_beats(reply))
        return start, reply

    def repeat(self, port, body, count, period):
        """Send the segment's frames of the port, given as (frame, tuser) in body, count times in all."""
        stream = self.streams[port]
        stream.repeat(count, period)
        replies = []
        for _ in range(count - 1):
            for frame, tuser in body:
                reply = self.slice(port).receive(frame, tuser)
                if reply is not None:
                    replies.append(reply)
        if replies:
            self.expected[port].append(("repeat", count))
        return len(replies)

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
                    if item[0] == "repeat":
                        handle.write("%040x\n" % (MARK_REPEAT << 156 | item[1]))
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
        replies = []
        for port in self.expected:
            count = 0
            segment = 0
            for item in port:
                if item is None:
                    count += segment
                    segment = 0
                elif item[0] == "repeat":
                    segment *= item[1]
                else:
                    segment += item[0].last
            replies.append(count + segment)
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


def solve_host(rng, vlan, ipv4=None, ipv6=None, mac=None):
    """VLAN and addresses of a host whose keys take the given constraints (keyword
    arguments of solve_key). The IPv4 matrix has rank 31, so the VLAN steps up from
    vlan until the IPv4 key exists."""
    for step in range(64):
        chosen = vlan + step
        try:
            addresses = {"vlan": chosen}
            if ipv4 is not None:
                addresses["ipv4"] = solve_ipv4(chosen, rng, **ipv4)
            if ipv6 is not None:
                addresses["ipv6"] = solve_iid(chosen, rng, **ipv6)
            if mac is not None:
                addresses["mac"] = solve_mac(chosen, rng, **mac)
            return addresses
        except ValueError:
            continue
    raise ValueError("no VLAN from %d gives the wanted buckets" % vlan)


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


def option_gap(length, style):
    """Filler of exactly length option bytes: pads, or options of other types."""
    if style == 0 or length < 2:
        return bytes(length)
    filler = b""
    while length - len(filler) >= 2:
        size = min(length - len(filler) - 2, 5)
        if length - len(filler) - 2 - size == 1:
            size -= 1
        filler += model.dhcp_option(60 + len(filler) % 7, bytes(range(1, size + 1)))
    return filler + bytes(length - len(filler))


def placed_options(first, second, style):
    """Options with 53 starting at beat position first and 51 at beat position second.

    Options begin at frame byte 286, position 14 of beat 17.
    """
    message_type, first_position = first
    lease_time, second_position = second
    options = option_gap((first_position - 14) % 16, style)
    options += model.dhcp_option(53, [message_type])
    options += option_gap((second_position - 14 - len(options)) % 16, style)
    options += model.dhcp_option(51, lease_time.to_bytes(4, "big"))
    return options + b"\xff"


# Case: DHCP options at every byte of a beat (run test=dhcp)
def case_dhcp_sweep():
    case = Case("dhcp_sweep", "dhcp", "offers and acks with options 53 and 51 at each position of a beat, all ports", 119)
    case.begin()
    clients = (210, 470)
    for port in range(4):
        for index in clients:
            case.host(port, index, 2000 + port, host_mac(port, index), keys=(KEY_MAC,))
    order = list(clients)
    for round_number in range(16):
        case.start_traffic()
        for port in range(4):
            for number, index in enumerate(clients):
                message_type = 2 if number == 0 else 5
                lease = (0x11 + round_number) << 24 | (0x22 + port) << 16 | (0x33 + number) << 8 | 0x44
                first = (round_number + 8 * number) % 16
                second = (round_number + 5 + 6 * number) % 16
                options = placed_options((message_type, first), (lease, second), (round_number + number) % 2)
                frame = model.dhcp_frame(SERVER_MAC, host_mac(port, index), SERVER_IP, 0x0A14_0000 | round_number, 2000 + port,
                                         options)
                case.send(port, frame)

            # Another message type at each position is other traffic and leaves the lease alone
            for style in range(2):
                other_type = (3, 6, 1, 8)[(round_number + style) % 4]
                options = placed_options((other_type, (round_number + 3 + 8 * style) % 16),
                                         (0x0BAD_0000 | round_number, round_number), style)
                case.send(port, model.dhcp_frame(SERVER_MAC, host_mac(port, clients[0]), SERVER_IP, 0x0A15_0000, 2000 + port,
                                                 options))

            # Nothing after the end option counts, however many beats follow it
            lease = 0x5000_0000 | port << 16 | round_number
            options = option_gap(round_number % 16, 0) + model.dhcp_option(53, [5]) + model.dhcp_option(51, lease.to_bytes(4, "big"))
            options += option_gap((round_number - 14 - len(options)) % 16, 1) + b"\xff"
            for block in range(14):
                options += bytes(37) + model.dhcp_option(53, [6]) + model.dhcp_option(51, bytes([0xEE, block, 0, 0]))
            case.send(port, model.dhcp_frame(SERVER_MAC, host_mac(port, clients[1]), SERVER_IP, 0x0A16_0000, 2000 + port,
                                             options))
        case.wait_replies()
        for port in range(4):
            for index in order:
                case.read_record(port, index, ("lease_time", "lease_state"))
        order.reverse()
    case.finish()
    return case


# Case: record read-modify-write race (run test=dhcp)
def case_rmw():
    case = Case("rmw", "dhcp", "echo requests back to back with DHCP acks and register writes on one record, all ports (DR-6)", 104)
    case.begin()
    vlans = [510 + port for port in range(4)]
    index = 5
    twin = 261
    for port in range(4):
        case.host(port, index, vlans[port], host_mac(port, index), host_ipv4(port, index), keys=(KEY_IPV4, KEY_MAC))
        case.host(port, twin, vlans[port], host_mac(port, twin), host_ipv4(port, twin), keys=(KEY_IPV4,))
        case.sw(port, model.REG_REC_INDEX, index, False)
        case.sw(port, model.REG_REC_REPLY_COUNT, 0xFFF0, False)
    case.start_traffic()

    # Run register writes to the same record while the requests stream
    for port in range(4):
        case.sw(port, model.REG_REC_IPV6_LO, 0x1234_5678 + port, False)
        case.sw(port, model.REG_REC_LEASE_ADDR, 0x0A01_0063 + port, False)
    for port in range(4):
        vlan = vlans[port]
        peer = Requester(case, port, 3)
        start = 0
        for round_number in range(8):
            for number in range(4):
                target = twin if number == 2 else index
                case.send(port, peer.echo4(host_ipv4(port, target), host_mac(port, target), vlan), start=start + 4 * number)
            lease = 1000 * (round_number + 1) + port
            case.send(port, model.dhcp_frame(SERVER_MAC, host_mac(port, index), SERVER_IP, 0x0A01_0000 | round_number, vlan,
                                             dhcp_options(5 if round_number % 2 else 2, lease)))
            start = case.streams[port].free_at + 1
            for number in range(4):
                case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan), start=start + 4 * number)
            start = case.streams[port].free_at + 60
    case.timing.append("the eight register writes after op 5 must finish within 750 cycles of traffic start, "
                       "ahead of the last DHCP ack of each port")
    case.wait_replies()

    # Refused writes to the record while requests for it stream
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 18)
        for number in range(170):
            case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), vlans[port]), start=7 * number)
    for port in range(4):
        case.sw(port, model.REG_REC_IPV4, host_ipv4(port, 77), True)
        case.sw(port, model.REG_REC_LEASE_TIME, 0x7700_0000 + port, False)
        case.sw(port, model.REG_REC_VLAN, 77, True)
        case.sw(port, model.REG_REC_IPV6_HI, 0x7711_0000 + port, False)
        case.sw(port, model.REG_REC_MAC_HI, 0x0277, True)
    case.timing.append("the twenty writes of the second segment must finish within its 1,190 cycles of requests")
    case.wait_replies()
    for port in range(4):
        case.read_record(port, index, ("ipv4", "vlan", "mac_hi", "ipv6_lo", "ipv6_hi", "lease_time", "lease_addr",
                                       "lease_state", "reply_count"))
        case.read_record(port, twin, ("reply_count", "lease_state"))
    case.finish()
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


# Bank and slot of the victim that the search of the specification takes at each step:
# candidate 3s modulo 8 of the key in hand, when that slot is not on the path
PATH_BANKS = (0, 1, 3, 0, 2, 3, 1, 2)
PATH_SLOTS = (0, 1, 0, 1, 0, 1, 0, 1)


# Hosts of the eight-move path: victim V_d sits in seat d and has seat d+1 as its other
# bucket, its mate M_d shares seat d, and every other bucket of both is one of the full
# F buckets. Seats take 0x55 or 0xAA, so the keys asked for afterwards sit at both values
# of every index bit in every bank, and seats 1 and 5 share an index in banks 1 and 3.
LONG_PATH_FULL = {0: 0xF0, 1: 0xF1, 2: 0xF2, 3: 0xF3}
LONG_PATH_FREE_END = 0x80
LONG_PATH_SEATS = [0x55 if depth in (0, 1, 4, 5) else 0xAA for depth in range(8)]


def long_path_hosts(rng):
    full = LONG_PATH_FULL
    seats = LONG_PATH_SEATS

    def victim_buckets(depth):
        indices = dict(full)
        indices[PATH_BANKS[depth]] = seats[depth]
        if depth < 7:
            indices[PATH_BANKS[depth + 1]] = seats[depth + 1]
        else:
            indices[3] = LONG_PATH_FREE_END
        return indices

    def mate_buckets(depth):
        indices = dict(full)
        indices[PATH_BANKS[depth]] = seats[depth]
        return indices

    hosts = []
    for depth in range(8):
        index = (100 + 37 * depth) % 512 if depth % 2 else 300 + 29 * depth
        addresses = solve_host(rng, 2100 + 70 * depth, ipv4=dict(indices=mate_buckets(depth)),
                               ipv6=dict(indices=victim_buckets(depth)), mac=dict(indices=full))
        hosts.append(dict(index=index, **addresses))
    new_entry = dict(index=77, **solve_host(rng, 2700, ipv6=dict(indices={0: seats[0], 1: full[1], 2: full[2], 3: full[3]})))
    new_entry["ipv4"] = None
    new_entry["mac"] = host_mac(0, 77)
    return hosts, new_entry


def fill_long_path(case, port, hosts, new_entry):
    """Fill F, then the seats from the deepest, each victim into the slot that the search takes."""
    for entry in hosts + [new_entry]:
        case.host(port, entry["index"], entry["vlan"], entry["mac"], entry["ipv4"], entry["ipv6"])
    for entry in hosts:
        case.insert(port, entry["index"], KEY_MAC, moves=0)
    for depth in range(7, -1, -1):
        entry = hosts[depth]
        order = (KEY_IPV6, KEY_IPV4) if PATH_SLOTS[depth] == 0 else (KEY_IPV4, KEY_IPV6)
        for key_type in order:
            case.insert(port, entry["index"], key_type, moves=0)
    table = case.slice(port).table
    for depth, entry in enumerate(hosts):
        key = model.make_key(entry["vlan"], KEY_IPV6, entry["ipv6"])
        assert table.locate(key, entry["index"]) == [(PATH_BANKS[depth], LONG_PATH_SEATS[depth], PATH_SLOTS[depth])]


def long_path_request(peer, entry, key_type, number):
    if key_type == KEY_IPV4:
        if number % 2:
            return peer.echo4(entry["ipv4"], entry["mac"], entry["vlan"])
        return peer.arp(entry["ipv4"], entry["vlan"])
    if number % 2:
        return peer.echo6(LINK_LOCAL_PREFIX, entry["ipv6"], entry["mac"], entry["vlan"])
    return peer.ns(LINK_LOCAL_PREFIX, entry["ipv6"], entry["vlan"])


# Case: the longest displacement path (run test=alias)
def case_long_path():
    case = Case("long_path", "alias", "an insert that needs eight moves, on every slice, under load", 120)
    case.begin()
    hosts, new_entry = long_path_hosts(case.rng)
    for port in range(4):
        fill_long_path(case, port, hosts, new_entry)
    # Insert the new key on every slice while every victim and mate is asked for
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 20)
        for number in range(150):
            entry = hosts[(number // 2 + 3 * port) % 8]
            key_type = KEY_IPV6 if number % 2 == 0 else KEY_IPV4
            case.send(port, long_path_request(peer, entry, key_type, number // 2), start=10 * number)
    for port in range(4):
        case.insert(port, new_entry["index"], KEY_IPV6, moves=8)
    case.timing.append("the four eight-move inserts must finish within the 1,500 cycles of requests")
    case.wait_replies()

    # Every key answers after the moves
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 21)
        for number, entry in enumerate(hosts):
            case.send(port, long_path_request(peer, entry, KEY_IPV6, number), start=20 * number)
            case.send(port, long_path_request(peer, entry, KEY_IPV4, number), start=20 * number + 10)
        case.send(port, long_path_request(peer, new_entry, KEY_IPV6, 1), start=200)
    case.wait_replies()
    for port in range(4):
        case.sr(port, model.REG_TABLE_STATUS, 8 << 8)
        case.sr(port, model.REG_TABLE_ENTRIES, 25)
    case.finish()
    return case


# Case: moves and merges against lookups at every phase (run test=alias)
def case_move_race():
    case = Case("move_race", "alias", "alias retry while its key moves, and a slot merge next to lookups of its bank, "
                "at seven phases on every slice (model CE-4 and CE-6)", 121)
    case.begin()
    rng = case.rng
    full = {0: 0xE0, 1: 0xE1, 2: 0xE2, 3: 0xE3}
    shared, moved, free_end = 0x30, 0x31, 0x32
    merged, neighbour = 0x40, 0x41
    tag = 0x5A5A5

    # X and Y share bank 1 and the tag, Y first; the insert of Z must move V0 and then X
    v0_buckets = {0: shared, 1: moved, 2: full[2], 3: full[3]}
    z_buckets = {0: shared, 1: full[1], 2: full[2], 3: full[3]}
    plan = [
        dict(index=11, ipv6=dict(indices={0: full[0], 1: moved, 2: free_end, 3: full[3]}, tag=tag),
             ipv4=dict(indices=v0_buckets), mac=dict(indices=full)),
        dict(index=268, ipv6=dict(indices={0: full[0], 1: moved, 2: full[2], 3: full[3]}, tag=tag),
             ipv4=dict(indices={0: merged}), mac=dict(indices=full)),
        dict(index=45, ipv6=dict(indices=z_buckets), ipv4=dict(indices=z_buckets), mac=dict(indices=full)),
        dict(index=300, ipv6=dict(indices={0: neighbour}), ipv4=dict(indices={0: neighbour}), mac=dict(indices=full)),
        dict(index=99, ipv6=dict(indices={0: merged}), ipv4=dict(indices={0: merged}), mac=dict(indices=full)),
        dict(index=130, mac=dict(indices=full)),
        dict(index=401, mac=dict(indices=full)),
        dict(index=211, mac=dict(indices=full)),
    ]
    hosts = []
    for number, wanted in enumerate(plan):
        index = wanted.pop("index")
        entry = dict(index=index, ipv4=None, ipv6=None)
        entry.update(solve_host(rng, 2800 + 40 * number, **wanted))
        hosts.append(entry)
    for entry in hosts:
        if entry.get("mac") is None:
            entry["mac"] = host_mac(0, entry["index"])
    x_host, y_host, z_host, q_host, k_host = hosts[:5]
    x = (x_host, KEY_IPV6)
    v0 = (x_host, KEY_IPV4)
    y = (y_host, KEY_IPV6)
    w = (y_host, KEY_IPV4)
    z = (z_host, KEY_IPV6)
    w1 = (z_host, KEY_IPV4)
    r = (q_host, KEY_IPV6)
    q = (q_host, KEY_IPV4)
    k = (k_host, KEY_IPV6)
    temporary = (k_host, KEY_IPV4)

    def place(port, key):
        entry, key_type = key
        table = case.slice(port).table
        return table.locate(model.make_key(entry["vlan"], key_type, entry["ipv6" if key_type == KEY_IPV6 else "ipv4"]),
                            entry["index"])

    def command(port, op, key, moves=None):
        case.command(port, op, key[1], key[0]["index"], moves=moves)

    # Fill F, seat V0 and W1 in Z's bank-0 bucket, Y then X in bank 1, and W in slot 1 of the merge word
    for port in range(4):
        for entry in hosts:
            case.host(port, entry["index"], entry["vlan"], entry["mac"], entry["ipv4"], entry["ipv6"])
        for entry in hosts:
            case.insert(port, entry["index"], KEY_MAC, moves=0)
        for key in (v0, w1, y, x, temporary, w):
            command(port, CMD_INSERT, key, moves=0)
        command(port, CMD_DELETE, temporary)
        for key in (q, r):
            command(port, CMD_INSERT, key, moves=0)
        assert place(port, v0) == [(0, shared, 0)] and place(port, x) == [(1, moved, 1)]
        assert place(port, w) == [(0, merged, 1)] and place(port, r) == [(0, neighbour, 1)]

    def request(peer, key, number):
        entry, key_type = key
        if key_type == KEY_IPV4:
            if number % 2:
                return peer.echo4(entry["ipv4"], entry["mac"], entry["vlan"])
            return peer.arp(entry["ipv4"], entry["vlan"])
        if number % 2:
            return peer.ns(LINK_LOCAL_PREFIX, entry["ipv6"], entry["vlan"])
        return peer.echo6(LINK_LOCAL_PREFIX, entry["ipv6"], entry["mac"], entry["vlan"])

    # Requests come in bursts of four, an alias retry first, so later contexts wait with
    # their bank results while more lookups finish. Each round shifts the requests by one
    # cycle against the commands.
    bursts = ((x, v0, q, w), (y, q, v0, w))
    offsets = (0, 5, 9, 14)
    for round_number in range(7):
        if round_number:
            for port in range(4):
                command(port, CMD_DELETE, z)
                command(port, CMD_DELETE, v0)
                command(port, CMD_DELETE, x)
                command(port, CMD_INSERT, x, moves=0)
                command(port, CMD_INSERT, v0, moves=0)
                command(port, CMD_DELETE, k)
                assert place(port, v0) == [(0, shared, 0)] and place(port, x) == [(1, moved, 1)]
        case.align()
        case.start_traffic()
        for port in range(4):
            peer = Requester(case, port, 22 + round_number)
            for burst in range(58):
                for number, key in enumerate(bursts[burst % 2]):
                    frame = request(peer, key, 2 * burst) if key[1] == KEY_IPV6 else request(peer, key, burst + number)
                    case.send(port, frame, start=round_number + 31 * burst + offsets[number])
        for port in range(4):
            command(port, CMD_INSERT, z, moves=2)
            command(port, CMD_INSERT, k, moves=0)
            assert place(port, x) == [(2, free_end, 0)] and place(port, k) == [(0, merged, 0)]
        case.wait_replies()
    case.timing.append("the eight inserts of each round must finish within its 1,800 cycles of requests")

    # Every key answers afterwards
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 30)
        for number, key in enumerate((x, v0, y, w, z, w1, q, r, k)):
            case.send(port, request(peer, key, number), start=10 * number)
    case.wait_replies()
    case.inexact = {"table_moves"}
    case.finish()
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
    case = Case("dr12", "frames", "bursts of back-to-back 5-beat echo v6 requests and of four 64-byte requests (DR-12)", 108)
    case.begin()
    ports = (0, 2)
    hosts = {port: configure_port_hosts(case, port, 900 + port, 4, 11 + port) for port in range(4)}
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

    # Bursts of four 64-byte requests, 16 cycles of tvalid, one burst every 30 cycles
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 19)
        for burst in range(25):
            for number in range(4):
                index = hosts[port][(burst + number) % 4]
                if number % 2:
                    frame = peer.echo4(host_ipv4(port, index), host_mac(port, index), 900 + port)
                else:
                    frame = peer.arp(host_ipv4(port, index), 900 + port)
                case.send(port, frame, start=30 * burst + 4 * number)
    case.wait_replies()
    case.finish()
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
    case = Case("nd", "frames", "NS to link-local and global targets, DAD NS, prefix rule, all ports", 111)
    case.begin()
    prefixes = {}
    hosts = {}
    for port in range(4):
        prefixes[port] = GLOBAL_PREFIX | (port + 3) << 16
        case.set_prefix(port, prefixes[port])
        hosts[port] = configure_port_hosts(case, port, 1200 + port, 3 if port == 3 else 1, 50)
    case.start_traffic()
    unspecified = bytes(16)
    for port in range(4):
        vlan = 1200 + port
        prefix = prefixes[port]
        peer = Requester(case, port, 11)
        for index in hosts[port]:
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
        if port != 3:
            continue
        iid = host_iid(port, hosts[port][0])
        other_prefix = GLOBAL_PREFIX | 0x0009_0000
        case.send(port, peer.ns(other_prefix, iid, vlan))
        case.send(port, peer.echo6(other_prefix, iid, host_mac(port, hosts[port][0]), vlan))
        case.send(port, peer.ns(LINK_LOCAL_PREFIX, iid, vlan, hop_limit=254))
        case.send(port, peer.echo6(LINK_LOCAL_PREFIX, iid, host_mac(port, hosts[port][1]), vlan))
        case.send(port, peer.ns(LINK_LOCAL_PREFIX, iid ^ 0x10, vlan))
        case.send(port, peer.ns(LINK_LOCAL_PREFIX, iid, vlan + 1))
    case.wait_replies()
    case.finish()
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


# TTL and old header checksum of the echo requests that meet the edges of the update: the
# worked cases, three more whose sum is 0x1FFFF so that a second fold is needed, and a grid
# of TTLs and checksums around 0, 64 and 255
ECHO_TTL_WORKED = ((128, 0xB861), (0, 0x0000), (0, 0xFFFF), (1, 0x0001), (63, 0x00FF), (255, 0x0000),
                   (255, 0x4000), (64, 0x1234), (64, 0x0000), (64, 0xFFFF))
ECHO_TTL_SECOND_FOLD = ((0, 0x3FFF), (1, 0x3EFF), (32, 0x1FFF))
ECHO_TTL_GRID = (0, 1, 63, 64, 65, 128, 254, 255)
ECHO_CHECKSUM_GRID = (0x0000, 0xFFFF, 0x0001, 0xFFFE, 0x3FFF, 0x4000, 0x7FFF, 0xBFFF)


def with_header_checksum(frame, checksum, correct):
    """The echo request with the given IPv4 header checksum. A correct header gets the
    identification that makes the checksum right."""
    frame = bytearray(frame)
    frame[28:30] = checksum.to_bytes(2, "big")
    if correct:
        frame[22:24] = bytes(2)
        frame[22:24] = (0xFFFF - model.ones_sum(frame[18:38])).to_bytes(2, "big")
    return bytes(frame)


def cut_echo6(frame, length):
    """An ICMPv6 echo request cut to length bytes, with the payload length to match."""
    frame = bytearray(frame[:length])
    frame[22:24] = (length - 58).to_bytes(2, "big")
    return bytes(frame)


# Case: echo replies with TTL and hop limit 64 (run test=frames)
def case_echo_ttl():
    case = Case("echo_ttl", "frames", "echo requests of every TTL, hop limit and length, header checksums at the "
                "edges of the update, between ARP requests and solicitations, all ports", 130)
    case.begin()
    rng = case.rng
    vlans = [3500 + port for port in range(4)]
    hosts = {port: configure_port_hosts(case, port, vlans[port], 2, 170 + port) for port in range(4)}
    peers = [Requester(case, port, 37) for port in range(4)]

    # List the echo requests as kind, length, TTL or hop limit, header checksum and whether it is right
    echoes = []
    edges = list(ECHO_TTL_WORKED + ECHO_TTL_SECOND_FOLD)
    edges += [(ttl, checksum) for ttl in ECHO_TTL_GRID for checksum in ECHO_CHECKSUM_GRID]
    for ttl, checksum in edges:
        echoes.append(("echo4", rng.randrange(64, 257), ttl, checksum, False))
        if checksum != 0xFFFF:
            echoes.append(("echo4", rng.randrange(64, 257), ttl, checksum, True))

    # Give every length from 64 to 256 bytes and every TTL and hop limit once, with correct headers
    for kind in ("echo4", "echo6"):
        limits = list(range(256))
        rng.shuffle(limits)
        lengths = list(range(64, 257))
        lengths += [rng.randrange(64, 257) for _ in range(len(limits) - len(lengths))]
        for length, limit in zip(lengths, limits):
            echoes.append((kind, length, limit, None, True))
    rng.shuffle(echoes)

    # Send them round the ports at line rate, with an ARP request or a solicitation after every other one
    case.start_traffic()
    middle = len(echoes) // 8
    for number, (kind, length, limit, checksum, correct) in enumerate(echoes):
        port = number % 4
        round_number = number // 4
        peer = peers[port]
        vlan = vlans[port]
        index = hosts[port][round_number % 2]
        mac = host_mac(port, index)
        if kind == "echo4":
            frame = peer.echo4(host_ipv4(port, index), mac, vlan, length, ttl=limit)
            if checksum is not None:
                frame = with_header_checksum(frame, checksum, correct)
        else:
            frame = peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), mac, vlan, max(length, 66), hop_limit=limit)
            if length < 66:
                frame = cut_echo6(frame, length)
        case.send(port, frame)
        if round_number % 2:
            if round_number % 4 == 1:
                case.send(port, peer.arp(host_ipv4(port, index), vlan, length=rng.randrange(64, 257)))
            else:
                case.send(port, peer.ns(LINK_LOCAL_PREFIX, host_iid(port, index), vlan, trailing=bytes(rng.randrange(151))))

        # Drop echo requests for no host and a long one halfway through
        if round_number == middle:
            stranger = 0x0A7F_0000 | port
            case.send(port, peer.echo4(stranger, mac, vlan, ttl=0))
            case.send(port, peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, 99), mac, vlan, 66 + 16 * port, hop_limit=1))
            case.send(port, peer.echo4(host_ipv4(port, index), mac, vlan, 257, ttl=255))
    case.wait_replies()
    for port in range(4):
        for index in hosts[port]:
            case.read_record(port, index, ("reply_count",))
    case.finish()
    return case


# Case: counters past bit 13 (run test=frames)
def case_flood():
    case = Case("flood", "frames", "8,200 frames a port, so the counters that they touch pass 8,192", 118)
    case.begin()
    count = 1025
    vlans = [1900 + port for port in range(4)]

    # Port 0 asks for a host, port 1 for an address that no host has
    answered = 7
    case.host(0, answered, vlans[0], host_mac(0, answered), host_ipv4(0, answered), keys=(KEY_IPV4,))
    case.host(1, answered, vlans[1], host_mac(1, answered), host_ipv4(1, answered), keys=(KEY_IPV4,))
    missing_ipv4 = host_ipv4(1, 99)
    case.start_traffic()

    bodies = {port: [] for port in range(4)}
    for port in range(4):
        peer = Requester(case, port, 17)
        vlan = vlans[port]
        for number in range(8):
            tuser = False
            if port == 0:
                if number % 2:
                    frame = peer.echo4(host_ipv4(0, answered), host_mac(0, answered), vlan)
                else:
                    frame = peer.arp(host_ipv4(0, answered), vlan)
            elif port == 1:
                if number % 2:
                    frame = peer.echo4(missing_ipv4, 0x0200_0000_5C5C, vlan)
                else:
                    frame = peer.arp(missing_ipv4, vlan)
            elif port == 2:
                frame = bytearray(peer.arp(peer.ipv4, vlan))
                frame[25] = 2 + number % 3
                frame = bytes(frame)
            else:
                frame = peer.arp(peer.ipv4 + number, vlan)
                tuser = True
            bodies[port].append((frame, tuser))

    # Requests come every 7 cycles, the rate that the slice sustains; other frames every 8
    for port in range(4):
        spacing = 7 if port < 2 else 8
        for number, (frame, tuser) in enumerate(bodies[port]):
            case.send(port, frame, start=spacing - 4 + spacing * number, tuser=tuser)
        case.repeat(port, bodies[port], count, spacing * 8)
    case.wait_replies(timeout=20000)
    case.read_record(0, answered, ("reply_count",))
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


# Case: requests right after the response of an insert or a delete (run test=table)
def case_insert_race():
    case = Case("insert_race", "table", "requests from the cycle after reg_ack of an insert or delete of their key, "
                "every slice (model CE-2)", 122)
    case.begin()
    index = 150
    vlans = [2900 + port for port in range(4)]
    for port in range(4):
        case.host(port, index, vlans[port], host_mac(port, index), host_ipv4(port, index), host_iid(port, index))
    for port in range(4):
        peer = Requester(case, port, 31)
        for key_type in (KEY_IPV4, KEY_IPV6):
            for op in (CMD_INSERT, CMD_DELETE):
                case.command_then_start(port, op, key_type, index)
                for number in range(4):
                    if key_type == KEY_IPV4:
                        frame = mixed_request(peer, port, index, vlans[port], ("arp", "echo4")[number % 2])
                    else:
                        frame = mixed_request(peer, port, index, vlans[port], ("echo6", "ns")[number % 2])
                    case.send(port, frame, start=7 * number)
                case.wait_replies()
    case.finish()
    return case


# Case: a duplicate behind an alias at every candidate (run test=table)
def case_duplicate_sweep():
    case = Case("duplicate_sweep", "table", "insert of a key that another host holds, at candidates 1 to 7 behind an "
                "alias in candidate 0, every slice", 123)
    case.begin()
    rng = case.rng
    buckets = {0: 0x60, 1: 0x61, 2: 0x62, 3: 0x63}
    vlan = 3000
    tag = 0x2D2D2
    key_iid = solve_iid(vlan, rng, indices=buckets, tag=tag)
    alias_key = model.solve_alias(model.make_key(vlan, KEY_IPV6, key_iid), list(range(56)), banks=(0, 1, 2, 3), rng=rng)[0]
    alias_iid = alias_key & model.MASK64
    owner, second, alias = 320, 6, 200
    fillers = [40 + 50 * number for number in range(6)]
    filler_macs = [solve_mac(vlan, rng, indices=buckets) for _ in fillers]
    for port in range(4):
        case.host(port, alias, vlan, host_mac(port, alias), None, alias_iid, keys=(KEY_IPV6,))
        case.host(port, owner, vlan, host_mac(port, owner), None, key_iid, keys=(KEY_IPV6,))
        case.host(port, second, vlan, host_mac(port, second), None, key_iid)
        for index, mac in zip(fillers, filler_macs):
            case.host(port, index, vlan, mac)

        # The owner's key moves one candidate further each round
        for position in range(1, 8):
            case.insert(port, second, KEY_IPV6, STATUS_DUPLICATE)
            if position < 7:
                case.delete(port, owner, KEY_IPV6)
                case.insert(port, fillers[position - 1], KEY_MAC, moves=0)
                case.insert(port, owner, KEY_IPV6, moves=0)
        places = case.slice(port).table.locate(model.make_key(vlan, KEY_IPV6, key_iid), owner)
        assert places == [(3, buckets[3], 1)], places
    case.start_traffic()
    for port in range(4):
        peer = Requester(case, port, 32)
        case.send(port, peer.ns(LINK_LOCAL_PREFIX, key_iid, vlan), start=0)
        case.send(port, peer.echo6(LINK_LOCAL_PREFIX, alias_iid, host_mac(port, alias), vlan), start=20)
    case.wait_replies()
    case.finish()
    return case


# Case: every host index bit of both record pairs (run test=tready_late)
def case_record_address():
    case = Case("record_address", "tready_late", "records whose host indices differ in one bit, both pairs, every slice", 125)
    case.begin()
    indices = [pair + offset for pair in (0, 256) for offset in [0] + [1 << bit for bit in range(8)]]
    for port in range(4):
        for index in indices:
            case.sw(port, model.REG_REC_INDEX, index, False)
            case.sw(port, model.REG_REC_IPV4, 0x0A00_0000 | port << 16 | index, False)
            case.sw(port, model.REG_REC_LEASE_TIME, 0x7000_0000 | port << 16 | index, False)
    for port in range(4):
        for index in indices:
            case.read_record(port, index, ("ipv4", "lease_time"))
    case.finish()
    return case


# Case: a record write next to the reply-count update of its record, swept over phases (run test=tready_late)
def case_count_forward():
    case = Case("count_forward", "tready_late", "a lease-time write racing the reply-count update of the same record, "
                "from a count of 0xFFFF, every slice", 124)
    case.begin()
    index = 9
    vlans = [3100 + port for port in range(4)]
    for port in range(4):
        case.host(port, index, vlans[port], host_mac(port, index), host_ipv4(port, index), keys=(KEY_IPV4,))
    for round_number in range(ROUNDS_COUNT_FORWARD):
        for port in range(4):
            case.sw(port, model.REG_REC_REPLY_COUNT, 0xFFFF, False)
        case.align()
        case.start_traffic()
        for port in range(4):
            peer = Requester(case, port, 33)
            case.send(port, peer.echo4(host_ipv4(port, index), host_mac(port, index), vlans[port]),
                      start=COUNT_FORWARD_FIRST + round_number + COUNT_FORWARD_STEP * port)
        case.wait(2)
        for port in range(4):
            case.sw(port, model.REG_REC_LEASE_TIME, 0x0C00_0000 | round_number << 8 | port, False)
        case.wait_replies()
        for port in range(4):
            case.sr(port, model.REG_REC_REPLY_COUNT, 0)
    case.finish()
    return case


# The writes of one round follow each other about 50 cycles apart, and a count update
# takes the write's record from the forward path only within a cycle or two of it, so the
# requests step through 16 phases from a start found in simulation
ROUNDS_COUNT_FORWARD = 16
COUNT_FORWARD_FIRST = 5
COUNT_FORWARD_STEP = 50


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

    # A short reset with no traffic leaves every counter exact again. Frames sent at set
    # times after it are discarded during the clear or handled after it.
    case.core_reset(EVENT_CORE_PULSE, 3, start_after=20)
    case.inexact = set()
    for port in range(4):
        peer = Requester(case, port, 16)
        vlan = vlans[port]
        index = hosts[port][0]
        stranger = 0x0A7F_0000 | port
        udp = model.tagged_header(model.mac_bytes(host_mac(port, index)), peer.mac, vlan, model.ETHERTYPE_IPV4)
        udp += model.ipv4_header(peer.ipv4, stranger, 17, 46) + bytes(26)
        during = [(peer.arp(host_ipv4(port, index), vlan), False), (peer.echo4(stranger, 0x0200_0000_7F00, vlan), False),
                  (peer.echo4(host_ipv4(port, index), host_mac(port, index), vlan, 256), False),
                  (peer.echo6(LINK_LOCAL_PREFIX, host_iid(port, index), host_mac(port, index), vlan, 80), False),
                  (model.dhcp_frame(SERVER_MAC, host_mac(port, index), SERVER_IP, stranger, vlan, dhcp_options(5, 60)), False),
                  (peer.arp(host_ipv4(port, index), vlan), True), (udp, False)]
        after = [(peer.arp(host_ipv4(port, index), vlan), False), (peer.echo4(stranger, 0x0200_0000_7F00, vlan), False),
                 (udp, False), (peer.arp(stranger, vlan), True)]
        for number, (frame, tuser) in enumerate(during):
            case.send(port, frame, start=30 * number, tuser=tuser)
        for number, (frame, tuser) in enumerate(after):
            case.send(port, frame, start=310 + 20 * number, tuser=tuser)
    case.read(model.REG_SCRATCH, SCRATCH_AFTER_CORE_PULSE)
    for port in range(4):
        case.sr(port, model.REG_DROP_BUSY, 7)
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


# Case: requests at line rate under a periodic tready (run test=stalls)
def case_throttle():
    case = Case("throttle", "stalls", "mixed requests at one every 7 cycles, tready low 1 cycle of every 3, "
                "no drop, D and S measured (DR-4)", 126)
    case.begin()
    vlans = [3200 + port for port in range(4)]
    hosts = {port: configure_port_hosts(case, port, vlans[port], 2, 110 + port) for port in range(4)}

    # The replies need 19 beats in 28 cycles and tready is high for 18.7 of them, so the
    # spine's reply stages fill and slots wait, yet the 150 requests end before any is dropped
    case.ready_pattern(1, 3)
    case.measure(MEASURE_NO_DROP)
    case.start_traffic()
    mixed_traffic(case, hosts, vlans, 150, 7)
    case.wait_replies()
    case.finish()
    return case


# Case: requests held up by a reply port held low (run test=stalls)
def case_overload():
    case = Case("overload", "stalls", "ARP requests at one every 7 cycles while tready is held low for about 300 "
                "cycles; the cycles per reply exceed 7.0 and every drop is counted (DR-10)", 127)
    case.begin()
    index = 17
    vlans = [3300 + port for port in range(4)]
    for port in range(4):
        case.host(port, index, vlans[port], host_mac(port, index), host_ipv4(port, index), keys=(KEY_IPV4,))

    # Identical requests give identical replies, so any of them may be the one dropped
    case.measure(MEASURE_DROP)
    case.hold_ready(range(4))
    case.start_traffic()
    case.wait(57)
    case.release_ready(range(4))
    for port in range(4):
        peer = Requester(case, port, 34)
        frame = peer.arp(host_ipv4(port, index), vlans[port])
        for number in range(120):
            case.send(port, frame, start=7 * number, optional=True)
    case.timing.append("tready is held low on every port for about 300 cycles from op 5, so the eight frame "
                       "slots fill and the requests behind them are dropped")
    case.wait_replies()
    case.inexact = {"replies", "drop_no_resource"}
    case.finish()
    return case


# Rows that the full table fills in every bank, and the bucket whose second key is deleted
FULL_TABLE_ROWS = 192
FULL_TABLE_FREED = (2, 128)


def solve_seated(vlan, key_type, free_bits, bank, index, rng, taken):
    """A key whose bank index is given and whose other buckets lie in the filled rows,
    away from the freed bucket."""
    for _ in range(200):
        key = model.solve_key(vlan, key_type, 0, free_bits, indices={bank: index}, rng=rng)
        address = key & model.MASK64
        indices, _ = model.hash_key(key)
        others = [(other, indices[other]) for other in range(4) if other != bank]
        if address == 0 or address in taken:
            continue
        if all(row < FULL_TABLE_ROWS and (other, row) != FULL_TABLE_FREED for other, row in others):
            taken.add(address)
            return address
    raise ValueError("no key for bank %d row %d" % (bank, index))


# Case: every key of a slice right after the clear (run test=table)
def case_full_table():
    case = Case("full_table", "table", "1,536 inserts on slice 0 right after reset, every key found, then "
                "refused inserts past capacity (DR-3)", 128)
    case.begin()
    rng = case.rng
    port = 0
    vlan = 0
    hosts = 512

    # Insert number i takes bank i // 384, row (i mod 384) // 2, so rows 0 to 191 of every
    # bank fill in candidate order with no move, as in the model and the design alike
    free_bits = list(range(32))
    taken = {KEY_IPV4: set(), KEY_IPV6: set(), KEY_MAC: set()}
    fields = {KEY_IPV4: {}, KEY_IPV6: {}, KEY_MAC: {}}
    order = [(key_type, index) for key_type in (KEY_IPV4, KEY_IPV6, KEY_MAC) for index in range(hosts)]
    per_bank = FULL_TABLE_ROWS * 2
    for number, (key_type, index) in enumerate(order):
        bank, row = number // per_bank, number % per_bank // 2
        fields[key_type][index] = solve_seated(vlan, key_type, free_bits, bank, row, rng, taken[key_type])
    freed_type, freed_host = order[FULL_TABLE_FREED[0] * per_bank + 2 * FULL_TABLE_FREED[1]]
    assert freed_type == KEY_MAC

    # Write only the low address words. The clear left every other field at 0, and VLAN ID 0
    # saves 512 writes of the run's longest case.
    for index in range(hosts):
        case.sw(port, model.REG_REC_INDEX, index, False)
        case.sw(port, model.REG_REC_MAC_LO, fields[KEY_MAC][index], False)
        case.sw(port, model.REG_REC_IPV4, fields[KEY_IPV4][index], False)
        case.sw(port, model.REG_REC_IPV6_LO, fields[KEY_IPV6][index], False)
    for key_type, index in order:
        case.insert(port, index, key_type, moves=0)
    case.sr(port, model.REG_TABLE_ENTRIES, 3 * hosts)
    table = case.slice(port).table
    for bank in range(4):
        for row in range(256):
            assert table.occupancy(bank, row) == (2 if row < FULL_TABLE_ROWS and bank < 3 * hosts // per_bank else 0)

    # Past capacity: every key is present, a key of a fourth type does not exist, and a new
    # MAC whose candidates and victims all lie in full buckets finds no free slot
    case.insert(port, 5, KEY_IPV4, STATUS_DUPLICATE)
    case.insert(port, 300, KEY_MAC, STATUS_DUPLICATE)
    case.command(port, CMD_INSERT, 3, 7, STATUS_BAD_COMMAND)
    freed_mac = fields[KEY_MAC][freed_host]
    case.delete(port, freed_host, KEY_MAC)
    crowded = solve_seated(vlan, KEY_MAC, free_bits, 0, 77, rng, taken[KEY_MAC])
    case.sw(port, model.REG_REC_INDEX, freed_host, False)
    case.sw(port, model.REG_REC_MAC_LO, crowded, False)
    case.insert(port, freed_host, KEY_MAC, STATUS_TABLE_FULL)
    case.sr(port, model.REG_TABLE_ENTRIES, 3 * hosts - 1)
    case.sw(port, model.REG_REC_INDEX, freed_host, False)
    case.sw(port, model.REG_REC_MAC_LO, freed_mac, False)
    case.insert(port, freed_host, KEY_MAC, moves=0)
    case.sr(port, model.REG_TABLE_ENTRIES, 3 * hosts)
    case.sr(port, model.REG_TABLE_STATUS, 0)

    # Ask for every key: ARP for IPv4, echo for IPv6, a DHCP offer for the MAC
    case.start_traffic()
    peer = Requester(case, port, 35)
    for index in range(hosts):
        mac = fields[KEY_MAC][index]
        case.send(port, peer.arp(fields[KEY_IPV4][index], vlan))
        case.send(port, peer.echo6(LINK_LOCAL_PREFIX, fields[KEY_IPV6][index], mac, vlan))
        case.send(port, model.dhcp_frame(SERVER_MAC, mac, SERVER_IP, 0x0A05_0000 | index, vlan,
                                         dhcp_options(2, 3600 + index)))
    case.wait_replies()
    case.read_record(port, 0, ("flags", "lease_time", "lease_addr", "lease_state", "reply_count"))
    case.read_record(port, hosts - 1, ("flags", "lease_time", "lease_addr", "lease_state", "reply_count"))
    case.finish((port,))
    return case


# Core reset delays after the TABLE_CMD request rises, in core cycles, chosen in simulation
# so that rst_core_n falls when 0 to 5 of the eight moves are done
CHAIN_RESET_DELAYS = (100, 108, 116, 124, 132)


# Case: core reset in the middle of a move chain (run test=table)
def case_chain_reset():
    case = Case("chain_reset", "table", "core reset during the moves of an eight-move insert on slice 0, then "
                "deletes, queries and the same inserts on the cleared table (DR-3)", 129)
    case.begin()
    port = 0
    hosts, new_entry = long_path_hosts(case.rng)
    peer = Requester(case, port, 36)
    for delay in CHAIN_RESET_DELAYS:
        fill_long_path(case, port, hosts, new_entry)
        case.command_reset(port, CMD_INSERT, KEY_IPV6, new_entry["index"], delay)

        # The table and the records are empty, so deletes find nothing and queries miss
        case.sr(port, model.REG_TABLE_ENTRIES, 0)
        for entry in hosts[:2] + [new_entry]:
            case.read_record(port, entry["index"], ("flags", "ipv6_lo", "vlan"))
            case.delete(port, entry["index"], KEY_IPV6, STATUS_NOT_PRESENT)
        case.start_traffic()
        for number, entry in enumerate(hosts + [new_entry]):
            case.send(port, long_path_request(peer, entry, KEY_IPV6, number), start=20 * number)
        case.wait_replies()
        case.read_counters(port)

    # The same records and inserts on the cleared table place every key as on a new one,
    # and the eight-move insert completes with exactly eight moves
    fill_long_path(case, port, hosts, new_entry)
    case.insert(port, new_entry["index"], KEY_IPV6, moves=8)
    case.sr(port, model.REG_TABLE_STATUS, 8 << 8)
    case.sr(port, model.REG_TABLE_ENTRIES, 25)
    case.start_traffic()
    for number, entry in enumerate(hosts):
        case.send(port, long_path_request(peer, entry, KEY_IPV6, number), start=20 * number)
        case.send(port, long_path_request(peer, entry, KEY_IPV4, number), start=20 * number + 10)
    case.send(port, long_path_request(peer, new_entry, KEY_IPV6, 1), start=200)
    case.wait_replies()
    case.finish((port,))
    return case


CASES = [case_workload, case_echo256, case_dhcp, case_rmw, case_alias, case_moves, case_dr11,
         case_dr12, case_dr13, case_dr14, case_nd, case_classify, case_after_reset, case_delete_race, case_tready_late,
         case_reset_core, case_reset_reg, case_flood, case_dhcp_sweep, case_long_path, case_move_race, case_insert_race,
         case_duplicate_sweep, case_count_forward, case_record_address, case_throttle, case_overload, case_full_table,
         case_chain_reset, case_echo_ttl]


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
