"""GDS of the routed block: the DEF read with the kit's LEFs and layer map, the kit's cell layouts merged in."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACROS = ["fakeram7_256x256", "fakeram7_64x256", "fakeram_256x64", "fakeram7_64x28"]
CELL_GDS = [KIT / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
TECHNOLOGY = KIT / "KLayout" / "asap7.lyt"

# The kit's fakerams are abstracts with no layout, so their cells stay empty
EMPTY_ALLOWED = re.compile(r"fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="rpb_top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    # The technology file names its LEFs relative to the flow; give them whole
    technology = db.Technology()
    technology.load(str(TECHNOLOGY))
    options = technology.load_layout_options
    lefs = [TECH_LEF] + CELL_LEFS + [KIT / "lef" / f"{macro}.lef" for macro in MACROS]
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_path}")

    # Cell abstracts from the LEFs give way to the kit's layouts; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in CELL_GDS:
        layout.read(str(path))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    errors = 0
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
            if EMPTY_ALLOWED.search(cell.name):
                empty.append(cell.name)
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, no GDS written")

    merged.write(args.out)
    print(f"gds: wrote {args.out}, {merged.cells()} cells, empty macro abstracts: {' '.join(sorted(empty))}")


if __name__ == "__main__":
    main()
