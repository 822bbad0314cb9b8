#!/usr/bin/env python3
# Power by group from sign-off's instance table

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
GROUPS = ("macros", "clock tree buffers and inverters", "clock tree dummy loads", "clock tree delay buffers",
          "clock gates", "registers", "combinational logic", "hold cells", "repeaters", "port buffers",
          "scan enable tree", "fill and tap cells")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, module):
    """Instances with their masters and pin nets, and the ports, of one module."""
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if not start:
        raise ValueError(f"{path} has no module {module}")
    end = text.index("endmodule", start.end())
    instances = {}
    ports = {}
    for statement in text[start.end():end].split(";"):
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[plain(name)] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{plain(name)}[{bit}]"] = direction
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "module", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise ValueError(f"{path}: no instance read in module {module}")
    return instances, ports


def loads_by_net(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, master, pin))
    return loads


def walk(start_nets, instances, loads, follow):
    """Cells reached from the start nets through the cells that follow() lets through, with their pin."""
    reached = {}
    queue = list(start_nets)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, master, pin in loads.get(net, []):
            output = follow(master, pin)
            if output is None or name in reached:
                continue
            reached[name] = master
            net_out = instances[name][1].get(output)
            if net_out and net_out not in seen:
                seen.add(net_out)
                queue.append(net_out)
    return reached


def clock_follow(master, pin):
    if BUFFER.match(master) and pin == "A":
        return "Y"
    if master.startswith("ICG") and pin == "CLK":
        return "GCLK"
    return None


