#!/usr/bin/env python3
# Register next-state equivalence

import argparse
import glob
import gzip
import os
import re
import signal
import subprocess
import sys
import time
from collections import Counter, deque

# Hold the test ports in functional mode
FUNCTIONAL_MODE = {"scan_en": "0", "test_mode": "0"}
STANDARD_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
XOR_TYPE = re.compile(r"^(XOR|XNOR)(2x\w+_ASAP7_75t_\w+)$")

started = time.time()


class CheckError(Exception):
    pass


def progress(message):
    print("[%7.1f s] %s" % (time.time() - started, message), flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# Read cell pins and functions

LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\s\)\"]*)[^)]*\)"
    r"|\b(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^;\"]*)")


def scan_liberty(path, cells):
    current_cell = None
    current_pin = None
    for match in LIBERTY_TOKEN.finditer(read_text(path)):
        group, name, attribute, value = match.groups()
        if group == "cell":
            current_cell = {"file": path, "pins": {}, "sequential": False}
            cells[name] = current_cell
            current_pin = None
        elif current_cell is None:
            continue
        elif group in ("pin", "bus"):
            current_pin = current_cell["pins"].setdefault(name, {"direction": None, "function": None})
        elif group in ("ff", "latch", "statetable"):
            current_cell["sequential"] = True
            current_pin = None
        elif attribute == "clock_gating_integrated_cell":
            current_cell["sequential"] = True
        elif current_pin is not None and attribute in ("direction", "function"):
            current_pin[attribute] = value.strip()


def load_liberty(liberty_dir, corner, cell_types):
    files = set()
    for cell_type in cell_types:
        match = STANDARD_CELL.search(cell_type)
        if match:
            threshold = THRESHOLDS[match.group(1)]
            for family in STANDARD_FAMILIES:
                pattern = os.path.join(liberty_dir, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (family, threshold, corner))
                found = sorted(glob.glob(pattern))
                if len(found) != 1:
                    raise CheckError("expected one Liberty file for %s, found %d" % (pattern, len(found)))
                files.add(found[0])
        elif os.path.isfile(os.path.join(liberty_dir, cell_type + ".lib")):
            files.add(os.path.join(liberty_dir, cell_type + ".lib"))
    cells = {}
    for path in sorted(files):
        scan_liberty(path, cells)
    return cells


# Parse the netlists

