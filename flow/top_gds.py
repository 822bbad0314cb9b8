"""Top layout stream and picture"""

import argparse
import os
import re
import sys

import klayout.db as db

SLICE = "hre_slice"
KIT_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")
# Every layer that the sensor keep-out blocks: M1 to M7 and the cuts from V0 to V7
KEEP_OUT_LAYERS = [19, 20, 30, 40, 50, 60, 70, 18, 21, 25, 35, 45, 55, 65, 75]


def read_def(def_path, platform, vts, macros, slice_lef):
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
    lefs.append(os.path.abspath(slice_lef))
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge_slice(layout, slice_gds, design):
    # Read the routed slice's layout into the slice cell with its own cell names, so that the slice stays
    # drawn exactly as in its GDS. The empty slice cell is made a ghost, which the reader fills, while the
    # kit cells already read are kept as they are. A cell of the top whose name the slice also uses, such
    # as a via, is renamed first.
    names = db.Layout()
    names.read(slice_gds)
    if names.cell(SLICE) is None:
        raise SystemExit(f"gds: {slice_gds} has no cell {SLICE}")
    renamed = 0
    for cell in names.each_cell():
        existing = layout.cell(cell.name)
        if cell.name != SLICE and existing is not None and not KIT_CELL.match(cell.name):
            existing.name = f"{design}_{cell.name}"
            renamed += 1
    target = layout.cell(SLICE)
    target.clear()
    target.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(slice_gds, options)
    expected = names.cell(SLICE).child_instances()
    if target.child_instances() != expected or target.is_empty():
        raise SystemExit(f"gds: {SLICE} holds {target.child_instances()} instances, its GDS {expected}")
    print(f"gds: merged {slice_gds} into {SLICE} ({expected} instances), {renamed} cells of the top renamed")


def check_keep_out(layout, top):
    # Measure every blocked layer in the 20 x 20 um square at the die centre
    box = top.dbbox()
    centre_x = (box.left + box.right) / 2
    centre_y = (box.bottom + box.top) / 2
    sensor = db.Region(db.DBox(centre_x - 10, centre_y - 10, centre_x + 10, centre_y + 10).to_itype(layout.dbu))
    found = 0
    for number in KEEP_OUT_LAYERS:
        for datatype in (0, 251):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = db.Region(top.begin_shapes_rec(index)) & sensor
            if not shapes.is_empty():
                found += shapes.count()
                print(f"gds: layer {number}/{datatype} has {shapes.count()} shapes in the sensor keep-out")
    return found


def stream(args):
    platform = os.environ["PLATFORM_DIR"]
    vts = os.environ["VT_LIST"].split()
    macros = os.environ["MACROS"].split()
    design = os.environ["DESIGN"]
    layout = read_def(args.def_path, platform, vts, macros, args.slice_lef)
    top = layout.cell(design)
    print(f"gds: read {args.def_path}")

    # Replace the LEF views of the cells by the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in vts:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt.replace('VT', '')}_220121a.gds"))
    print("gds: merged the cell layouts")

    # Merge the routed slice, which also brings its SRAMs
    if args.slice_gds:
        merge_slice(layout, args.slice_gds, design)
    else:
        print(f"gds: no routed slice layout yet, {SLICE} stays an empty cell")

    # Keep only the design's tree
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(top)

    # Check that only the SRAMs, which the kit ships without layout, and a slice without layout are empty
    missing = []
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.is_empty():
            if cell.name in macros or (cell.name == SLICE and not args.slice_gds):
                print(f"gds: {cell.name} has no layout and stays an empty cell")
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
    if check_keep_out(result, result_top):
        print("gds: the sensor keep-out is not clear")
        return 1
    print("gds: sensor keep-out clear on M1 to M7 and V0 to V7")
    result.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


def picture(args):
    import klayout.lay as lay

    platform = os.environ["PLATFORM_DIR"]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.picture, False)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    view.save_image(args.out, args.width, int(args.width * box.height() / box.width()))
    print(f"gds: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--slice-lef")
    parser.add_argument("--slice-gds")
    parser.add_argument("--picture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if args.picture:
        return picture(args)
    return stream(args)


if __name__ == "__main__":
    sys.exit(main())
