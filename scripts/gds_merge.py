#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts in place of their LEF views."""

import argparse
import os
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and blocks that the DEF places")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_def(options):
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    config = load.lefdef_config

    # The technology file names its LEFs relative to the DEF's folder, and a DEF read
    # from elsewhere then loses its vias with only a warning, so the paths are given
    # here in full.
    config.lef_files = [os.path.abspath(path) for path in options.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = [os.path.abspath(path) for path in options.gds]
    config.macro_resolution_mode = 2
    load.lefdef_config = config

    layout = db.Layout()
    layout.read(options.def_file, load)
    return layout


def missing_cells(layout, top):
    """Cells that came in without any layout of their own."""
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.bbox().empty():
            empty.append(cell.name)
    return empty


def signature(layout, cell, known):
    """Shapes and placements of a cell and all below it, blind to the suffixes that a merge adds to names."""
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    shapes = []
    for index in layout.layer_indexes():
        found = cell.shapes(index)
        if not found.is_empty():
            info = layout.get_info(index)
            shapes.append((info.layer, info.datatype, found.size(), cell.bbox_per_layer(index).to_s()))
    placements = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        placements.append((signature(layout, child, known), instance.cplx_trans.to_s(), instance.size()))
    value = hash((tuple(sorted(shapes)), tuple(sorted(placements))))
    known[cell.cell_index()] = value
    return value


def changed_blocks(layout, top, paths):
    """Blocks whose layout in the merged GDS differs from their own GDS."""
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    changed = []
    for path in paths:
        source = db.Layout()
        source.read(path)
        for cell in source.top_cells():
            if cell.name in placed and signature(source, cell, {}) != signature(layout, layout.cell(cell.name), {}):
                changed.append(cell.name)
    return changed


def main():
    options = arguments()
    layout = read_def(options)
    top = layout.top_cell()

    empty = missing_cells(layout, top)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, for example {', '.join(sorted(empty)[:5])}")

    # The partition's GDS holds the kit's cells and vias under the same names as the
    # top's. The reader keeps such cells apart with a suffix, and each block must come
    # out exactly as its own GDS has it.
    changed = changed_blocks(layout, top, options.gds)
    if changed:
        sys.exit(f"gds_merge: the layout of {', '.join(changed)} differs from its own GDS")

    # The DEF's pins arrive on the pin purpose alone. A top cell that reaches them on the
    # drawing purpose would see no metal there, so the shapes are drawn on both.
    copied = 0
    for number in METALS.values():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        region = db.Region(top.shapes(pins))
        top.shapes(layout.layer(number, DRAWING)).insert(region)
        copied += region.count()

    # Without the time of writing, the same layout gives the same bytes, so that a
    # rebuilt GDS keeps the checksum under which its own sign-off run recorded it.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(options.output, save)
    print(f"gds_merge: {top.name} with {len(list(top.each_child_cell()))} cells, "
          f"{copied} pin shapes copied to the drawing purpose, written to {options.output}")


if __name__ == "__main__":
    main()
