"""Layout picture"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Drawn kinds: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "cell": (0x8fb8de, 0x4a7aa8, 0),
    "block": (0xe4def5, 0x5a4a9a, 0),
    "macro": (0xe3a05b, 0x8a4b0f, 0),
    "keepout": (0xf2b6b6, 0xb02020, 0),
    "pin": (0xc00000, 0xc00000, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Read the boxes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(db.LayerInfo(kind)) for kind in STYLE}
    with open(args.boxes) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            box = db.DBox(*map(float, corners))
            if kind == "pin":
                # Widen pins so that they show at this scale
                box = box.enlarged(0.4, 0.4)
            top.shapes(layers[kind]).insert(box)

    # Draw them
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (fill, frame, dither) in STYLE.items():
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
