#!/usr/bin/env python3
# Floorplan drawing of the top

import argparse
import collections
import tomllib
from pathlib import Path

SCALE = 1.5
LEFT, RIGHT, TOP, BOTTOM = 150, 430, 120, 60
FONT = 'font-family="DejaVu Sans"'
COLORS = {
    "receive": "#2b7bb9",
    "reply": "#e08a1e",
    "management": "#6a9f3a",
    "clock and reset": "#b8312f",
    "test": "#7d5ba6",
    "register": "#6a9f3a",
    "VDD": "#c0392b",
    "VSS": "#2c5aa0",
}


def read_geometry(path):
    geometry = collections.defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        geometry[fields[0]].append(fields[1:])
    return geometry


def slice_group(name):
    if name.startswith("rx_"):
        return "receive"
    if name.startswith("tx_"):
        return "reply"
    if name.startswith("mgmt_"):
        return "management"
    if name in ("clk_core", "rst_core_n"):
        return "clock and reset"
    return "test"


def top_group(name):
    if name[:2] in ("rx", "tx") and name[2].isdigit():
        return f"port {name[2]} {'receive' if name.startswith('rx') else 'reply'}"
    if name.startswith("reg_") or name in ("clk_reg", "rst_reg_n"):
        return "register"
    if name in ("clk_core", "rst_core_n"):
        return "clock and reset"
    return "test"


