"""Congestion map picture"""

import argparse
import csv

import klayout.lay as lay

# Colour stops of the usage scale, in percent of the free tracks
STOPS = [
    (0.0, (255, 255, 255)),
    (40.0, (120, 170, 220)),
    (70.0, (80, 180, 90)),
    (90.0, (240, 200, 40)),
    (100.0, (220, 40, 30)),
]
OVERFLOW = (150, 0, 150)


def colour(value):
    if value > 100.0:
        return OVERFLOW
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap", help="CSV from gui::dump_heatmap Routing")
    parser.add_argument("out")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    args = parser.parse_args()
    x0, y0, x1, y1 = args.area

    # Read the tiles inside the area
    tiles = []
    with open(args.heatmap, newline="") as file:
        for row in csv.DictReader(file):
            box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
            if box[2] <= x0 or box[0] >= x1 or box[3] <= y0 or box[1] >= y1:
                continue
            tiles.append((box, float(row["value (%)"])))
    if not tiles:
        raise SystemExit(f"congestion: no tiles in {args.heatmap} inside {args.area}")

    # Paint the tiles, north up, above a scale bar from 0 to 120%
    width = round((x1 - x0) * args.scale)
    height = round((y1 - y0) * args.scale)
    legend = 16
    picture = lay.PixelBuffer(width, height + legend)
    picture.fill(0xffffffff)
    for x in range(width):
        red, green, blue = colour(120.0 * x / width)
        for y in range(height + 4, height + legend):
            picture.set_pixel(x, y, 0xff000000 | (red << 16) | (green << 8) | blue)
    worst = max(value for _, value in tiles)
    over = 0
    for (bx0, by0, bx1, by1), value in tiles:
        red, green, blue = colour(value)
        pixel = 0xff000000 | (red << 16) | (green << 8) | blue
        over += value > 100.0
        for x in range(max(0, round((bx0 - x0) * args.scale)), min(width, round((bx1 - x0) * args.scale))):
            for y in range(max(0, round((y1 - by1) * args.scale)), min(height, round((y1 - by0) * args.scale))):
                picture.set_pixel(x, y, pixel)
    picture.write_png(args.out)
    print(f"congestion: {len(tiles)} tiles, worst {worst:.1f}%, {over} over 100%, wrote {args.out}")


if __name__ == "__main__":
    main()
