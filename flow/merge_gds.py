# GDS merge

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with each macro as an empty cell of its name
    # The LEF paths are given whole, because KLayout counts relative ones from the DEF's folder
    # and would drop the vias with a warning only.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map_file
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge-gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Find the cells that need a layout from the kit
    wanted = {}
    for cell in layout.each_cell():
        if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != top.cell_index()):
            wanted[cell.name] = cell
    print(f"merge-gds: {len(wanted)} cells to take from GDS")

    # Copy each cell's layout from the kit's GDS
    for gds_file in args.gds:
        source = db.Layout()
        source.read(gds_file)
        if abs(source.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge-gds: FAIL, {gds_file} has a database unit of {source.dbu}, the DEF {layout.dbu}")
        taken = 0
        for name in list(wanted):
            if not source.has_cell(name):
                continue
            cell = wanted.pop(name)
            cell.ghost_cell = False
            cell.clear()
            cell.copy_tree(source.cell(name))
            taken += 1
        print(f"merge-gds: {taken} cells from {gds_file}")

    # Fail on a cell that no GDS gave
    if wanted:
        sys.exit(f"merge-gds: FAIL, no GDS for {len(wanted)} cells: {' '.join(sorted(wanted)[:20])}")

    # Check the port pins and their labels
    pin_shapes = 0
    labels = 0
    for info in layout.layer_infos():
        shapes = top.shapes(layout.layer(info))
        if info.datatype == 2:
            pin_shapes += shapes.size()
        if info.datatype == 25:
            labels += shapes.size()
    print(f"merge-gds: {pin_shapes} port pin shapes, {labels} labels")
    if pin_shapes == 0 or labels == 0:
        sys.exit("merge-gds: FAIL, the top cell has no port pins or labels")

    layout.write(args.out)
    print(f"merge-gds: wrote {args.out}")


if __name__ == "__main__":
    main()
