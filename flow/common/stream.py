#!/usr/bin/env python3
# =============================================================================
# stream.py : routed DEF to GDS with the cells' layouts
# =============================================================================
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[], help="GDS with cell layouts")
    parser.add_argument("--empty", action="append", default=[],
                        help="cell name prefix that may stay without a layout")
    arguments = parser.parse_args()

    # Technology and LEF views
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    # Every cell takes its layout from the GDS files, never the LEF outline.
    layouts = []
    for path in arguments.cells:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    config.macro_resolution_mode = 2
    config.macro_layouts = layouts
    options.lefdef_config = config

    design = db.Layout()
    design.read(arguments.def_file, options)

    # A cell left empty has no layout in any GDS given.
    top = design.cell(arguments.top)
    if top is None:
        print(f"stream: no top cell {arguments.top} in {arguments.def_file}")
        return 1
    missing = set()
    for index in top.called_cells():
        cell = design.cell(index)
        if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in arguments.empty):
            missing.add(cell.name)
    if missing:
        print("stream: cells without a layout: " + " ".join(sorted(missing)))
        return 1

    # Without timestamps the same layout gives the same bytes, so a GDS
    # streamed again in a new checkout is the one sign-off judged.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    design.write(arguments.gds, save)
    print(f"stream: {arguments.gds} written, {len(list(top.called_cells()))} cells below {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
