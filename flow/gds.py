"""GDS of a routed level: its DEF streamed with the cells' own layouts."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, type=Path, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, type=Path, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="patterns of masters that may have no layout")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def reader_options(tech_file, lef_files, gds_files):
    technology = db.Technology()
    technology.load(str(tech_file))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Paths in the technology file count from elsewhere, so every LEF is named
    # here with its full path, and the cells take their layouts from the GDS
    # files through their FOREIGN names.
    config.read_lef_with_def = False
    config.lef_files = [str(path.resolve()) for path in lef_files]
    config.macro_resolution_mode = 0
    config.macro_layout_files = [str(path.resolve()) for path in gds_files]
    options.lefdef_config = config
    return options


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), re.M))
    return names


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def drawn_cells(gds_files):
    counts = {}
    for path in gds_files:
        layout = db.Layout()
        layout.read(str(path))
        for cell in layout.each_cell():
            counts[cell.name] = shape_count(layout, cell)
    return counts


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.tech, *arguments.lef, *arguments.gds]:
        if not path.is_file():
            sys.exit(f"gds: no file {path}")

    layout = db.Layout()
    layout.read(str(arguments.def_file), reader_options(arguments.tech, arguments.lef, arguments.gds))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {arguments.top}")

    # Every placed master must hold its drawn layout, shape for shape, and not
    # the outline that its LEF alone would give.
    drawn = drawn_cells(arguments.gds)
    masters = macro_names(arguments.lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used & masters
                     if drawn.get(name) != shape_count(layout, layout.cell(name))
                     and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty))
    leftover = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in leftover:
        cell.prune_cell()
    if missing:
        sys.exit(f"gds: {len(missing)} masters have no layout, {', '.join(missing[:10])}")

    # No time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(str(arguments.out), options)
    print(f"gds: {arguments.out}, {len(used & masters)} masters and {top.child_instances()} instances "
          f"under {arguments.top}, {len(leftover)} unused top cells left out")


if __name__ == "__main__":
    main()
