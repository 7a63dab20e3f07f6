# ============================================================================
# gds_merge.py
# GDS of the routed fetch unit with the kit's cells
# ============================================================================

import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
LEF_DIR = os.path.join(PLATFORM, "lef")
GDS_DIR = os.path.join(PLATFORM, "gds")

TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
CELL_GDS = [os.path.join(GDS_DIR, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
MACRO_MASTERS = ["fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32"]
if os.environ.get("IFU_BASE") == "wide":
    MACRO_MASTERS[0] = "fakeram7_256x256"

# The kit ships no layout of these macros; they stay empty cells.
BLACK_BOXES = re.compile(r"fakeram.*")


def lef_macro_names(path):
    with open(path) as lef:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))


def merge(def_path, gds_path, top_name):
    tech = db.Technology()
    tech.load(TECH_FILE)
    options = tech.load_layout_options

    # LEF paths in the technology file count from the DEF's folder, so the
    # files are named here in full.
    options.lefdef_config.lef_files = [TECH_LEF] + CELL_LEFS + [
        os.path.join(LEF_DIR, f"{master}.lef") for master in MACRO_MASTERS
    ]

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"error: {def_path} has no cell {top_name}")

    # Cell views from LEF are cleared and filled again from the kit's GDS, so
    # that every cell stays an instance of its own layout.
    masters = set(MACRO_MASTERS)
    for path in CELL_LEFS:
        masters |= lef_macro_names(path)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in CELL_GDS:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not BLACK_BOXES.fullmatch(cell.name):
            print(f"error: cell {cell.name} has no layout in the kit's GDS")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    merged.write(gds_path)
    print(f"{gds_path}: {merged.cells()} cells, top {top_name}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds_merge.py DEF GDS TOP")
    merge(*sys.argv[1:])
