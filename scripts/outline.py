import argparse
import os
import re
import sys

from openroad import Design, Tech

# TARGETS
# From the Harwich-RPDCCH specification, section Floorplan.
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
MIN_CORE_HEIGHT_UM = 104.0
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"OUTLINE FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("database")
args = parser.parse_args()
if not os.path.isfile(args.database):
    fail(f"no database {args.database}")

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    fail(f"{args.database} holds no block")
dbu = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# AREAS
# Fill, tap and decap cells are left out, as they were when the core was sized.
cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_um2(master)
        macros += 1
    elif master.getType() not in PHYSICAL_TYPES and not PHYSICAL_NAMES.match(master.getName()):
        cell_area += area_um2(master)
        cells += 1

die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = die.dx() / dbu, die.dy() / dbu
core_width, core_height = core.dx() / dbu, core.dy() / dbu
if cells == 0:
    fail("the block has no standard cells")
if core_width <= 0 or core_height <= 0 or die_width <= 0 or die_height <= 0:
    fail("the block has no floorplan")
utilization = (cell_area + macro_area) / (core_width * core_height)
aspect = die_width / die_height

print(f"{args.database}")
long_side = "east-west" if die_width > die_height else "north-south" if die_height > die_width else "none"
print(f"  die          {die_width:9.3f} x {die_height:.3f} um, {aspect:.3f}:1, long side {long_side}")
print(f"  core         {core_width:9.3f} x {core_height:.3f} um, {core_width * core_height:.1f} um2")
print(f"  cells        {cells:9d} cells, {cell_area:.1f} um2")
print(f"  macros       {macros:9d} macros, {macro_area:.1f} um2")
print(f"  utilization  {100 * utilization:9.1f}%")

# VERDICT
failures = []
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE + 1e-9:
    failures.append(f"utilization {100 * utilization:.1f}% is outside "
                    f"{100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points")
if abs(aspect - ASPECT) > ASPECT_TOLERANCE + 1e-9:
    failures.append(f"die aspect {aspect:.3f}:1 is outside {ASPECT}:1 +- {ASPECT_TOLERANCE}")
if core_height < MIN_CORE_HEIGHT_UM:
    failures.append(f"core height {core_height:.3f} um is below {MIN_CORE_HEIGHT_UM:g} um")
for failure in failures:
    print(f"OUTLINE FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"OUTLINE PASS: utilization {100 * utilization:.1f}%, die {aspect:.3f}:1, core {core_height:.3f} um tall")
