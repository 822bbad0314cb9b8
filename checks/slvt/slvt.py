#!/usr/bin/env python3
# SLVT share of each level

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\S+)")
END = re.compile(r"^\s*endmodule\b")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_module(path, name):
    """Count the instances of module NAME in a netlist, by master."""
    masters = Counter()
    found = False
    inside = False
    for line in path.read_text().splitlines():
        if not inside:
            match = MODULE.match(line)
            if match and match.group(1) == name:
                found = inside = True
            continue
        if END.match(line):
            inside = False
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] += 1
    if not found:
        raise ValueError(f"{path} has no module {name}")
    return masters


def count(masters):
    """Standard cells by flavor, leaving out physical cells."""
    flavors = Counter()
    physical = 0
    for master, number in masters.items():
        match = CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(master):
            physical += number
        else:
            flavors[FLAVOR[match.group(1)]] += number
    return flavors, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist-top", type=Path, required=True)
    parser.add_argument("--netlist-slice", type=Path, required=True)
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    checks = 0
    failures = []

    # Count each level's own cells
    try:
        top_masters = read_module(arguments.netlist_top, "hre")
        slice_masters = read_module(arguments.netlist_slice, "hre_slice")
    except (OSError, ValueError) as error:
        print(f"slvt: FAIL {error}")
        print("slvt: 1 checks, 1 failed")
        return 1
    copies = top_masters.get("hre_slice", 0)
    checks += 1
    if copies != 4:
        failures.append(f"the top holds {copies} instances of hre_slice, not 4")
    top, top_physical = count(top_masters)
    part, slice_physical = count(slice_masters)
    whole = Counter({flavor: top[flavor] + copies * part[flavor] for flavor in FLAVOR.values()})
    print(f"slvt: fill, tap and decap cells are left out: {top_physical} in the top, {slice_physical} in a slice")

    # Judge each level and the whole design
    rows = [("hre_slice", part), ("hre own cells", top), (f"whole design (top + {copies} x slice)", whole)]
    header = ("level", "LVT", "RVT", "SLVT", "cells", "SLVT share", "limit", "result")
    table = []
    for name, flavors in rows:
        cells = sum(flavors.values())
        checks += 1
        if cells == 0:
            failures.append(f"{name}: no standard cells counted")
            table.append((name, "0", "0", "0", "0", "none", f"{arguments.limit:g}%", "FAIL"))
            continue
        share = 100.0 * flavors["SLVT"] / cells
        passed = share <= arguments.limit
        if not passed:
            failures.append(f"{name}: SLVT {share:.2f}% of {cells} cells, over {arguments.limit:g}%")
        table.append((name, str(flavors["LVT"]), str(flavors["RVT"]), str(flavors["SLVT"]), str(cells),
                      f"{share:.2f}%", f"{arguments.limit:g}%", "pass" if passed else "FAIL"))
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        print("slvt: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for text in failures:
        print(f"slvt: FAIL {text}")
    print(f"slvt: {checks} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
