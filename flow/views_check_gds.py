#!/usr/bin/env python3
# Layout check

import os
import re
import sys

import klayout.db as db

TOP = "azolla_pcu"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
# The kit has no layout for its SRAMs, only their abstracts
EMPTY_CELLS = re.compile(r"^fakeram")


def main():
    gds, lef = sys.argv[1:3]
    failures = []

    # Look up the layer numbers in the kit's technology file
    with open(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")) as file:
        layer_map = {name: (int(layer), int(datatype))
                     for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", file.read())}

    # Take the outline from the abstract
    with open(lef) as file:
        size = re.search(r"\n\s*SIZE (\S+) BY (\S+) ;", file.read())
    if size is None:
        print(f"views_check_gds: {lef} has no SIZE")
        print("views_check_gds: FAIL")
        return 1
    die = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

    print(f"views_check_gds: reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"views_check_gds: {layout.cells()} cells, top {', '.join(tops)}, {layout.dbu * 1000:g} nm units")
    if tops != [TOP]:
        failures.append(f"top cells are {', '.join(tops)}, not {TOP} alone")
        top = layout.top_cells()[0] if tops else None
    else:
        top = layout.top_cell()

    # Compare the bounding box with the outline
    if top is not None:
        box = top.dbbox()
        print(f"views_check_gds: {top.name} spans {box}, outline {die}")
        if max(abs(box.left - die.left), abs(box.bottom - die.bottom),
               abs(box.right - die.right), abs(box.top - die.top)) > layout.dbu:
            failures.append(f"{top.name} spans {box}, not the outline {die}")

    # Require shapes on every metal and via layer
    if top is not None:
        missing = []
        for name in LAYERS:
            index = layout.find_layer(*layer_map[name])
            if index is None or top.begin_shapes_rec(index).at_end():
                missing.append(name)
        print(f"views_check_gds: {len(LAYERS) - len(missing)} of {len(LAYERS)} metal and via layers drawn")
        if missing:
            failures.append(f"nothing drawn on {', '.join(missing)}")

    # Require every cell to hold a layout, the SRAMs aside
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
    abstract = [name for name in empty if EMPTY_CELLS.match(name)]
    print(f"views_check_gds: {len(abstract)} SRAM cells without layout: {', '.join(abstract)}")
    others = [name for name in empty if not EMPTY_CELLS.match(name)]
    if others:
        failures.append(f"{len(others)} empty cells: {', '.join(others[:10])}")

    for failure in failures:
        print(f"views_check_gds: {failure}")
    print(f"views_check_gds: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