def buffer_follow(master, pin):
    return "Y" if BUFFER.match(master) and pin == "A" else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="design name, hre_slice or hre")
    parser.add_argument("--table", type=Path, required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json beside it")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--limits", type=Path, help="limits file with [power.macro_mw], for the slice")
    parser.add_argument("--slice-report", type=Path, help="the slice run's report.json, for the top")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_reg"])
    parser.add_argument("--enable", default="scan_en")
    arguments = parser.parse_args()
    label = f"power-groups: {arguments.name}"

    def stop(text):
        print(f"power-groups: FAIL {text}")
        print("power-groups: 1 checks, 1 failed")
        return 1

    # Read the table, the figures and the netlist
    try:
        report = json.loads(arguments.report.read_text())
        figures = report["figures"]
        instances, ports = read_netlist(arguments.netlist, arguments.name)
        rows = []
        lines = arguments.table.read_text().splitlines()
        if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{arguments.table}: unexpected header {lines[0]!r}")
        for number, line in enumerate(lines[1:], 2):
            words = line.split("\t")
            if len(words) != 6:
                raise ValueError(f"{arguments.table}:{number}: unreadable line {line!r}")
            rows.append((words[0], words[1], *(float(value) * 1e3 for value in words[2:])))
    except (OSError, ValueError, KeyError, IndexError) as error:
        return stop(error)
    total_text = next((item["text"] for item in report["checks"].get("power", {}).get("items", [])
                       if item["name"] == "total"), "no total item")
    print(f"{label}: sign-off's power check: {total_text}")

    # Trace the clock network and the scan enable tree
    loads = loads_by_net(instances)
    clock_cells = walk([clock for clock in arguments.clocks if clock in ports], instances, loads, clock_follow)
    enable_cells = walk([arguments.enable] if arguments.enable in ports else [], instances, loads, buffer_follow)
    print(f"{label}: clock network {len(clock_cells)} cells from {', '.join(c for c in arguments.clocks if c in ports)},"
          f" scan enable tree {len(enable_cells)} cells")

    # Sort every instance into one group
    def group(name, master):
        pins = instances[name][1]
        if PHYSICAL.match(master):
            return "fill and tap cells"
        if master.startswith("fakeram") or master == "hre_slice":
            return "macros"
        if name.startswith("hold"):
            return "hold cells"
        if name in clock_cells:
            if master.startswith("ICG"):
                return "clock gates"
            if name.startswith("clkload"):
                return "clock tree dummy loads"
            if re.match(r"^(delaybuf|clkdelay)", name):
                return "clock tree delay buffers"
            return "clock tree buffers and inverters"
        if REGISTER.match(master) or master.startswith("ICG"):
            return "registers"
        if name in enable_cells:
            return "scan enable tree"
        if REPEATER.match(master):
            return "port buffers" if any(net in ports for net in pins.values()) else "repeaters"
        return "combinational logic"

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    leakage = Counter()
    missing = []
    for name, master, internal, switching, leak, total in rows:
        if name not in instances:
            missing.append(name)
            continue
        if instances[name][0] != master:
            return stop(f"{name} is {master} in the table and {instances[name][0]} in the netlist")
        entry = sums[group(name, master)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        entry[4] += total
        vt = VT.search(master)
        leakage["macros" if master.startswith("fakeram") or master == "hre_slice" else
                {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt.group(1)] if vt else "other"] += leak
    if missing:
        return stop(f"{len(missing)} instances of the table are not in {arguments.netlist}, such as {missing[0]}")
    if len(rows) != len(instances):
        return stop(f"the table has {len(rows)} instances and the netlist {len(instances)}")

    # Print the groups
    table_total = sum(entry[4] for entry in sums.values())
    print(f"{label}: {'group':34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for name in GROUPS:
        cells, internal, switching, leak, total = sums[name]
        print(f"{label}: {name:34} {cells:7d} {internal:9.3f} {switching:9.3f} {leak:9.4f} {total:9.3f}"
              f" {100 * total / table_total:5.1f}%")
    print(f"{label}: {'table':34} {len(rows):7d} {sum(e[1] for e in sums.values()):9.3f}"
          f" {sum(e[2] for e in sums.values()):9.3f} {sum(e[3] for e in sums.values()):9.4f} {table_total:9.3f}")
    leak_total = sum(leakage.values())
    print(f"{label}: leakage by threshold voltage: " + ", ".join(
        f"{kind} {value:.4f} mW ({100 * value / leak_total:.1f}%)" for kind, value in sorted(leakage.items())))

    # Reconcile the table with sign-off's figures
    figure_sum = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    added = 0.0
    if arguments.limits:
        estimates = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw", {})
        counts = Counter(master for master, _ in instances.values() if master in estimates)
        added = sum(estimates[master] * count for master, count in counts.items())
        print(f"{label}: macro estimates of {arguments.limits}: " + ", ".join(
            f"{count} x {master} at {estimates[master]} mW" for master, count in sorted(counts.items()))
            + f" = {added:.2f} mW")
    if arguments.slice_report:
        slice_power = json.loads(arguments.slice_report.read_text())["figures"]["power_mw"]
        copies = sum(1 for master, _ in instances.values() if master == "hre_slice")
        added = copies * slice_power
        print(f"{label}: {copies} slices at the slice run's {slice_power:.3f} mW = {added:.3f} mW")
    print(f"{label}: table {table_total:.3f} mW, sign-off's internal + switching + leakage {figure_sum:.3f} mW;"
          f" table + {added:.3f} mW = {table_total + added:.3f} mW against power_mw {figures['power_mw']:.3f} mW")
    failures = []
    if abs(table_total - figure_sum) > 0.01:
        failures.append(f"the table sums to {table_total:.3f} mW, sign-off's parts to {figure_sum:.3f} mW")
    if abs(table_total + added - figures["power_mw"]) > 0.01:
        failures.append(f"table and estimates give {table_total + added:.3f} mW, power_mw is {figures['power_mw']:.3f}")
    for text in failures:
        print(f"power-groups: FAIL {arguments.name}: {text}")
    print(f"{label}: {'FAIL' if failures else 'pass'}, power_mw {figures['power_mw']:.2f} mW"
          f"{' not' if failures else ''} reconciled with the table")
    print(f"power-groups: 2 checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