VERILOG_TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=])", re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind:
            tokens.append((kind, match.group()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError("%s line %d: unparsed text %r" % (path, line, text[position:position + 40]))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError("unknown or floating constant %s" % text)
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(read_text(path), path)
        self.index = 0
        self.vectors = {}
        self.scalars = set()
        self.directions = {}
        self.instances = {}
        self.parse()

    def next(self):
        if self.index >= len(self.tokens):
            raise CheckError("%s: unexpected end of file" % self.path)
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def expect(self, text):
        kind, value = self.next()
        if value != text:
            raise CheckError("%s: expected %r, found %r near token %d" % (self.path, text, value, self.index))

    def name(self):
        kind, value = self.next()
        if kind != "name":
            raise CheckError("%s: expected a name, found %r near token %d" % (self.path, value, self.index))
        return value

    def integer(self):
        kind, value = self.next()
        if kind != "number" or "'" in value:
            raise CheckError("%s: expected an index, found %r" % (self.path, value))
        return int(value)

    def parse(self):
        self.expect("module")
        self.module = self.name()
        self.expect("(")
        while self.peek() != ")":
            self.next()
        self.expect(")")
        self.expect(";")
        while True:
            kind, word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif kind == "name" and word != "assign":
                self.instance(word)
            else:
                raise CheckError("%s: unsupported statement %r near token %d" % (self.path, word, self.index))
        if self.index != len(self.tokens):
            raise CheckError("%s: text after endmodule" % self.path)
        self.tokens = None

    def declaration(self, word):
        bounds = None
        if self.peek() == "[":
            self.next()
            msb = self.integer()
            self.expect(":")
            lsb = self.integer()
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            net = self.name()
            if bounds:
                self.vectors[net] = bounds
            else:
                self.scalars.add(net)
            if word != "wire":
                self.directions[net] = word
            kind, separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError("%s: bad declaration of %s" % (self.path, net))

    def bits(self, net):
        if net not in self.vectors:
            return [net]
        msb, lsb = self.vectors[net]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (net, bit) for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.next()
        if value == "{":
            result = []
            while True:
                result += self.expression()
                kind, separator = self.next()
                if separator == "}":
                    return result
                if separator != ",":
                    raise CheckError("%s: bad concatenation near token %d" % (self.path, self.index))
        if kind == "number":
            if "'" not in value:
                raise CheckError("%s: unsized constant %s" % (self.path, value))
            return constant_bits(value)
        if kind != "name":
            raise CheckError("%s: bad connection %r near token %d" % (self.path, value, self.index))
        if self.peek() != "[":
            return self.bits(value)
        self.next()
        msb = self.integer()
        lsb = msb
        if self.peek() == ":":
            self.next()
            lsb = self.integer()
        self.expect("]")
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]

    def instance(self, cell_type):
        name = self.name()
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise CheckError("%s: instance %s appears twice" % (self.path, name))
        self.instances[name] = (cell_type, pins)

    # reject escaped scalars that alias vector bits
    def check_names(self):
        for net in self.scalars:
            if "[" not in net:
                continue
            base = net[:net.rindex("[")]
            if base in self.vectors and net in self.bits(base):
                raise CheckError("%s: net %s is both a scalar and a bit of vector %s" % (self.path, net, base))

    def build_drivers(self, liberty):
        self.drivers = {}
        for net, direction in self.directions.items():
            if direction != "output":
                for bit in self.bits(net):
                    self.drivers[bit] = ("port", bit, None)
        for name, (cell_type, pins) in self.instances.items():
            cell = liberty.get(cell_type)
            if cell is None:
                if any(pins.values()):
                    raise CheckError("%s: cell type %s of %s has no Liberty model" % (self.path, cell_type, name))
                continue
            for pin, bits in pins.items():
                model = cell["pins"].get(pin)
                if model is None:
                    raise CheckError("%s: %s has no pin %s in Liberty" % (self.path, cell_type, pin))
                if model["direction"] != "output":
                    continue
                # Bus bits come MSB first and are numbered from zero, as both netlist writers emit them.
                for position, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        raise CheckError("%s: output %s of %s drives a constant" % (self.path, pin, name))
                    if bit in self.drivers:
                        raise CheckError("%s: net %s has two drivers" % (self.path, bit))
                    index = len(bits) - 1 - position if len(bits) > 1 else None
                    self.drivers[bit] = (name, pin, index)


# Walk the fan-in cones

def register_instance(netlist, register):
    if register in netlist.instances:
        return register
    found = [name for name in netlist.instances if name.startswith(register + "$_")]
    if len(found) != 1:
        raise CheckError("%s: %d instances match register %s" % (netlist.path, len(found), register))
    return found[0]


def constant_function(cell):
    outputs = [model for model in cell["pins"].values() if model["direction"] == "output"]
    inputs = [model for model in cell["pins"].values() if model["direction"] == "input"]
    if len(outputs) == 1 and not inputs and outputs[0]["function"] in ("0", "1"):
        return outputs[0]["function"]
    return None


def combinational(cell):
    if cell["sequential"]:
        return False
    outputs = [model for model in cell["pins"].values() if model["direction"] == "output"]
    return bool(outputs) and all(model["function"] for model in outputs)


def extract_cone(netlist, liberty, register):
    instance = register_instance(netlist, register)
    cell_type, pins = netlist.instances[instance]
    if len(pins.get("D", [])) != 1:
        raise CheckError("%s: %s has no single D connection" % (netlist.path, instance))
    data_net = pins["D"][0]
    cells = []
    seen_cells = set()
    cuts = {}
    constants = {}
    pending = deque([data_net])
    seen_nets = set()
    while pending:
        net = pending.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net.startswith("1'b"):
            constants[net] = net[-1]
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            raise CheckError("%s: net %s in the cone of %s has no driver" % (netlist.path, net, instance))
        source, pin, index = driver
        if source == "port":
            if net in FUNCTIONAL_MODE:
                constants[net] = FUNCTIONAL_MODE[net]
            else:
                cuts[net] = net
            continue
        source_type, source_pins = netlist.instances[source]
        cell = liberty[source_type]
        value = constant_function(cell)
        if value is not None:
            constants[net] = value
            continue
        if not combinational(cell):
            cuts[net] = "%s/%s" % (source, pin) + ("[%d]" % index if index is not None else "")
            continue
        if source in seen_cells:
            continue
        seen_cells.add(source)
        cells.append(source)
        if any(len(bits) > 1 for bits in source_pins.values()):
            raise CheckError("%s: %s has a bus pin" % (netlist.path, source))
        for input_pin, model in cell["pins"].items():
            if model["direction"] != "input":
                continue
            bits = source_pins.get(input_pin, [])
            if len(bits) != 1:
                raise CheckError("%s: input %s of %s is not connected" % (netlist.path, input_pin, source))
            pending.append(bits[0])
    return {"instance": instance, "type": cell_type, "data_net": data_net, "cells": cells,
            "cuts": cuts, "constants": constants}


def cut_exists(netlist, cut):
    if "/" not in cut:
        return netlist.drivers.get(cut, (None,))[0] == "port"
    instance, pin = cut.split("/", 1)
    pin = pin.split("[")[0]
    return instance in netlist.instances and pin in netlist.instances[instance][1]


# Write the cone netlists

def escape(name):
    return "\\%s " % name


def write_cone(path, module, netlist, cone, inputs, mutation):
    lines = ["module %s (%s, next_state);" % (module, ", ".join(escape(name) for name in inputs))]
    for name in inputs:
        lines.append("  input %s;" % escape(name))
    lines.append("  output next_state;")

    def reference(net):
        if net in cone["constants"]:
            return "1'b" + cone["constants"][net]
        if net in cone["cuts"]:
            cut = cone["cuts"][net]
            if mutation and mutation.get("input") == cut:
                return "inverted_input"
            return escape(cut)
        return escape("net:" + net)

    if mutation and "input" in mutation:
        lines.append("  wire inverted_input = ~%s;" % escape(mutation["input"]))
    internal = set()
    for name in cone["cells"]:
        for bits in netlist.instances[name][1].values():
            internal.update(bit for bit in bits if bit not in cone["cuts"] and bit not in cone["constants"])
    for net in sorted(internal):
        lines.append("  wire %s;" % escape("net:" + net))
    for name in cone["cells"]:
        cell_type, pins = netlist.instances[name]
        if mutation and mutation.get("cell") == name:
            cell_type = mutation["type"]
        connections = ", ".join(".%s(%s)" % (pin, reference(bits[0])) for pin, bits in sorted(pins.items()) if bits)
        lines.append("  %s %s(%s);" % (cell_type, escape(name), connections))
    lines.append("  assign next_state = %s;" % reference(cone["data_net"]))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def choose_mutation(netlist, cone, liberty, kind):
    # "complement" swaps an XOR for an XNOR, which flips the whole parity; "and" puts a two-input AND in
    # an XOR's place, which differs from it only where both inputs are 1
    for name in cone["cells"]:
        match = XOR_TYPE.match(netlist.instances[name][0])
        if match:
            if kind == "and":
                other = "AND2x2_ASAP7_75t_" + STANDARD_CELL.search(netlist.instances[name][0]).group(1)
            else:
                other = ("XNOR" if match.group(1) == "XOR" else "XOR") + match.group(2)
            if other in liberty:
                return {"cell": name, "type": other,
                        "text": "%s (%s) replaced by %s" % (name, netlist.instances[name][0], other)}
    inputs = sorted(set(cone["cuts"].values()))
    if inputs:
        return {"input": inputs[0], "text": "cone input %s inverted" % inputs[0]}
    raise CheckError("the gate cone has neither an XOR cell nor an input to mutate")


# Run the tools

def run(command, log_path, deadline):
    progress("running %s" % " ".join(command))
    begin = time.time()
    timeout = max(1, int(deadline - begin))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("tool %s not found" % command[0])
    except subprocess.TimeoutExpired as expired:
        with open(log_path, "w") as handle:
            handle.write(expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or ""))
        raise CheckError("%s timed out after %d s" % (command[0], timeout))
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout, time.time() - begin


