#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map and cell layouts.

usage: merge_gds.py DEF GDS

The macros of this block have no layout in the kit, so they stay empty cells (black boxes
to the decks); any other cell without a layout is an error.
"""
import os
import re
import sys
import tempfile

import klayout.db as db

TOP = "drsd"
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py DEF GDS")
    def_path, gds_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef")]
    layouts = [os.path.join(platform, "gds", name) for name in (
        "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
    for path in lefs + layouts + [def_path]:
        if not os.path.exists(path):
            sys.exit(f"merge_gds: missing {path}")

    # The kit's technology names its LEFs relative to a folder; a run-time copy names them
    # by absolute path, so that the DEF's vias are found wherever the DEF lies.
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    text = re.sub(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{path}</lef-files>" for path in lefs), text)
    with tempfile.NamedTemporaryFile("w", suffix=".lyt", delete=False) as handle:
        handle.write(text)
        tech_path = handle.name
    technology = db.Technology()
    technology.load(tech_path)
    os.remove(tech_path)
    options = technology.load_layout_options

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"merge_gds: no cell {TOP} in {def_path}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(TOP)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print(f"merge_gds: {cell.name} has no layout in the kit and stays empty")
            else:
                print(f"merge_gds: error: {cell.name} has no layout")
                errors += 1
        if cell.name != TOP and cell.parent_cells() == 0:
            print(f"merge_gds: error: orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1
    merged.write(gds_path)
    print(f"merge_gds: wrote {gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
