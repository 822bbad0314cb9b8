#!/usr/bin/env python3
# Layout stream with its dates zeroed

import argparse
import struct
import sys
from pathlib import Path

import klayout.db as db

BGNLIB = b"\x00\x1c\x01\x02"
BGNSTR = b"\x00\x1c\x05\x02"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    arguments = parser.parse_args()
    data = bytearray(Path(arguments.source).read_bytes())

    # Take the library's dates, which the writer also put on every cell
    header = struct.unpack(">HBB", data[:4])
    if header[1] != 0x00:
        print(f"gds-copy: {arguments.source} does not start with a HEADER record")
        return 1
    start = header[0]
    if bytes(data[start:start + 4]) != BGNLIB:
        print(f"gds-copy: {arguments.source} has no BGNLIB record after its HEADER")
        return 1
    dates = bytes(data[start + 4:start + 28])

    # Zero the dates of the library and of every cell, and nothing else
    zero = bytes(24)
    replaced = {}
    for marker in (BGNLIB, BGNSTR):
        pattern = marker + dates
        count = 0
        position = data.find(pattern)
        while position >= 0:
            data[position + 4:position + 28] = zero
            count += 1
            position = data.find(pattern, position + 28)
        replaced[marker] = count

    # Compare the cell count with the layout as KLayout reads it
    # The SRAMs are referenced by name only, so they have no cell record of their own.
    layout = db.Layout()
    layout.read(arguments.source)
    defined = [cell for cell in layout.each_cell() if not cell.is_ghost_cell()]
    referenced = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if replaced[BGNLIB] != 1 or replaced[BGNSTR] != len(defined) or data.count(BGNSTR) != len(defined):
        print(f"gds-copy: {replaced[BGNLIB]} library dates and {replaced[BGNSTR]} cell dates zeroed, but the "
              f"layout defines {len(defined)} cells")
        return 1
    Path(arguments.out).write_bytes(data)
    print(f"gds-copy: wrote {arguments.out}, top {layout.top_cell().name}, dates of {len(defined)} cells zeroed, "
          f"referenced only: {', '.join(referenced) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
