"""Clock tree picture"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Drawn kinds, in drawing order: fill colour, frame colour, dither pattern (0 solid, 1 hollow), line
# width in um
STYLE = {
    "die": (0xffffff, 0x000000, 1, 0.0),
    "block": (0xe4def5, 0x5a4a9a, 0, 0.0),
    "keepout": (0xf2b6b6, 0xb02020, 0, 0.0),
    "gated": (0xb8c8b8, 0xb8c8b8, 0, 0.3),
    "tree": (0x2f6fb0, 0x2f6fb0, 0, 0.8),
    "tap": (0xe07b00, 0xe07b00, 0, 1.6),
    "trunk": (0xb01010, 0xb01010, 0, 3.0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Read the shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    layers = {kind: layout.layer(db.LayerInfo(kind)) for kind in STYLE}
    with open(args.shapes) as shapes:
        for line in shapes:
            shape, kind, *corners = line.split()
            x0, y0, x1, y1 = map(float, corners)
            if shape == "box":
                top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
            else:
                path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], STYLE[kind][3])
                top.shapes(layers[kind]).insert(path)

    # Draw them, the trunk last so that it stays on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (fill, frame, dither, _) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{kind}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    area = top.dbbox()
    height = int(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out} ({args.width} x {height} pixels)")


if __name__ == "__main__":
    main()
