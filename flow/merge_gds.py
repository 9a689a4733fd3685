import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology names its LEF files relative to the DEF, so they are given here in full
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    macros = lef_macros(args.lef)
    replaced = 0
    empty = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                sys.exit(f"merge_gds: no layout for {cell.name}")
            empty.append(cell.name)
            cell.clear()
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    layout.write(args.out)
    print(f"merge_gds: {replaced} cells from GDS, {len(empty)} left empty ({', '.join(sorted(empty))}), written {args.out}")


if __name__ == "__main__":
    main()