def aiger_header(path):
    with open(path, "rb") as handle:
        fields = handle.readline().split()
    if len(fields) < 6 or fields[0] not in (b"aig", b"aag"):
        raise CheckError("%s is not an AIGER file" % path)
    return [int(field) for field in fields[1:6]]


def prove(work, liberty_files, inputs, conflicts, deadline):
    script = os.path.join(work, "miter.ys")
    aiger = os.path.join(work, "miter.aig")
    if os.path.exists(aiger):
        os.remove(aiger)
    # Flatten leaves $scopeinfo cells behind, so they are deleted before checking that only internal cells remain.
    commands = ["read_liberty %s" % path for path in liberty_files]
    commands += [
        "read_verilog %s" % os.path.join(work, "gold_cone.v"),
        "read_verilog %s" % os.path.join(work, "gate_cone.v"),
        "hierarchy -check",
        "miter -equiv -flatten gold_cone gate_cone miter",
        "hierarchy -top miter",
        "delete miter/t:$scopeinfo",
        "opt_clean -purge",
        "select -assert-none miter/t:* miter/t:$* %d",
        "techmap",
        "opt_clean",
        "aigmap",
        "select -assert-none miter/t:* miter/t:$_AND_ miter/t:$_NOT_ %u %d",
        "write_aiger %s" % aiger,
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")

    # build the miter
    code, output, seconds = run(["yosys", "-q", "-l", os.path.join(work, "miter_yosys.log"), "-s", script],
                                os.path.join(work, "miter_yosys.out"), deadline)
    if code != 0 or not os.path.isfile(aiger):
        lines = [line for line in output.splitlines() if "ERROR" in line or "Assertion" in line]
        raise CheckError("Yosys failed to build the miter: %s" % (lines[-1] if lines else "exit code %d" % code))
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]
    if warnings:
        raise CheckError("Yosys warned while building the miter: %s" % warnings[0])
    maximum, primary_inputs, latches, outputs, ands = aiger_header(aiger)
    if primary_inputs != len(inputs) or latches != 0 or outputs != 1:
        raise CheckError("miter AIGER has %d inputs, %d latches and %d outputs, expected %d, 0 and 1"
                         % (primary_inputs, latches, outputs, len(inputs)))
    progress("miter has %d inputs and %d AND nodes" % (primary_inputs, ands))

    # prove the miter output constant zero
    command = "read_aiger %s; &get; &cec -m -C %d" % (aiger, conflicts)
    code, output, seconds = run(["yosys-abc", "-c", command], os.path.join(work, "miter_abc.log"), deadline)

    # Require exactly one verdict line in the equivalent wording, so that a conflict limit, an undecided engine
    # or an unexpected output is never read as a proof.
    verdicts = [line.strip() for line in output.splitlines() if line.strip().startswith("Networks are")]
    verdict = verdicts[-1] if verdicts else "no verdict line (exit code %d)" % code
    proved = (code == 0 and len(verdicts) == 1 and re.match(r"Networks are equivalent\b", verdict) is not None
              and not re.search(r"^\W*error", output, re.I | re.M))
    return {"command": "yosys-abc -c \"%s\"" % command, "verdict": verdict, "proved": proved,
            "seconds": seconds, "ands": ands}


