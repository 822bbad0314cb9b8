"""Slice layout stream and picture"""

import argparse
import os
import sys

import klayout.db as db


def read_def(def_path, platform, vts, macros):
    # Read the DEF with every LEF named by its full path, so that no via is lost
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for vt in vts:
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef"))
    for macro in macros:
        lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def stream(args):
    platform = os.environ["PLATFORM_DIR"]
    vts = os.environ["VT_LIST"].split()
    macros = os.environ["MACROS"].split()
    design = os.environ["DESIGN"]
    layout = read_def(args.def_path, platform, vts, macros)
    top = layout.cell(design)
    print(f"gds: read {args.def_path}")

    # Replace the LEF views of the cells by the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in vts:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt.replace('VT', '')}_220121a.gds"))
    print("gds: merged the cell layouts")

    # Keep only the design's tree
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(top)

    # Check that only the SRAMs, which the kit ships without layout, are empty
    missing = []
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.is_empty():
            if cell.name in macros:
                print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
            else:
                missing.append(cell.name)
    if missing:
        print(f"gds: cells without layout: {' '.join(missing)}")
        return 1
    orphans = [cell.name for cell in result.each_cell()
               if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        print(f"gds: cells outside the design: {' '.join(orphans)}")
        return 1
    result.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


# Drawn layers: GDS layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
PICTURE_LAYERS = [
    ((235, 0), 0xffffff, 0x000000, 1),
    ((20, 0), 0x9ec5e8, 0x9ec5e8, 0),
    ((30, 0), 0x8fd19e, 0x8fd19e, 0),
    ((40, 0), 0xf4c27a, 0xf4c27a, 0),
    ((50, 0), 0xe6c8e6, 0xe6c8e6, 0),
    ((60, 0), 0xf3cccc, 0xf3cccc, 0),
    ((1000, 0), 0xffffff, 0x8a4b0f, 1),
]


def macro_size(platform, name):
    # Read the outline of a macro from its LEF
    with open(os.path.join(platform, "lef", f"{name}.lef")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE in the LEF of {name}")


def picture(args):
    import klayout.lay as lay

    platform = os.environ["PLATFORM_DIR"]
    macros = os.environ["MACROS"].split()
    layout = db.Layout()
    layout.read(args.picture)
    top = layout.top_cell()

    # Outline the SRAMs, which have no layout of their own
    outline = layout.layer(1000, 0)
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros:
            width, height = macro_size(platform, name)
            box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            top.shapes(outline).insert(box)

    # Draw the routing layers over the die
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for (number, datatype), fill, frame, dither in PICTURE_LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.width, int(args.width * top.dbbox().height() / top.dbbox().width()))
    print(f"gds: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--picture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if args.picture:
        return picture(args)
    return stream(args)


if __name__ == "__main__":
    sys.exit(main())