def strap_summary(straps):
    # Measure width, direction and pitch of each strap layer from the shapes of one net
    summary = {}
    layers = sorted({layer for _, layer, *_ in straps}, key=lambda layer: int(layer[1:]))
    for layer in layers:
        shapes = [[float(value) for value in box] for net, name, *box in straps if name == layer and net == "VDD"]
        vertical = sum(1 for x0, y0, x1, y1 in shapes if x1 - x0 < y1 - y0) > len(shapes) / 2
        width = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1 in shapes)
        centers = sorted({round((x0 + x1) / 2 if vertical else (y0 + y1) / 2, 3) for x0, y0, x1, y1 in shapes})
        steps = collections.Counter(round(b - a, 3) for a, b in zip(centers, centers[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 0.0
        summary[layer] = ("vertical" if vertical else "horizontal", width, pitch)
    return summary


def bumps(config):
    # Each bump feeds its strap at five points 3 um apart, so its center is the middle point
    found = []
    for net, points in tomllib.loads(Path(config).read_text())["power"]["sources"].items():
        if len(points) % 5:
            raise SystemExit(f"floorplan-drawing: {len(points)} source points of {net}, not five a bump")
        for index in range(0, len(points), 5):
            group = points[index:index + 5]
            if len({point[1] for point in group}) != 1:
                raise SystemExit(f"floorplan-drawing: source points of one {net} bump differ in x")
            found.append((net, group[2][1], group[2][2]))
    return found


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.items = []

    def x(self, value):
        return LEFT + value * SCALE

    def y(self, value):
        return TOP + (self.height - value) * SCALE

    def add(self, text):
        self.items.append(text)

    def rect(self, x0, y0, x1, y1, style):
        self.add(
            f'<rect x="{self.x(x0):.1f}" y="{self.y(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" '
            f'height="{(y1 - y0) * SCALE:.1f}" {style}/>'
        )

    def line(self, x0, y0, x1, y1, style):
        self.add(
            f'<line x1="{self.x(x0):.1f}" y1="{self.y(y0):.1f}" x2="{self.x(x1):.1f}" y2="{self.y(y1):.1f}" {style}/>'
        )

    def text(self, px, py, words, size=11, anchor="middle", extra=""):
        self.add(
            f'<text x="{px:.1f}" y="{py:.1f}" {FONT} font-size="{size}" text-anchor="{anchor}" {extra}>{words}</text>'
        )

    def arrow(self, px, py, dx, dy):
        # Draw an arrowhead with its tip at the point, pointing along the unit step
        points = [(px, py), (px - 6 * dx + 2.5 * dy, py - 6 * dy + 2.5 * dx),
                  (px - 6 * dx - 2.5 * dy, py - 6 * dy - 2.5 * dx)]
        self.add('<polygon points="' + " ".join(f"{a:.1f},{b:.1f}" for a, b in points) + '" fill="#333"/>')

    def dimension_x(self, x0, x1, level, label):
        # Draw a horizontal dimension line at a fixed height in pixels
        a, b = self.x(x0), self.x(x1)
        self.add(f'<line x1="{a:.1f}" y1="{level:.1f}" x2="{b:.1f}" y2="{level:.1f}" stroke="#333" stroke-width="0.8"/>')
        for edge in (a, b):
            self.add(f'<line x1="{edge:.1f}" y1="{level - 5:.1f}" x2="{edge:.1f}" y2="{level + 5:.1f}" '
                     'stroke="#333" stroke-width="0.8"/>')
        self.arrow(a, level, -1, 0)
        self.arrow(b, level, 1, 0)
        self.text((a + b) / 2, level - 4, label, size=10)

    def dimension_y(self, y0, y1, level, label, anchor="end", along=0.5):
        # Draw a vertical dimension line with its label beside it
        a, b = self.y(y0), self.y(y1)
        self.add(f'<line x1="{level:.1f}" y1="{a:.1f}" x2="{level:.1f}" y2="{b:.1f}" stroke="#333" stroke-width="0.8"/>')
        for edge in (a, b):
            self.add(f'<line x1="{level - 5:.1f}" y1="{edge:.1f}" x2="{level + 5:.1f}" y2="{edge:.1f}" '
                     'stroke="#333" stroke-width="0.8"/>')
        self.arrow(level, a, 0, 1)
        self.arrow(level, b, 0, -1)
        offset = -5 if anchor == "end" else 8
        self.text(level + offset, a + (b - a) * along + 4, label, size=10, anchor=anchor)

    def octagon(self, px, py, radius, style):
        corner = radius * 0.4142
        points = [(corner, radius), (radius, corner), (radius, -corner), (corner, -radius), (-corner, -radius),
                  (-radius, -corner), (-radius, corner), (-corner, radius)]
        self.add('<polygon points="' + " ".join(f"{px + a:.1f},{py + b:.1f}" for a, b in points) + f'" {style}/>')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = read_geometry(arguments.top)
    layout = read_geometry(arguments.slice)
    x0, y0, x1, y1 = (float(value) for value in top["die"][0])
    width, height = x1 - x0, y1 - y0
    canvas = Canvas(width, height)
    canvas.add(f'<rect x="0" y="0" width="{LEFT + width * SCALE + RIGHT:.0f}" '
               f'height="{TOP + height * SCALE + BOTTOM:.0f}" fill="white"/>')

    # Draw the power mesh under everything else
    straps = top["strap"]
    for net, layer, *box in straps:
        if layer in ("M8", "M9"):
            a, b, c, d = (float(value) for value in box)
            canvas.rect(a, b, c, d, f'fill="{COLORS[net]}" fill-opacity="0.18"')

    # Draw the slices with an orientation mark and their pin fields
    blocks = {fields[0]: fields for fields in top["block"]}
    pins_of = collections.defaultdict(list)
    for instance, name, direction, layer, px, py in top["blockpin"]:
        pins_of[instance].append((name, float(px), float(py)))
    labels = []
    for instance in sorted(blocks):
        _, master, orientation, *box = blocks[instance]
        a, b, c, d = (float(value) for value in box)
        canvas.rect(a, b, c, d, 'fill="#eef1f4" fill-opacity="0.85" stroke="#333" stroke-width="1"')
        center_x = canvas.x((a + c) / 2)
        center_y = canvas.y((b + d) / 2)
        mirror = -1 if orientation == "MY" else 1
        labels.append((center_x, center_y, instance, master, orientation, mirror))
        groups = collections.defaultdict(list)
        for name, px, py in pins_of[instance]:
            groups[slice_group(name)].append((px, py))
        for group, points in groups.items():
            px = points[0][0]
            low = min(py for _, py in points)
            high = max(py for _, py in points)
            inward = -3 if px > (a + c) / 2 else 0
            canvas.rect(px + inward, low, px + inward + 3, max(high, low + 0.5), f'fill="{COLORS[group]}"')

    # Draw the sensor keep-out
    for box in top["blockage"]:
        a, b, c, d = (float(value) for value in box)
        canvas.rect(a, b, c, d, 'fill="white" stroke="#b8312f" stroke-width="1.2"')
        side = c - a
        for step in range(-3, 4):
            shift = side * step / 4
            left = a + max(0.0, shift)
            right = a + min(side, side + shift)
            canvas.line(left, b + left - a - shift, right, b + right - a - shift, 'stroke="#b8312f" stroke-width="1"')
        canvas.text(canvas.x(c) + 4, canvas.y((b + d) / 2) + 4, f"keep-out {c - a:.0f} x {d - b:.0f}, M1 to M7",
                    size=10, anchor="start", extra='fill="#b8312f"')
        canvas.text(canvas.x(c) + 4, canvas.y((b + d) / 2) + 16, f"({a:.3f}, {b:.3f})", size=9, anchor="start",
                    extra='fill="#b8312f"')
        keepout = (a, b, c, d)

    # Draw the bumps
    for net, bx, by in bumps(arguments.config):
        canvas.octagon(canvas.x(bx), canvas.y(by), 2.5 * SCALE, f'fill="{COLORS[net]}" fill-opacity="0.7"')

    # Label the slices above the bumps
    for center_x, center_y, instance, master, orientation, mirror in labels:
        canvas.add(f'<rect x="{center_x - 70:.1f}" y="{center_y - 50:.1f}" width="140" height="88" rx="4" '
                   'fill="#eef1f4" fill-opacity="0.9"/>')
        canvas.text(center_x, center_y - 34, f"{instance} (port {instance[-1]})", size=13, extra='font-weight="bold"')
        canvas.text(center_x, center_y - 18, f"{master}, {orientation}", size=11)
        canvas.add(f'<text x="0" y="0" {FONT} font-size="40" text-anchor="middle" fill="#8a96a3" '
                   f'transform="translate({center_x:.1f} {center_y + 30:.1f}) scale({mirror} 1)">F</text>')

    # Draw the top's pin fields outside the die edge
    fields = collections.defaultdict(list)
    for name, direction, edge, layer, px, py in top["pin"]:
        fields[(edge, top_group(name))].append((float(px), float(py)))
    for (edge, group), points in sorted(fields.items()):
        color = COLORS["receive" if "receive" in group else "reply" if "reply" in group else group]
        if edge in ("north", "south"):
            low = min(px for px, _ in points)
            high = max(px for px, _ in points)
            level = y1 if edge == "north" else y0
            step = 1 if edge == "north" else -5
            canvas.rect(low, level + step, high, level + step + 4, f'fill="{color}"')
        else:
            low = min(py for _, py in points)
            high = max(py for _, py in points)
            canvas.rect(x0 - 5, low, x0 - 1, high, f'fill="{color}"')
    for port in range(4):
        points = fields[("north", f"port {port} receive")] + fields[("north", f"port {port} reply")]
        middle = sum(px for px, _ in points) / len(points)
        canvas.text(canvas.x(middle), canvas.y(y1) - 8, f"{port}", size=10)
    canvas.text(canvas.x((x0 + x1) / 2), canvas.y(y1) - 24, "ports 0 to 3, rx then tx, on M3, M5 and M7", size=10)
    canvas.text(canvas.x((x0 + x1) / 2), canvas.y(y0) + 20,
                "clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out on M5 and M7", size=10)
    register = fields[("west", "register")]
    middle = sum(py for _, py in register) / len(register)
    canvas.text(canvas.x(x0) - 8, canvas.y(middle) + 4, "register port, M4 and M6", size=10, anchor="end")

    # Dimension the die, the slices, the spine and the channel
    west = sorted((float(blocks[name][3]), float(blocks[name][4]), float(blocks[name][5]), float(blocks[name][6]))
                  for name in blocks if float(blocks[name][5]) <= width / 2)
    east = sorted((float(blocks[name][3]), float(blocks[name][4]), float(blocks[name][5]), float(blocks[name][6]))
                  for name in blocks if float(blocks[name][3]) >= width / 2)
    spine = (west[0][2], east[0][0])
    channel = (west[0][3], west[1][1])
    canvas.dimension_x(x0, x1, 52, f"die {width:.3f}")
    canvas.dimension_x(x0, spine[0], 78, f"slice {spine[0] - x0:.3f}")
    canvas.dimension_x(spine[0], spine[1], 78, f"spine {spine[1] - spine[0]:.3f}")
    canvas.dimension_x(spine[1], x1, 78, f"slice {x1 - spine[1]:.3f}")
    canvas.dimension_y(y0, channel[0], 120, f"slice {channel[0] - y0:.3f}")
    canvas.dimension_y(channel[1], y1, 120, f"slice {y1 - channel[1]:.3f}")
    canvas.dimension_y(channel[0], channel[1], canvas.x(x1) + 16, f"channel {channel[1] - channel[0]:.3f}", anchor="start")
    canvas.dimension_y(y0, y1, canvas.x(x1) + 110, f"die {height:.3f}", anchor="start", along=0.3)

    # Write the legend
    legend_x = canvas.x(x1) + 190
    row = TOP + 60
    canvas.text(legend_x, row, "Pin fields", size=12, anchor="start", extra='font-weight="bold"')
    for group in ("receive", "reply", "management", "clock and reset", "test"):
        row += 17
        canvas.add(f'<rect x="{legend_x:.1f}" y="{row - 9:.1f}" width="14" height="10" fill="{COLORS[group]}"/>')
        label = "management, register port" if group == "management" else group
        canvas.text(legend_x + 20, row, label, size=11, anchor="start")
    row += 12
    canvas.text(legend_x, row + 12, "Slice pins on M4, spine-facing edge;", size=10, anchor="start")
    canvas.text(legend_x, row + 25, "F marks the slice orientation.", size=10, anchor="start")
    row += 55
    canvas.text(legend_x, row, "Power straps (top)", size=12, anchor="start", extra='font-weight="bold"')
    for layer, (direction, strap_width, pitch) in strap_summary(straps).items():
        row += 16
        canvas.text(legend_x, row, f"{layer} {direction}, {strap_width:.3f} wide, pitch {pitch:.1f}", size=10,
                    anchor="start")
    row += 28
    canvas.text(legend_x, row, "Power straps (slice)", size=12, anchor="start", extra='font-weight="bold"')
    for layer, (direction, strap_width, pitch) in strap_summary(layout["strap"]).items():
        row += 16
        canvas.text(legend_x, row, f"{layer} {direction}, {strap_width:.3f} wide, pitch {pitch:.1f}", size=10,
                    anchor="start")
    row += 16
    canvas.text(legend_x, row, "M8 and M9 are shaded, VDD red, VSS blue.", size=10, anchor="start")
    row += 28
    canvas.text(legend_x, row, "Bumps", size=12, anchor="start", extra='font-weight="bold"')
    for net in ("VDD", "VSS"):
        row += 17
        canvas.octagon(legend_x + 7, row - 4, 3.75, f'fill="{COLORS[net]}" fill-opacity="0.7"')
        canvas.text(legend_x + 20, row, f"{net} bump center, 16 um pad on M9", size=10, anchor="start")
    row += 16
    canvas.text(legend_x, row, "from power.sources of the top's", size=10, anchor="start")
    canvas.text(legend_x, row + 13, "sign-off configuration", size=10, anchor="start")
    row += 40
    canvas.text(legend_x, row, "Sizes in um; origin at the", size=10, anchor="start")
    canvas.text(legend_x, row + 13, "south-west corner of the die.", size=10, anchor="start")

    # Write the title
    canvas.text(LEFT, 22, f"hre floorplan, {arguments.runs}", size=15, anchor="start", extra='font-weight="bold"')

    total_width = LEFT + width * SCALE + RIGHT
    total_height = TOP + height * SCALE + BOTTOM
    header = [
        '<?xml version="1.0" encoding="UTF-8"?>',
        f"<!-- Generated by handoff/floorplan_drawing.py from the final databases ({arguments.runs}); "
        "rebuilt by make floorplan-drawing -->",
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_width:.0f}" height="{total_height:.0f}" '
        f'viewBox="0 0 {total_width:.0f} {total_height:.0f}">',
    ]
    outline = (f'<rect x="{canvas.x(x0):.1f}" y="{canvas.y(y1):.1f}" width="{width * SCALE:.1f}" '
               f'height="{height * SCALE:.1f}" fill="none" stroke="#000" stroke-width="1.5"/>')
    Path(arguments.out).write_text("\n".join(header + canvas.items + [outline, "</svg>"]) + "\n")
    print(f"floorplan-drawing: wrote {arguments.out}, {len(canvas.items)} items")


if __name__ == "__main__":
    main()
