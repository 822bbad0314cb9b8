#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.DOTALL,
)
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_PIN = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token, match.start(), match.end()


def parse(text):
    tokens = list(tokenize(text))
    modules = {}
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[0] != expected:
            raise SyntaxError(f"expected {expected!r}, found {token[0]!r} at offset {token[1]}")
        position += 1
        return token

    def expression():
        # Return the expression as a list of bit names, most significant first
        if peek() == "{":
            take("{")
            bits = []
            while peek() != "}":
                bits.extend(expression())
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        token = take()[0]
        if re.match(r"\d+'", token):
            return [f"const:{token}"]
        name = token
        if peek() == "[":
            take("[")
            high = int(take()[0])
            low = high
            if peek() == ":":
                take(":")
                low = int(take()[0])
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return expand(module, name)

    while position < len(tokens):
        take("module")
        module = Module(take()[0])
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()[0]
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()[0]
            if keyword in ("input", "output", "inout", "wire"):
                bits = None
                if peek() == "[":
                    take("[")
                    high = int(take()[0])
                    take(":")
                    low = int(take()[0])
                    take("]")
                    bits = (high, low)
                while True:
                    name = take()[0]
                    if bits is not None:
                        module.ranges[name] = bits
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    break
                take(";")
            elif keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(keyword, take()[0])
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[0]
                    take("(")
                    start = tokens[position - 1][2]
                    bits = [] if peek() == ")" else expression()
                    end = tokens[position][1]
                    take(")")
                    instance.pins[pin] = bits
                    instance.spans[pin] = (start, end)
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
        modules[module.name] = module
    return modules


def expand(module, name):
    # Whole-bus references become their bits, most significant first
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def model_outputs(paths):
    # Read the output pins of every model, in ANSI or plain port style
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", text, re.DOTALL):
            names = set()
            body = match.group(2)
            for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\)|\binput\b|\binout\b|\boutput\b)", body, re.DOTALL):
                declared = re.sub(r"\[[^]]*\]|\b(reg|wire|logic)\b", "", declaration.group(1))
                names.update(name.strip() for name in declared.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.loads = {}
        self.cache = {}
        for module in modules.values():
            self.index(module)

    def master_outputs(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {name for name, direction in module.directions.items() if direction == "output"}
        match = CELL.match(master)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else master
        if base not in self.outputs:
            raise KeyError(f"no model for {master}")
        return self.outputs[base]

    def pin_bits(self, instance, pin):
        # Name each bit of a pin as PIN[i] when the master declares a bus
        bits = instance.pins[pin]
        master = self.modules.get(instance.master)
        if master is not None and pin in master.ranges:
            names = expand(master, pin)
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        return list(zip(names, bits))

    def index(self, module):
        loads = {}
        for instance in module.instances:
            outputs = self.master_outputs(instance.master)
            for pin in instance.pins:
                if pin in outputs:
                    continue
                for name, net in self.pin_bits(instance, pin):
                    loads.setdefault(net, []).append((instance, name))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left))
        self.loads[module.name] = loads

    def trace(self, module_name, port_index):
        # Follow scan_in[i] through buffers, inverters, scan flops and blocks to a scan_out port
        key = (module_name, port_index)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        loads = self.loads[module_name]
        outputs = set()
        for name, direction in module.directions.items():
            if direction == "output":
                outputs.update(expand(module, name))
        net = f"scan_in[{port_index}]"
        flops = []
        inversions = 0
        visited = set()
        blocks = []
        result = None
        while result is None:
            frontier = [(net, 0)]
            seen = set()
            found = []
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs and SCAN_PIN.match(current) and current.startswith("scan_out"):
                    found.append(("port", current, parity))
                for instance, pin in loads.get(current, []):
                    if instance is None:
                        frontier.append((pin, parity))
                    elif FLOP.match(instance.master) and pin == "SI":
                        found.append(("flop", instance, parity))
                    elif instance.master in self.modules and SCAN_PIN.match(pin) and pin.startswith("scan_in"):
                        found.append(("block", (instance, int(SCAN_PIN.match(pin).group(2))), parity))
                    elif BUFFER.match(instance.master) and pin == "A":
                        frontier.append((instance.pins["Y"][0], parity))
                    elif INVERTER.match(instance.master) and pin == "A":
                        frontier.append((instance.pins["Y"][0], parity ^ 1))
            if len(found) != 1:
                where = f"after {plain(flops[-1][1])}" if flops else "at the scan_in port"
                if not found:
                    result = {"error": f"no scan flop or scan_out reached {where}"}
                else:
                    result = {"error": f"{len(found)} scan loads {where}"}
                break
            kind, target, parity = found[0]
            inversions += parity
            if kind == "port":
                result = {"end": int(SCAN_PIN.match(target).group(2))}
            elif kind == "flop":
                if target.name in visited:
                    result = {"error": f"loop at {plain(target.name)}"}
                    break
                visited.add(target.name)
                flops.append((module_name, target.name))
                inversions += 1
                net = target.pins["QN"][0] if target.pins.get("QN") else None
                if net is None:
                    result = {"error": f"{plain(target.name)} has no QN net"}
            else:
                instance, index = target
                inner = self.trace(instance.master, index)
                if "error" in inner:
                    result = {"error": f"{instance.name}: {inner['error']}"}
                    break
                flops.extend((f"{instance.name}/{owner}", name) for owner, name in inner["flops"])
                blocks.append((instance.name, instance.master, index))
                inversions += inner["inversions"]
                net = dict(self.pin_bits(instance, "scan_out"))[f"scan_out[{inner['end']}]"]
        result["flops"] = flops
        result["inversions"] = inversions
        result["blocks"] = blocks
        self.cache[key] = result
        return result

    def scan_flops(self, module_name):
        # List every scan flop under a module, blocks included
        found = []
        for instance in self.modules[module_name].instances:
            if FLOP.match(instance.master):
                found.append((module_name, instance.name))
            elif instance.master in self.modules:
                found.extend(
                    (f"{instance.name}/{owner}", name)
                    for owner, name in self.scan_flops(instance.master)
                )
        return found


