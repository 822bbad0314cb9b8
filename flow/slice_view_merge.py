#!/usr/bin/env python3
# Slice timing views by mode

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")


def group_end(lines, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group opened on line {start + 1} is never closed")


def pins(lines):
    """{name: (first line, last line, direction, [(first, last) of each timing group])}."""
    found = {}
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        end = group_end(lines, index)
        direction = None
        timings = []
        inner = index + 1
        while inner < end:
            if TIMING.match(lines[inner]):
                last = group_end(lines, inner)
                timings.append((inner, last))
                inner = last + 1
                continue
            found_direction = DIRECTION.match(lines[inner])
            if found_direction and direction is None:
                direction = found_direction.group(1)
            inner += 1
        found[match.group(1)] = (index, end, direction, timings)
        index = end + 1
    return found


def drop_arcs(arguments):
    """One mode's view: the model without the arcs of the inputs that the mode leaves without a path."""
    model = arguments.model.read_text().splitlines()
    found = pins(model)
    no_arcs = arguments.no_arcs.read_text().split()
    for name in no_arcs:
        if name not in found or found[name][2] != "input":
            sys.exit(f"view-merge: {name} is no input of the model")
    write(arguments.out, model, found, {name: [] for name in no_arcs})
    print(f"view-merge: {arguments.out}: {len(no_arcs)} inputs without arcs")


def merge_modes(arguments):
    """The view of both modes: the func view, with the shift view's arcs of the scan inputs under the scan enable."""
    func = arguments.func.read_text().splitlines()
    shift = arguments.shift.read_text().splitlines()
    func_pins = pins(func)
    shift_pins = pins(shift)
    if set(func_pins) != set(shift_pins):
        sys.exit("view-merge: the func and shift views have different pins")
    scan_pins = arguments.scan_pins.read_text().split()
    if not scan_pins:
        sys.exit(f"view-merge: {arguments.scan_pins} names no scan input")
    if arguments.enable not in func_pins or func_pins[arguments.enable][2] != "input":
        sys.exit(f"view-merge: the views have no input {arguments.enable}")

    # Put the scan inputs' arcs under the scan enable
    # OpenSTA turns a timing check off where its condition is false under case analysis, so the top
    # times these arcs in shift and drops them in func, where no path uses them.
    replaced = {}
    for name in scan_pins:
        if name not in func_pins or func_pins[name][3]:
            sys.exit(f"view-merge: scan input {name} is missing from the func view or still has arcs there")
        timings = shift_pins[name][3]
        if not timings:
            sys.exit(f"view-merge: scan input {name} has no arc in the shift view")
        lines = []
        for first, last in timings:
            group = shift[first:last + 1]
            indent = re.match(r"^(\s*)", group[1]).group(1)
            lines.extend([group[0], f'{indent}when : "{arguments.enable}";'] + group[1:])
        replaced[name] = lines
    # Give the scan enable its shift arcs
    # The top holds scan_en at 0 by case analysis in func, where no path starts from it, and times its
    # tree into the slice's pin in shift.
    if func_pins[arguments.enable][3]:
        sys.exit(f"view-merge: {arguments.enable} has arcs in the func view, which should hold it")
    enable_timings = shift_pins[arguments.enable][3]
    if not enable_timings:
        sys.exit(f"view-merge: {arguments.enable} has no arc in the shift view")
    replaced[arguments.enable] = [line for first, last in enable_timings for line in shift[first:last + 1]]
    if not func[0].startswith("library ("):
        sys.exit(f"view-merge: {arguments.func} does not start with its library group")
    func[0] = f"library ({arguments.out.stem}) {{"
    write(arguments.out, func, func_pins, replaced)
    print(f"view-merge: {arguments.out}: func view, with the arcs of {len(scan_pins)} scan inputs "
          f"from the shift view when {arguments.enable} is 1, and the shift arcs of {arguments.enable}")


def write(path, lines, found, replaced):
    """Write lines with the timing groups of the replaced pins swapped for new ones."""
    skip = set()
    insert = {}
    for name, new in replaced.items():
        _, end, _, timings = found[name]
        for start, last in timings:
            skip.update(range(start, last + 1))
        if timings:
            insert[timings[0][0]] = new
        elif new:
            # Put new groups just before the pin's closing brace
            insert[end] = new
    out = []
    for index, line in enumerate(lines):
        if index in insert:
            out.extend(insert[index])
        if index not in skip:
            out.append(line)
    path.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop")
    drop.add_argument("--model", required=True, type=Path)
    drop.add_argument("--no-arcs", required=True, type=Path, help="file of input pins that keep no arc in this mode")
    drop.add_argument("--out", required=True, type=Path)
    modes = commands.add_parser("modes")
    modes.add_argument("--func", required=True, type=Path)
    modes.add_argument("--shift", required=True, type=Path)
    modes.add_argument("--scan-pins", required=True, type=Path, help="scan inputs without arcs in func")
    modes.add_argument("--enable", default="scan_en")
    modes.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    if arguments.command == "drop":
        drop_arcs(arguments)
    else:
        merge_modes(arguments)


if __name__ == "__main__":
    main()
