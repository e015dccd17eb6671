"""Fujairah-ITS GDS merge"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="platform .lyt, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells that may stay without layout, by name prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the given LEFs
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Replace each cell's abstract with its layout from the libraries
    library_cells = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, (library, cell))
        print(f"gds_merge: read {path}")
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        name = cell.name
        if name not in library_cells:
            # Vias of the DEF are drawn by the reader itself
            if name.upper().startswith("VIA"):
                continue
            if not any(name.startswith(prefix) for prefix in args.allow_empty):
                missing.append(name)
            continue
        library, source = library_cells[name]
        cell.clear()
        cell.copy_tree(source)
    if missing:
        print(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    # Draw the port pins on the routing datatype too. The layer map puts them
    # on the pin datatype alone, which the DRC deck and the trace do not read.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(db.LayerInfo(info.layer, 0))
        region = db.Region(top.shapes(source))
        top.shapes(target).insert(region)
        copied += region.count()
    print(f"gds_merge: {copied} pin shapes copied to the routing datatype")

    # Write, with cells kept as instances
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
