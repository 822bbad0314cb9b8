#!/usr/bin/env python3
# Pin edges and order of both levels

import argparse
import sys

# Positions are whole nanometres printed in um, so half a nanometre separates distinct positions. Pins
# on different layers can stand 1 nm apart.
TOLERANCE = 0.0005


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def stream_pins(prefix):
    return (
        [f"{prefix}rx_tvalid", f"{prefix}rx_tlast", f"{prefix}rx_tuser"]
        + bus(f"{prefix}rx_tkeep", 16)
        + bus(f"{prefix}rx_tdata", 128)
        + [f"{prefix}tx_tvalid", f"{prefix}tx_tready", f"{prefix}tx_tlast"]
        + bus(f"{prefix}tx_tkeep", 16)
        + bus(f"{prefix}tx_tdata", 128)
    )


def top_port_pins(port):
    return [name.replace("rx_", f"rx{port}_").replace("tx_", f"tx{port}_") for name in stream_pins("")]


def register_pins():
    return (
        ["clk_reg", "rst_reg_n", "reg_req", "reg_write"]
        + bus("reg_addr", 16)
        + bus("reg_wdata", 32)
        + ["reg_ack", "reg_err"]
        + bus("reg_rdata", 32)
    )


def slice_groups(scan_width):
    return [
        ("receive", stream_pins("")[:147]),
        ("reply", stream_pins("")[147:]),
        (
            "management",
            ["mgmt_req_valid", "mgmt_req_write"]
            + bus("mgmt_req_addr", 12)
            + bus("mgmt_req_wdata", 32)
            + ["mgmt_rsp_valid", "mgmt_rsp_err"]
            + bus("mgmt_rsp_rdata", 32),
        ),
        ("clock and reset", ["clk_core", "rst_core_n"]),
        ("test", ["scan_en", "test_mode"] + bus("scan_in", scan_width) + bus("scan_out", scan_width)),
    ]


