"""GDS of the routed design: the DEF streamed with the kit's layer map, each cell taken from the kit's GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="the kit's cell layouts")
    parser.add_argument("--empty", default="", help="cells that have no layout and stay empty (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere loses its
    # vias with a warning only, so every LEF is named here with its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cell layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    empty = re.compile(args.empty) if args.empty else None
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif not (empty and empty.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

    # Via cells that the DEF reader made stay; cells that nothing uses go.
    layout.cleanup()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(list(top.each_inst()))} instances, {len(top.called_cells())} cells below the top")


if __name__ == "__main__":
    main()