def read_report(path):
    # Read the flow's chain report: chain N clock C flops L first X last Y
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 10 and fields[0] == "chain":
            chains[int(fields[1])] = {
                "length": int(fields[5]),
                "first": fields[7].replace("\\", ""),
                "last": fields[9].replace("\\", ""),
            }
    return chains


def plain(name):
    return name[1:] if name.startswith("\\") else name


def mutate(text, modules, netlist, top, fault):
    # Edit the netlist text for one injected fault, on the level's first chain with room for it
    module = modules[top]
    chain = None
    for index in range(len(expand(module, "scan_in"))):
        result = netlist.trace(top, index)
        own = [name for owner, name in result["flops"] if owner == top]
        if "error" not in result and len(own) >= 24:
            chain = (index, own)
            break
    if chain is None:
        raise SystemExit("scanshift: no chain of the level's own flops is long enough for a fault")
    index, own = chain
    by_name = {instance.name: instance for instance in module.instances}
    edits = []
    if fault == "swap":
        first = by_name[own[8]]
        second = by_name[own[16]]
        edits.append((first.spans["SI"], text[slice(*second.spans["SI"])]))
        edits.append((second.spans["SI"], text[slice(*first.spans["SI"])]))
        note = f"swapped the SI nets of {plain(first.name)} and {plain(second.name)} on chain {index}"
    elif fault == "cut":
        target = by_name[own[8]]
        edits.append((target.spans["SI"], ""))
        note = f"left SI of {plain(target.name)} on chain {index} open"
    elif fault == "sram":
        macro = next((instance for instance in module.instances if instance.master.startswith("fakeram")), None)
        if macro is None:
            raise SystemExit(f"scanshift: {top} holds no macro of its own for the sram fault")
        source = text[slice(*by_name[own[8]].spans["QN"])]
        edits.append((macro.spans["ce_in"], source))
        edits.append((macro.spans["we_in"], source))
        note = f"drove ce_in and we_in of {plain(macro.name)} from a flop of chain {index}"
    else:
        raise SystemExit(f"scanshift: unknown fault {fault}")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, note


