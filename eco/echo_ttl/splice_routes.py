#!/usr/bin/env python3
"""Splice the changed nets' routing from the routing session into the patched DEF."""

import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("splice: no %s section" % name)
    return match


def net_blocks(body):
    blocks = {}
    for block in re.split(r"\n(?=\s*- )", "\n" + body.strip("\n")):
        block = block.strip("\n")
        if not block:
            continue
        name = block.split()[1]
        blocks[name] = block
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = open(args.placed).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.nets) if line.strip()]

    # Take the routing session's vias, which hold every via of the patched DEF and the new ones
    placed_vias = section(placed, "VIAS")
    routed_vias = section(routed, "VIAS")
    print("splice: %d via lines in the patched DEF, %d after routing"
          % (len(re.findall(r"^\s*- ", placed_vias.group(1), re.M)), len(re.findall(r"^\s*- ", routed_vias.group(1), re.M))))

    # Replace each changed net with its routed block
    placed_nets = section(placed, "NETS")
    routed_nets = section(routed, "NETS")
    blocks = net_blocks(placed_nets.group(1))
    new_blocks = net_blocks(routed_nets.group(1))
    escaped = {name.replace("\\", ""): name for name in new_blocks}
    for name in changed:
        key = name if name in new_blocks else escaped.get(name.replace("\\", ""))
        if key is None or key not in blocks:
            sys.exit("splice: changed net %s is missing from a DEF" % name)
        if "+ ROUTED" not in new_blocks[key]:
            sys.exit("splice: changed net %s has no routing" % name)
        blocks[key] = new_blocks[key]
    print("splice: %d of %d nets take their routing from the routing session" % (len(changed), len(blocks)))

    nets = "NETS %d ;\n%s\nEND NETS\n" % (len(blocks), "\n".join(blocks.values()))
    text = placed[:placed_vias.start()] + routed_vias.group(0) + placed[placed_vias.end():placed_nets.start()]
    text += nets + placed[placed_nets.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print("splice: wrote %s" % args.out)


if __name__ == "__main__":
    main()
