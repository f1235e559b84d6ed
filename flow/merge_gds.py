#!/usr/bin/env python3
"""Streams the routed DEF to GDS and puts the library cells' layouts under it."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no GDS and stay empty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # LEF paths in the technology file count from the DEF's folder, so they
    # are given here in full.
    tech = db.Technology()
    tech.load(arguments.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_blockages = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell views from the LEF are dropped, so each library cell is exactly its GDS.
    masters = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            masters[cell.name] = cell

    # CELL LAYOUTS
    for path in arguments.gds:
        layout.read(path)

    missing = [name for name, cell in masters.items()
               if cell.is_empty() and name not in arguments.black_box]
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}", file=sys.stderr)
        return 1

    # Cells of the GDS files that the design does not use are taken out again.
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)
    if len(layout.top_cells()) != 1:
        print(f"merge_gds: {len(layout.top_cells())} top cells", file=sys.stderr)
        return 1

    # Time stamps are left out, so that a GDS rebuilt from the released DEF
    # has the released checksum.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {arguments.out}, top {top.name}, {instances} instances, "
          f"{len(masters)} masters, black boxes: {' '.join(arguments.black_box) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