def read_geometry(path):
    geometry = {"pins": {}, "blocks": {}, "blockpins": {}, "masterpins": {}, "masters": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("die", "core"):
                geometry[kind] = tuple(float(value) for value in fields[1:5])
            elif kind == "pin":
                name, direction, edge, layer, x, y = fields[1:7]
                geometry["pins"][name] = (direction, edge, layer, float(x), float(y))
            elif kind == "block":
                geometry["blocks"][fields[1]] = (fields[2], fields[3], *(float(value) for value in fields[4:8]))
            elif kind == "blockpin":
                instance, name, direction, layer, x, y = fields[1:7]
                geometry["blockpins"].setdefault(instance, {})[name] = (direction, layer, float(x), float(y))
            elif kind == "master":
                geometry["masters"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "masterpin":
                geometry["masterpins"].setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            elif kind in ("blockage", "obstruction", "strap"):
                continue
            else:
                raise SystemExit(f"pins-check: {path}:{number}: unknown line kind {kind!r}")
    for key in ("die", "core"):
        if key not in geometry:
            raise SystemExit(f"pins-check: {path} has no {key} line")
    return geometry


class Judge:
    def __init__(self, label):
        self.label = label
        self.checks = 0
        self.failed = 0

    def check(self, name, problems):
        self.checks += 1
        if problems:
            self.failed += 1
            shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
            print(f"pins-check: FAIL {self.label}: {name}: {shown}")
        else:
            print(f"pins-check: pass {self.label}: {name}")


def ordered(names, position, label):
    # Require each pin to lie strictly beyond the one before it
    problems = []
    for before, after in zip(names, names[1:]):
        if position(after) <= position(before) + TOLERANCE:
            problems.append(f"{after} not {label} of {before}")
    return problems


def missing(names, pins):
    return [f"no pin {name}" for name in names if name not in pins]


def check_top(judge, top):
    pins = top["pins"]
    die = top["die"]
    blocks = top["blocks"]
    west = [block for block in blocks.values() if block[2] < (die[0] + die[2]) / 2]
    east = [block for block in blocks.values() if block[2] >= (die[0] + die[2]) / 2]
    spine = (max(block[4] for block in west), min(block[2] for block in east))
    south_row = [block for block in west if block[3] < (die[1] + die[3]) / 2]
    north_row = [block for block in west if block[3] >= (die[1] + die[3]) / 2]
    channel = (max(block[5] for block in south_row), min(block[3] for block in north_row))
    print(f"pins-check: top: spine {spine[0]:.3f} to {spine[1]:.3f} um, channel {channel[0]:.3f} to {channel[1]:.3f} um")

    # Check the streams on the north edge, ports 0 to 3 from west to east
    groups = [top_port_pins(port) for port in range(4)]
    problems = []
    for port, names in enumerate(groups):
        problems += missing(names, pins)
        present = [name for name in names if name in pins]
        problems += [f"{name} on the {pins[name][1]} edge" for name in present if pins[name][1] != "north"]
        problems += [f"{name} outside the spine" for name in present
                     if not spine[0] <= pins[name][3] <= spine[1]]
        problems += ordered(present, lambda name: pins[name][3], "east")
    judge.check("streams on the north edge over the spine, each port in bus order west to east", problems)

    problems = []
    for port in range(3):
        here = [pins[name][3] for name in groups[port] if name in pins]
        after = [pins[name][3] for name in groups[port + 1] if name in pins]
        if here and after and max(here) >= min(after):
            problems.append(f"port {port} reaches {max(here):.3f} um, east of port {port + 1} at {min(after):.3f} um")
    judge.check("stream ports in order 0, 1, 2, 3 from west to east", problems)

    # Check the register port on the west edge, in the channel between the west slices
    names = register_pins()
    problems = missing(names, pins)
    present = [name for name in names if name in pins]
    problems += [f"{name} on the {pins[name][1]} edge" for name in present if pins[name][1] != "west"]
    problems += [f"{name} outside the channel" for name in present if not channel[0] <= pins[name][4] <= channel[1]]
    problems += ordered(present, lambda name: pins[name][4], "north")
    judge.check("register port on the west edge in the channel, south to north", problems)

    # Check the clock, reset and test pins on the south edge at the spine
    scan_width = sum(1 for name in pins if name.startswith("scan_in["))
    names = ["clk_core", "rst_core_n", "scan_en", "test_mode"] + bus("scan_in", scan_width) + bus("scan_out", scan_width)
    problems = missing(names, pins) if scan_width else ["no scan_in pins"]
    present = [name for name in names if name in pins]
    problems += [f"{name} on the {pins[name][1]} edge" for name in present if pins[name][1] != "south"]
    problems += [f"{name} outside the spine" for name in present if not spine[0] <= pins[name][3] <= spine[1]]
    problems += ordered(present, lambda name: pins[name][3], "east")
    judge.check(f"clock, reset, test and {scan_width} scan chain pins on the south edge at the spine", problems)

    # Find pins outside every group
    known = set(sum(groups, [])) | set(register_pins()) | set(names)
    judge.check("no pin outside the planned groups", [f"{name} is in no group" for name in pins if name not in known])


def check_slice(judge, layout):
    pins = layout["pins"]
    die = layout["die"]
    height = die[3] - die[1]
    scan_width = sum(1 for name in pins if name.startswith("scan_in["))
    groups = slice_groups(scan_width)

    # Check that every pin is on the east edge on M4
    names = [name for _, group in groups for name in group]
    problems = missing(names, pins)
    problems += [f"{name} on the {pins[name][1]} edge" for name in pins if pins[name][1] != "east"]
    problems += [f"{name} on {pins[name][2]}" for name in pins if pins[name][2] != "M4"]
    problems += [f"{name} is in no group" for name in pins if name not in set(names)]
    judge.check(f"every pin on the east edge on M4, {len(names)} planned", problems)

    # Check the groups from north to south, each bus from its highest bit
    present = [name for name in names if name in pins]
    judge.check(
        "groups receive, reply, management, clock and reset, test from north to south, in bus order",
        ordered(present, lambda name: -pins[name][4], "south"),
    )

    # Check that the streams sit in the northern third
    streams = [name for name in groups[0][1] + groups[1][1] if name in pins]
    problems = [f"{name} at {pins[name][4]:.3f} um" for name in streams if pins[name][4] < die[1] + height * 2 / 3]
    judge.check("stream pins in the northern third of the edge", problems)
    return groups


def check_blocks(judge, top, layout, groups):
    # Compare the slice abstract in the top with the slice layout
    masters = top["masterpins"].get("hre_slice", {})
    pins = layout["pins"]
    problems = [f"{name} not in the slice's abstract" for name in pins if name not in masters]
    for name, (x, y) in masters.items():
        if name not in pins:
            problems.append(f"abstract pin {name} not in the slice layout")
        elif abs(x - pins[name][3]) > TOLERANCE or abs(y - pins[name][4]) > TOLERANCE:
            problems.append(f"{name} at {x:.3f} {y:.3f} in the abstract, {pins[name][3]:.3f} {pins[name][4]:.3f} in the layout")
    judge.check("the slice abstract in the top has every slice pin where the slice layout has it", problems)

    # Check each slice's pins on its spine-facing edge, in the slice's order
    die = top["die"]
    names = [name for _, group in groups for name in group]
    for instance in sorted(top["blocks"]):
        master, orientation, x0, y0, x1, y1 = top["blocks"][instance]
        if master != "hre_slice":
            continue
        block = top["blockpins"].get(instance, {})
        facing = "east" if (x0 + x1) / 2 < (die[0] + die[2]) / 2 else "west"
        edge_x = x1 if facing == "east" else x0
        expected = {"east": ("R0",), "west": ("MY",)}[facing]
        problems = [] if orientation in expected else [f"orientation {orientation}, pins would face away from the spine"]
        problems += missing(names, block)
        present = [name for name in names if name in block]
        problems += [f"{name} at x {block[name][2]:.3f}, not on the {facing} edge at {edge_x:.3f}" for name in present
                     if abs(block[name][2] - edge_x) > 0.2]
        problems += [f"{name} at y {block[name][3] - y0:.3f} in the slice, {pins[name][4]:.3f} in the slice layout"
                     for name in present if name in pins and abs(block[name][3] - y0 - pins[name][4]) > TOLERANCE]
        problems += ordered(present, lambda name: -block[name][3], "south")
        judge.check(f"{instance} ({orientation}) pins on its {facing} edge facing the spine, in the slice's order", problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--label", default="final")
    arguments = parser.parse_args()

    top = read_geometry(arguments.top)
    layout = read_geometry(arguments.slice)
    print(f"pins-check: top {len(top['pins'])} pins, {len(top['blocks'])} blocks; slice {len(layout['pins'])} pins")
    judge = Judge(arguments.label)
    check_top(judge, top)
    groups = check_slice(judge, layout)
    check_blocks(judge, top, layout, groups)
    print(f"pins-check: {arguments.label}: {judge.checks} checks, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
