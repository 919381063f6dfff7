# =============================================================================
# stream.py  Routed DEF to GDS with the cells' layouts
# =============================================================================
# python3 flow/stream.py DEF OUT.gds --lyt LYT --lef TECH.lef ... --gds CELLS.gds ...
# Cells that no GDS holds must match --empty (macros without a layout).

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[])
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options

    # LEF paths are given absolute: the technology file's own count from the
    # DEF's folder, and a missing LEF loses every via with only a warning.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    design_cells = {layout.cell(index).name for index in top.called_cells()}

    # Cell layouts replace the LEF abstracts of the same name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # Whatever the GDS files hold beyond the design goes.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for name in sorted(design_cells):
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
                missing.append(name)
    if missing:
        print("stream: no layout for " + " ".join(missing), file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"stream: {args.out}, top cell {top.name}, {len(design_cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
