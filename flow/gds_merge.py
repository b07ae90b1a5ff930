"""GDS of dpd from its final DEF and the kit's cell layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cell layouts that stand in for the LEF macros
    cell_layouts = []
    cell_names = set()
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        cell_names.update(cell.name for cell in layout.each_cell())
        print(f"gds_merge: read {path}, {layout.cells()} cells")

    # Read the DEF with the kit's layer map
    # The LEF files are given by absolute path, so nothing depends on the
    # folder of the DEF. Pins land on drawing and pin datatypes, and their
    # names on the label datatype, as the map says.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Check that every placed cell has a layout
    missing = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        if cell.name not in cell_names or (cell.is_empty() and cell.child_cells() == 0):
            missing.add(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # Write the top cell and all below it
    # Leave out the write time, so that a rebuild gives the same file
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out}, top cell {args.top}, {len(list(top.each_child_cell()))} cell kinds")


if __name__ == "__main__":
    main()