def write_cells(model_dir, masters, path):
    # Copy the RVT model of every cell in use under each threshold voltage's name
    # Every flop gets 10 ps from clock to output. With zero delay, a flop whose clock passes about ten
    # more buffers than its neighbour's samples the neighbour's new value, and the chain skips a stage.
    models = {}
    primitives = {}
    for source in sorted(Path(model_dir).glob("*.v")):
        if source.name == "dff.v":
            continue
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.DOTALL | re.MULTILINE):
            models[match.group(1)] = match.group(0)
    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives.values())
    missing = []
    for master in sorted(masters):
        match = CELL.match(master)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base not in models:
            missing.append(master)
            continue
        model = models[base].replace(f"module {base}", f"module {master}", 1)
        if "altos_dff" in model:
            model = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", model)
        lines.extend(["`celldefine", model, "`endcelldefine", ""])
    Path(path).write_text("\n".join(lines) + "\n")
    return missing


def verilog_path(hierarchy, name):
    # Build a hierarchical reference below the bench's dut
    parts = ["dut"]
    for part in hierarchy:
        parts.append(part if not part.startswith("\\") else part + " ")
    parts.append(name if not name.startswith("\\") else name + " ")
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE")
    parser.add_argument("--fault", default="none")
    parser.add_argument("--max-length", type=int, default=250)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlists and the cell pins
    cell_models = [path for path in sorted(Path(arguments.cells).glob("*.v")) if path.name != "dff.v"]
    outputs = model_outputs(cell_models + [Path(path) for path in arguments.macro_model])
    texts = [Path(path).read_text() for path in arguments.netlist]
    modules = {}
    for text in texts:
        modules.update(parse(text))
    if arguments.top not in modules:
        raise SystemExit(f"scanshift: module {arguments.top} not in the netlists")
    netlist = Netlist(modules, outputs)

    # Inject the fault into a copy of the level's own netlist and read it again
    simulated = list(arguments.netlist)
    owner = next(i for i, text in enumerate(texts) if re.search(rf"^module {arguments.top}\b", text, re.M))
    if arguments.fault != "none":
        texts[owner], note = mutate(texts[owner], modules, netlist, arguments.top, arguments.fault)
        print(f"scanshift: fault {arguments.fault}: {note}")
        simulated[owner] = str(out / "fault_netlist.v")
        Path(simulated[owner]).write_text(texts[owner])
        modules = {}
        for text in texts:
            modules.update(parse(text))
        netlist = Netlist(modules, outputs)
    (out / "netlists.txt").write_text("\n".join(str(Path(path).resolve()) for path in simulated) + "\n")

    # Read the flow's chain reports
    reports = {}
    for entry in arguments.report:
        name, path = entry.split("=", 1)
        reports[name] = read_report(path)

    # Trace every chain of the level
    top = modules[arguments.top]
    width = len(expand(top, "scan_in"))
    if width == 0 or len(expand(top, "scan_out")) != width:
        raise SystemExit("scanshift: the level has no matching scan_in and scan_out buses")
    chains = []
    for index in range(width):
        result = netlist.trace(arguments.top, index)
        problems = []
        if "error" in result:
            problems.append(result["error"])
        elif result["end"] != index:
            problems.append(f"ends at scan_out[{result['end']}]")
        if not result["flops"] and "error" not in result:
            problems.append("holds no scan flop")
        expected = reports.get(arguments.top, {}).get(index)
        if "error" not in result:
            segments = [(arguments.top, expected, [name for owner, name in result["flops"] if owner == arguments.top])]
            for instance_name, master, inner_index in result["blocks"]:
                inner = netlist.trace(master, inner_index)
                segments.append(
                    (
                        f"{plain(instance_name)} chain {inner_index}",
                        reports.get(master, {}).get(inner_index),
                        [name for owner, name in inner["flops"] if owner == master],
                    )
                )
            for label, report, names in segments:
                if report is None:
                    continue
                names = [plain(name) for name in names]
                if len(names) != report["length"]:
                    problems.append(f"{label}: {len(names)} flops where the flow reports {report['length']}")
                elif names and (names[0] != report["first"] or names[-1] != report["last"]):
                    problems.append(f"{label}: first or last flop differs from the flow's report")
        length = len(result["flops"]) if "error" not in result else (expected["length"] if expected else 0)
        chains.append(
            {
                "index": index,
                "length": length,
                "parity": result["inversions"] % 2,
                "flops": result["flops"],
                "problems": problems,
            }
        )

    # Find scan flops on no chain
    every = netlist.scan_flops(arguments.top)
    chained = {flop for chain in chains for flop in chain["flops"]}
    orphans = [flop for flop in every if flop not in chained]

    # Report the trace
    lines = []
    for chain in chains:
        state = "; ".join(chain["problems"]) if chain["problems"] else "traced"
        lines.append(
            f"chain {chain['index']} flops {chain['length']} parity {chain['parity']} {state}"
        )
    lines.append(f"scan flops {len(every)} on chains {len(chained)} on no chain {len(orphans)}")
    for owner_name, name in orphans[:20]:
        lines.append(f"on no chain: {owner_name}/{plain(name)}")
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    for chain in chains:
        if chain["problems"]:
            print(f"scanshift: trace of chain {chain['index']}: {'; '.join(chain['problems'])}")
    print(
        f"scanshift: traced {width} chains, {len(chained)} of {len(every)} scan flops on them, "
        f"longest {max(chain['length'] for chain in chains)}"
    )

    # Write the cell models in use
    masters = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules and not instance.master.startswith("fakeram"):
                masters.add(instance.master)
    missing = write_cells(arguments.cells, masters, out / "cells.v")
    if missing:
        raise SystemExit(f"scanshift: no model for {', '.join(sorted(missing))}")

    # Find the macros and where they sit
    def macros(module_name, hierarchy):
        found = []
        for instance in modules[module_name].instances:
            if instance.master.startswith("fakeram"):
                found.append(hierarchy + [instance.name])
            elif instance.master in modules:
                found.extend(macros(instance.master, hierarchy + [instance.name]))
        return found

    macro_paths = macros(arguments.top, [])

    # Write the bench's sizes, chain table and monitors
    svh = [
        f"localparam int CHAINS = {width};",
        f"localparam int MAX_LENGTH = {arguments.max_length};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int FLOPS = {len(every)};",
        f"localparam int ORPHANS = {len(orphans)};",
        f"localparam int MACROS = {len(macro_paths)};",
    ]
    (out / "scanshift_sizes.svh").write_text("\n".join(svh) + "\n")
    svh = [
        "task automatic load_chains;",
        "  begin",
    ]
    for chain in chains:
        svh.append(
            f"    length[{chain['index']}] = {chain['length']}; parity[{chain['index']}] = {chain['parity']};"
            f" traced[{chain['index']}] = {0 if chain['problems'] else 1};"
        )
    svh += ["  end", "endtask", ""]
    svh += ["task automatic count_unknown_flops(output int count);", "  begin", "    count = 0;"]
    for owner_name, name in every:
        hierarchy = owner_name.split("/")[:-1]
        svh.append(f"    if ({verilog_path(hierarchy, name)}.QN !== 1'b0 && {verilog_path(hierarchy, name)}.QN !== 1'b1) count++;")
    svh += ["  end", "endtask", ""]
    svh += ["task automatic sample_macros;", "  begin"]
    for number, path in enumerate(macro_paths):
        reference = verilog_path(path[:-1], path[-1])
        svh.append(f"    if ({reference}.ce_in !== 1'b0) ce_faults[{number}]++;")
        svh.append(f"    if ({reference}.we_in !== 1'b0) we_faults[{number}]++;")
    svh += ["  end", "endtask", ""]
    svh += ["function automatic string trace_problem(input int chain);", "  case (chain)"]
    for chain in chains:
        if chain["problems"]:
            text = "; ".join(chain["problems"]).replace("\\", "").replace('"', "'")
            svh.append(f"    {chain['index']}: trace_problem = \"{text}\";")
    svh += ["    default: trace_problem = \"\";", "  endcase", "endfunction", ""]
    svh += ["function automatic string macro_name(input int number);", "  case (number)"]
    for number, path in enumerate(macro_paths):
        svh.append(f"    {number}: macro_name = \"{'/'.join(plain(part) for part in path)}\";")
    svh += ["    default: macro_name = \"\";", "  endcase", "endfunction"]
    (out / "scanshift_tasks.svh").write_text("\n".join(svh) + "\n")

    # Write the instance of the level with every other input held
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in ("clk_core", "clk_reg"):
            value = "clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif re.match(r"rst_\w+_n$", port):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    dut = [f"{arguments.top} dut (", ",\n".join(connections), ");"]
    (out / "scanshift_dut.svh").write_text("\n".join(dut) + "\n")
    return 1 if any(chain["problems"] for chain in chains) or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
