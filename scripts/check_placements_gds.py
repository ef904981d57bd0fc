#!/usr/bin/env python3
import sys

import klayout.db as db

TOP = "tracklet_trigger"
PARTITION = "quadrant_matcher"
PLACEMENTS = 4
OWN_CELLS = ("sky130_fd_sc_hd__", "sky130_sram_", "VIA_")


def fail(text):
    print(f"placements: {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_placements_gds.py TOP_GDS")
path = sys.argv[1]
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"cannot read {path} ({error})")
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    fail(f"{path} has the top cells {tops}, not {TOP} alone")
top = layout.cell(TOP)

# every cell placed in the top that is no standard cell, via or SRAM counts as a partition cell, so a renamed
# or changed copy of the partition shows up as a second one
partitions = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                     if not layout.cell(instance.cell_index).name.startswith(OWN_CELLS)})
if partitions != [PARTITION]:
    fail(f"{path} places the partition cells {partitions}, {PARTITION} alone expected")

failed = False
placements = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == PARTITION]
for instance in sorted(placements, key=lambda instance: instance.cplx_trans.disp.x):
    transform = instance.cplx_trans
    orientation = f"{'m' if transform.is_mirror() else 'r'}{transform.angle:g}"
    position = f"({transform.disp.x * layout.dbu:.3f}, {transform.disp.y * layout.dbu:.3f}) um"
    print(f"placements: layout {PARTITION} at {position}, {orientation}, magnification {transform.mag:g}")
    if transform.is_mirror() or transform.angle != 0 or transform.mag != 1 or instance.size() != 1:
        print(f"placements: layout {PARTITION} at {position} is placed at {orientation}"
              f" (magnification {transform.mag:g}, array of {instance.size()}), not once at r0")
        failed = True
parents = sorted({layout.cell(parent.parent_cell_index()).name for parent in layout.cell(PARTITION).each_parent_inst()})
if parents != [TOP]:
    fail(f"{PARTITION} is placed in {parents}, not in {TOP} alone")
if len(placements) != PLACEMENTS:
    fail(f"{PARTITION} is placed {len(placements)} times, not {PLACEMENTS}")
if failed:
    sys.exit(1)
print(f"placements: layout {path} places {PARTITION} {PLACEMENTS} times at r0, one cell")
