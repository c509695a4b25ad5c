#!/usr/bin/env python3
"""Prints the top's floorplan figures from a placed DEF: outline, macro places, channels and utilization."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENTATIONS, box_of, read_def, read_lef, settings, tcl_words  # noqa: E402


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def placement_blockages(path):
    """Soft and hard placement blockages of a DEF, as (soft, box) pairs."""
    with open(path) as source:
        text = source.read()
    if "\nBLOCKAGES" not in text:
        return []
    start = text.index("\nBLOCKAGES")
    section = text[start:text.index("END BLOCKAGES", start)]
    units = float(text.split("UNITS DISTANCE MICRONS")[1].split(";")[0])
    found = []
    for statement in section.split(";"):
        if "- PLACEMENT" not in statement:
            continue
        words = statement.replace("(", " ").replace(")", " ").split()
        if "RECT" in words:
            at = words.index("RECT")
            box = [float(value) / units for value in words[at + 1:at + 5]]
            found.append(("+ SOFT" in statement, box))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pdu_top/3_place.def")
    args = parser.parse_args()

    os.environ.setdefault("RESULTS_DIR", os.path.dirname(os.path.abspath(args.def_file)))
    flow = settings("pdu_top")
    design = read_def(args.def_file)
    build = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
    cells = read_lef(tcl_words(flow["cell_lefs"]) + [os.path.join(build, name, f"{name}.lef")
                                                     for name in tcl_words(flow.get("block_views", ""))])

    x1, y1, x2, y2 = design["die"]
    print(f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, {(x2 - x1) * (y2 - y1) / 1e6:.3f} mm2, "
          f"aspect {max(x2 - x1, y2 - y1) / min(x2 - x1, y2 - y1):.2f}")

    print("macros")
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in cells and cells[c["master"]]["size"][1] > 10 * 2.72}
    for name, macro in sorted(macros.items(), key=lambda item: (-item[1]["place"][1], item[1]["place"][0])):
        x, y, orient = macro["place"]
        top = box_of(macro, cells)[3]
        print(f"  {name.replace(chr(92), ''):20s} {ORIENTATIONS[orient]:5s} {x:9.2f} {y:9.2f}  top {top:9.2f}")

    print("placement blockages")
    blockages = placement_blockages(args.def_file)
    for soft, box in blockages:
        print(f"  {'soft' if soft else 'hard'} {box[2] - box[0]:8.2f} x {box[3] - box[1]:8.2f} um at "
              f"{box[0]:.2f}, {box[1]:.2f}")

    rows = [(x, y, x + count * step, y + 2.72) for x, y, count, step in design["rows"]]
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
    blocked = sum(overlap(row, box) for row in rows for _, box in blockages)
    placeable = row_area - blocked
    cell_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                    for name, c in design["components"].items()
                    if name not in macros and c["master"] in cells
                    and not c["master"].startswith(("sky130_fd_sc_hd__tapvpwrvgnd_", "sky130_fd_sc_hd__fill_",
                                                    "sky130_fd_sc_hd__decap_")))
    print(f"placeable {placeable:.0f} um2 (rows {row_area:.0f} um2 less {blocked:.0f} um2 under blockages)")
    print(f"cells {cell_area:.0f} um2, utilization {100 * cell_area / placeable:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
