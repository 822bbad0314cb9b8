"""IR drop map of a supply net from sign-off's voltage file."""

import argparse
import csv
import subprocess
import tempfile
from pathlib import Path

import numpy


def color(fraction):
    # Map 0..1 to dark blue, green, yellow and red
    stops = [(0.0, (20, 30, 90)), (0.4, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv written by the ir check")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage; 0 for a ground net")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=100.0, help="percent of the supply at full red")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the drop at every first-metal node
    pixels_per_um = 4
    width = int(args.die[0] * pixels_per_um) + 1
    height = int(args.die[1] * pixels_per_um) + 1
    drop = numpy.full((height, width), -1.0)
    worst = None
    with open(args.voltage, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Layer"] != "M1":
                continue
            x = float(row["X location"])
            y = float(row["Y location"])
            value = abs(args.supply - float(row["Voltage"]))
            column = int(x * pixels_per_um)
            line = height - 1 - int(y * pixels_per_um)
            if 0 <= column < width and 0 <= line < height:
                drop[line, column] = max(drop[line, column], value)
            if worst is None or value > worst[0]:
                worst = (value, row["Instance"], x, y)
    if worst is None:
        raise SystemExit(f"ir_map: no M1 nodes in {args.voltage}")
    print(f"ir_map: worst drop {worst[0] * 1000:.2f} mV ({100 * worst[0] / 0.7:.3f}%) at {worst[1]}, "
          f"({worst[2]:.2f}, {worst[3]:.2f}) um")

    # Spread each node over the rows around it, so that the rails show as bands
    filled = drop.copy()
    for shift in (1, 2):
        for axis in (0, 1):
            for direction in (1, -1):
                filled = numpy.maximum(filled, numpy.roll(drop, shift * direction, axis=axis))
    full_scale = args.scale / 100 * 0.7
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (60, 60, 60)
    mask = filled >= 0
    for line, column in zip(*numpy.nonzero(mask)):
        image[line, column] = color(min(filled[line, column] / full_scale, 1.0))

    # Mark the worst node and write the picture
    line = height - 1 - int(worst[3] * pixels_per_um)
    column = int(worst[2] * pixels_per_um)
    for offset in range(-10, 11):
        for a, b in ((line + offset, column), (line, column + offset)):
            if 0 <= a < height and 0 <= b < width:
                image[a, b] = (255, 255, 255)
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        with open(raw, "wb") as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(image.tobytes())
        label = (f"{args.title}\nworst {worst[0] * 1000:.2f} mV ({100 * worst[0] / 0.7:.2f}%)\n"
                 f"{worst[1]}\nfull red {args.scale:g}% of 0.7 V")
        subprocess.run(["convert", str(raw), "-gravity", "north", "-background", "white", "-splice", "0x80",
                        "-font", "DejaVu-Sans", "-pointsize", "16", "-annotate", "+0+4", label, "-resize", "480x", "-colors", "64",
                        args.out], check=True)
    print(f"ir_map: wrote {args.out}")


if __name__ == "__main__":
    main()
