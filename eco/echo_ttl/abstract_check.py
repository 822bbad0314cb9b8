#!/usr/bin/env python3
"""Check that the ECO slice's abstract lies inside release 1.1's.

Every line outside the obstruction blocks must be equal: the macro, its size, every pin and its shapes.
Each obstruction rectangle of the ECO's own abstract must lie inside the one at the same place in
release 1.1's, on the same layer, so that wires routed against release 1.1's abstract clear the ECO slice.
"""

import re
import sys


def read(path):
    lines = [line.rstrip() for line in open(path)]
    start = lines.index("  OBS")
    end = lines.index("  END", start)
    return lines[:start] + lines[end:], lines[start:end]


def main():
    base_path, eco_path, out_path = sys.argv[1:4]
    base_rest, base_obs = read(base_path)
    eco_rest, eco_obs = read(eco_path)
    errors = []
    if len(base_rest) != len(eco_rest):
        errors.append("outside the obstructions, %d lines against %d" % (len(base_rest), len(eco_rest)))
    for number, (base, eco) in enumerate(zip(base_rest, eco_rest)):
        if base != eco:
            errors.append("outside the obstructions, a line differs: %s | %s" % (base.strip(), eco.strip()))
            break
    if len(base_obs) != len(eco_obs):
        errors.append("%d obstruction lines against %d" % (len(base_obs), len(eco_obs)))
    rect = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$")
    inside = 0
    for base, eco in zip(base_obs, eco_obs):
        if base == eco:
            continue
        base_match, eco_match = rect.match(base), rect.match(eco)
        if not base_match or not eco_match:
            errors.append("obstruction lines differ: %s | %s" % (base.strip(), eco.strip()))
            continue
        bx1, by1, bx2, by2 = map(float, base_match.groups())
        ex1, ey1, ex2, ey2 = map(float, eco_match.groups())
        if ex1 >= bx1 and ey1 >= by1 and ex2 <= bx2 and ey2 <= by2:
            inside += 1
        else:
            errors.append("obstruction outside release 1.1's: %s | %s" % (base.strip(), eco.strip()))
    if errors:
        sys.exit("abstract check: " + "; ".join(errors))
    with open(out_path, "w") as out:
        out.write("the ECO slice's own abstract equals release 1.1's but for %d obstruction rectangles, each "
                  "inside release 1.1's, so the top's wires clear the ECO slice\n" % inside)
    print(open(out_path).read().strip())


if __name__ == "__main__":
    main()
