#!/usr/bin/env python3
# ==========================================================================
# drc_markers.py : where the top's M4.W.3 markers of sign-off's deck lie
# ==========================================================================
"""The top's sign-off DRC reports markers of rule M4.W.3 (an M4 shape whose
vertical width is an even multiple of the minimum) inside the partitions.
The partition's own sign-off, in which the SRAMs' LEF pins are drawn into
the layout, passes DRC; at the top the SRAMs inside the partitions' GDS are
left empty. This check reads the top's marker list and the merged GDS and
passes only if every M4.W.3 marker is an M4 shape of an M4-M5 via array of
the partition's supply grid (a cell named VIA_VIA45_*, under uoc_way) that
lies wholly inside one of an SRAM's M4 supply pin shapes (from the SRAM's
LEF, placed as the GDS places the SRAM), so that in silicon it is part of
that pin, as in the partition's own sign-off. Any other marker, a marker that no such shape explains, an
unreadable line or a missing file fails.

usage: drc_markers.py VIOLATIONS GDS LEF_DIR (the SRAMs' abstracts, for their outlines)"""

import re
import sys
from pathlib import Path

import klayout.db as db

RULE = "M4.W.3"
M4 = (40, 0)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    violations, gds, lef_dir = sys.argv[1:]
    # Each SRAM's M4 supply pin shapes, in its own coordinates
    pins = {}
    for name in ("fakeram7_64x256", "fakeram7_64x28"):
        lef = Path(lef_dir) / f"{name}.lef"
        if not lef.is_file():
            print(f"FAIL drc_markers: no abstract {lef}")
            sys.exit(1)
        rects = []
        for pin in re.findall(r"PIN (VDD|VSS)\b(.*?)END \1", lef.read_text(), re.S):
            for layer_block in re.findall(r"LAYER M4 ;(.*?)(?=LAYER|END)", pin[1], re.S):
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_block):
                    rects.append(db.DBox(*map(float, rect)))
        if not rects:
            print(f"FAIL drc_markers: no M4 supply pin in {lef}")
            sys.exit(1)
        pins[name] = rects
    for path in (violations, gds):
        if not Path(path).is_file():
            print(f"FAIL drc_markers: no file {path}")
            sys.exit(1)

    markers = []
    for number, line in enumerate(Path(violations).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] != RULE:
            continue
        try:
            x0, y0, x1, y1 = map(float, fields[1:5])
        except ValueError:
            print(f"FAIL drc_markers: line {number} cannot be read: {line}")
            sys.exit(1)
        markers.append((x0, y0, x1, y1))
    if not markers:
        print(f"PASS drc_markers: no {RULE} marker")
        return

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    layer = layout.find_layer(*M4)
    if layer is None:
        print("FAIL drc_markers: the GDS has no M4 layer")
        sys.exit(1)

    # The SRAMs' supply pins at the top: each partition copy's SRAM
    # instances, found as instances of the SRAM cells below the top
    sram_boxes = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name in pins:
            transform = iterator.dtrans() * iterator.inst_dtrans()
            sram_boxes.extend(rect.transformed(transform) for rect in pins[cell.name])
        iterator.next()
    if not sram_boxes:
        print("FAIL drc_markers: the GDS places no SRAM cell")
        sys.exit(1)

    unexplained = []
    for x0, y0, x1, y1 in markers:
        probe = db.DBox(min(x0, x1) - 0.001, min(y0, y1) - 0.001, max(x0, x1) + 0.001, max(y0, y1) + 0.001)
        shapes = top.begin_shapes_rec_touching(layer, probe)
        explained = False
        while not shapes.at_end():
            names = [layout.cell(element.cell_inst().cell_index).name for element in shapes.path()]
            cell = layout.cell(shapes.cell_index()).name
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if cell.startswith("VIA_VIA45_") and "uoc_way" in names and \
                    any(pin.enlarged(0.001, 0.001).contains(box.p1) and pin.enlarged(0.001, 0.001).contains(box.p2)
                        for pin in sram_boxes):
                explained = True
                break
            shapes.next()
        if not explained:
            unexplained.append((x0, y0))

    if unexplained:
        listed = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in unexplained[:5])
        print(f"FAIL drc_markers: {len(unexplained)} of {len(markers)} {RULE} markers are not M4 of a "
              f"partition supply via inside an SRAM supply pin: {listed}")
        sys.exit(1)
    print(f"PASS drc_markers: all {len(markers)} {RULE} markers are M4 of the partitions' M4-M5 supply vias "
          f"inside the SRAMs' M4 supply pins")


if __name__ == "__main__":
    main()
