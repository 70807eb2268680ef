#!/usr/bin/env python3
"""Stream the routed bchd DEF to GDS with the kit's cell layouts."""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, help="the technology set-up's setup.json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    setup = json.loads(Path(arguments.setup).read_text())

    # The kit's technology file names its LEF relative to the DEF's folder, so the views are given in full
    # here. A DEF read without them loses its vias with only a warning.
    technology = db.Technology()
    technology.load(str(Path(setup["platform"]) / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [setup["tech_lef"]] + setup["cell_lefs"] + setup["macro_lefs"]
    options.lefdef_config.read_lef_with_def = False

    routed = db.Layout()
    routed.read(arguments.def_file, options)
    top = routed.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

    # Cells as instances: the LEF abstracts are emptied and the kit's layouts read into them by name. Vias
    # that the DEF reader made stay as they are.
    via_names = {cell.name for cell in routed.each_cell() if cell.name.startswith("VIA_")}
    for cell in routed.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in via_names:
            cell.clear()
    for path in setup["gds"]:
        routed.read(path)

    # Only the top's own tree goes out, so the rest of the kit's library is left behind.
    final = db.Layout()
    final.dbu = routed.dbu
    final_top = final.create_cell(arguments.top)
    final_top.copy_tree(top)

    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != arguments.top]
    missing = [name for name in empty if not (black_box and black_box.fullmatch(name))]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    orphans = [cell.name for cell in final.each_cell()
               if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"cells outside the top: {' '.join(orphans[:20])}")

    final.write(arguments.out)
    cells = sum(1 for _ in final.each_cell())
    print(f"gds: {arguments.out}, top {arguments.top}, {cells} cells, black boxes: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