# Check one register

def expire(signal_number, frame):
    raise CheckError("time-out of the whole check reached")


def main():
    parser = argparse.ArgumentParser(description="Prove one register's D function equal in two netlists.")
    parser.add_argument("register", help="register name, such as u_insert_engine.u_key_hash.out_tag[3]")
    parser.add_argument("--gold", required=True, help="reference netlist")
    parser.add_argument("--gate", required=True, help="netlist under check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the cones, the miter and the tool logs")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--conflicts", type=int, default=10000000)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the whole check")
    parser.add_argument("--self-test", choices=["complement", "and"],
                        help="mutate the gate cone, which must then fail: an XOR and XNOR swapped, or an AND for an XOR")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    arguments.deadline = started + arguments.timeout
    signal.signal(signal.SIGALRM, expire)
    signal.alarm(arguments.timeout)

    scope = "D function only, since signoff's equivalence check has proved the clock and enable of every register"
    mode = ", ".join("%s = %s" % item for item in sorted(FUNCTIONAL_MODE.items()))
    report = ["register %s" % arguments.register,
              "gold %s" % arguments.gold,
              "gate %s" % arguments.gate,
              "scope %s" % scope,
              "functional mode %s" % mode]
    progress("checking %s, %s" % (arguments.register, scope))
    try:
        proved = check(arguments, report)
    except CheckError as error:
        report.append("error %s" % error)
        progress("error: %s" % error)
        proved = False
    signal.alarm(0)

    # report a mutant that was proved equal as a failed self-test, never as a pass
    status = 0 if proved else 1
    if arguments.self_test:
        if proved:
            report.append("self-test FAILED, the mutated gate cone was proved equal")
            status = 2
        else:
            report.append("self-test passed, the mutated gate cone was rejected")
    report.append("time %.1f s" % (time.time() - started))
    report.append("result %s" % ("PASS" if proved and not arguments.self_test else "FAIL"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    progress("report written to %s" % arguments.report)
    for line in report[-3:]:
        progress(line)
    sys.exit(status)


def check(arguments, report):
    netlists = {}
    for role in ("gold", "gate"):
        progress("reading %s netlist %s" % (role, getattr(arguments, role)))
        netlists[role] = Netlist(getattr(arguments, role))
        progress("%s netlist has %d instances" % (role, len(netlists[role].instances)))

    # load cell pins and functions
    cell_types = set()
    for netlist in netlists.values():
        cell_types.update(cell_type for cell_type, pins in netlist.instances.values())
    liberty = load_liberty(arguments.liberty_dir, arguments.corner, cell_types)
    progress("Liberty models found for %d of %d cell types" % (len(cell_types & set(liberty)), len(cell_types)))
    for netlist in netlists.values():
        netlist.check_names()
        netlist.build_drivers(liberty)

    # walk both cones
    cones = {}
    for role, netlist in netlists.items():
        cone = extract_cone(netlist, liberty, arguments.register)
        cones[role] = cone
        types = Counter(netlist.instances[name][0] for name in cone["cells"])
        progress("%s cone of %s: %d cells, %d cut points" % (role, cone["instance"], len(cone["cells"]), len(cone["cuts"])))
        report.append("%s instance %s (%s), D net %s" % (role, cone["instance"], cone["type"], cone["data_net"]))
        listing = ", ".join("%s %d" % item for item in sorted(types.items()))
        report.append("%s cone %d cells%s" % (role, len(cone["cells"]), ": " + listing if listing else ""))
        if cone["constants"]:
            report.append("%s constants %s" % (role, ", ".join("%s = %s" % item for item in sorted(cone["constants"].items()))))
    if cones["gold"]["instance"] != cones["gate"]["instance"]:
        raise CheckError("register instances differ: %s and %s" % (cones["gold"]["instance"], cones["gate"]["instance"]))
    same_net = cones["gold"]["data_net"] == cones["gate"]["data_net"]
    report.append("D net name %s in both netlists" % ("is the same" if same_net else "differs"))

    # match cut points
    gold_cuts = set(cones["gold"]["cuts"].values())
    gate_cuts = set(cones["gate"]["cuts"].values())
    inputs = sorted(gold_cuts | gate_cuts)
    report.append("cut points %d shared, %d gold only, %d gate only" % (
        len(gold_cuts & gate_cuts), len(gold_cuts - gate_cuts), len(gate_cuts - gold_cuts)))
    unexplained = []
    for cut in inputs:
        if cut in gold_cuts and cut in gate_cuts:
            side = "both"
        else:
            side = "gold only" if cut in gold_cuts else "gate only"
            other = netlists["gate" if cut in gold_cuts else "gold"]
            if cut_exists(other, cut):
                side += ", present in the other netlist outside the cone"
            else:
                side += ", absent from the other netlist"
                unexplained.append(cut)
        report.append("  cut %s (%s)" % (cut, side))
    if unexplained:
        raise CheckError("cut points with no counterpart: %s" % ", ".join(unexplained))
    progress("%d cut points, %d shared" % (len(inputs), len(gold_cuts & gate_cuts)))

    # write the cones
    mutation = None
    if arguments.self_test:
        mutation = choose_mutation(netlists["gate"], cones["gate"], liberty, arguments.self_test)
        report.append("mutation %s" % mutation["text"])
        progress("self-test: %s" % mutation["text"])
    write_cone(os.path.join(arguments.work, "gold_cone.v"), "gold_cone", netlists["gold"], cones["gold"], inputs, None)
    write_cone(os.path.join(arguments.work, "gate_cone.v"), "gate_cone", netlists["gate"], cones["gate"], inputs, mutation)

    # read only the Liberty files of the cone cells
    used = set(netlists["gold"].instances[name][0] for name in cones["gold"]["cells"])
    used |= set(netlists["gate"].instances[name][0] for name in cones["gate"]["cells"])
    if mutation and "type" in mutation:
        used.add(mutation["type"])
    liberty_files = sorted(set(liberty[cell_type]["file"] for cell_type in used))
    for cell_type in sorted(used):
        model = liberty[cell_type]
        functions = ["%s = %s" % (pin, pin_model["function"]) for pin, pin_model in sorted(model["pins"].items())
                     if pin_model["direction"] == "output"]
        report.append("  cell %s %s" % (cell_type, "; ".join(functions)))
    report.append("liberty %s" % " ".join(liberty_files))

    # prove
    result = prove(arguments.work, liberty_files, inputs, arguments.conflicts, arguments.deadline)
    report.append("prover %s" % result["command"])
    report.append("miter %d inputs, %d AND nodes" % (len(inputs), result["ands"]))
    report.append("verdict %s" % result["verdict"])
    report.append("prover time %.1f s" % result["seconds"])
    progress("verdict: %s" % result["verdict"])
    return result["proved"]


if __name__ == "__main__":
    main()
