import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

halo = float(os.environ["MACRO_HALO"])
channel = float(os.environ["PIN_CHANNEL"])
column_density = float(os.environ["COLUMN_DENSITY"])
acs_size = float(os.environ["ACS_REGION"])


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


core = block.getCoreArea()
core_x0, core_y0 = to_um(core.xMin()), to_um(core.yMin())
core_x1, core_y1 = to_um(core.xMax()), to_um(core.yMax())

# COLUMNS
# Each edge column holds the registers next to its ports at the column density.
def column_width(registers):
    area = sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight()) for inst in registers)
    width = area / column_density / (core_y1 - core_y0)
    return max(2.16, round(width / 0.432 + 0.5) * 0.432)


west_width = column_width(netlist.west_registers(block))
east_width = column_width(netlist.east_registers(block))
print(f"west column {west_width:.3f} um, east column {east_width:.3f} um")

# MACROS
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)
for insts in macros.values():
    insts.sort(key=lambda inst: netlist.natural_key(inst.getName()))
expected = {"fakeram7_64x256": 1, "fakeram_256x128": 4, "fakeram_256x64": 2, "fakeregfile_32x46": 2}
found = {name: len(insts) for name, insts in macros.items()}
if found != expected:
    fail(f"expected macros {expected}, found {found}")

placed = []


def place(inst, x, y, orient):
    # Macro edges go on the M5 track grid (48 nm) so that their M4 pins can be reached on track.
    x = round(x / 0.048) * 0.048
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    placed.append(inst)
    box = inst.getBBox()
    print(f"{inst.getName():40s} {inst.getMaster().getName():18s} {orient:4s} "
          f"({to_um(box.xMin()):8.3f} {to_um(box.yMin()):8.3f}) ({to_um(box.xMax()):8.3f} {to_um(box.yMax()):8.3f})")
    return to_um(box.xMax())


def width(inst):
    return to_um(inst.getMaster().getWidth())


def height(inst):
    return to_um(inst.getMaster().getHeight())


# All macros have their pins on the west edge in R0, so MY turns them east.
estimate = macros["fakeram7_64x256"][0]
estimate_right = place(estimate, core_x0 + west_width + halo, core_y1 - height(estimate), "MY")

tone = macros["fakeram_256x128"]
x = estimate_right + channel
for first, second in (tone[0:2], tone[2:4]):
    right = place(first, x, core_y0, "MY")
    right = place(second, right + channel, core_y0, "R0")
    x = right + 2 * halo
tone_right = x - 2 * halo

acs_x1 = core_x1 - east_width
acs_x0 = acs_x1 - acs_size
survivor = macros["fakeram_256x64"]
pair_width = 2 * width(survivor[0]) + channel
right = place(survivor[0], (acs_x0 + acs_x1 - pair_width) / 2, core_y0, "MY")
place(survivor[1], right + channel, core_y0, "R0")

soft = macros["fakeregfile_32x46"]
pair_width = 2 * width(soft[0]) + channel
right = place(soft[0], (tone_right + acs_x0 - pair_width) / 2, core_y1 - height(soft[0]), "MY")
place(soft[1], right + channel, core_y1 - height(soft[1]), "R0")

for index, first in enumerate(placed):
    box = first.getBBox()
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        fail(f"{first.getName()} lies outside the core")
    for second in placed[index + 1:]:
        other = second.getBBox()
        gap = to_dbu(2 * halo)
        if (box.xMin() < other.xMax() + gap and other.xMin() < box.xMax() + gap
                and box.yMin() < other.yMax() + gap and other.yMin() < box.yMax() + gap):
            fail(f"{first.getName()} and {second.getName()} are closer than two halos")

# HALOS
# A placement blockage keeps standard cells off each macro edge, so the pins stay reachable.
for inst in placed:
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(core.xMin(), box.xMin() - to_dbu(halo)), max(core.yMin(), box.yMin() - to_dbu(halo)),
                          min(core.xMax(), box.xMax() + to_dbu(halo)), min(core.yMax(), box.yMax() + to_dbu(halo)))

# REGISTER AREAS
# The register placement step reads these boxes back from the block's properties.
areas = {
    "west_column": (core_x0, core_y0, core_x0 + west_width, core_y1),
    "east_column": (core_x1 - east_width, core_y0, core_x1, core_y1),
    "acs_array": (acs_x0, core_y0 + height(survivor[0]) + halo, acs_x1, core_y0 + height(survivor[0]) + halo + acs_size),
}
for name, box in areas.items():
    odb.dbStringProperty_create(block, name, " ".join(f"{value:.3f}" for value in box))
    print(f"{name}: ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")

# PINS
# Each edge lists its port groups in order, north to south on the sides and west to east
# on top and bottom.
edges = {
    "west": ["est_*", "tone_*", "slot_*", "pt_in_*"],
    "east": ["res_*", "pt_out_*"],
    "north": ["clk", "rst_n", "pclk", "presetn", "apb_*"],
    "south": ["scan_en", "scan_*"],
}
die = block.getDieArea()
die_x0, die_y0, die_x1, die_y1 = to_um(die.xMin()), to_um(die.yMin()), to_um(die.xMax()), to_um(die.yMax())
spans = {
    "west": (core_y1, core_y0),
    "east": (core_y1, core_y0),
    "north": (core_x0 + 0.45 * (core_x1 - core_x0), core_x0 + 0.9 * (core_x1 - core_x0)),
    "south": (core_x0, core_x1),
}
assigned = set()
for edge, patterns in edges.items():
    terms = []
    for pattern in patterns:
        group = [bterm for bterm in netlist.ports(block, [pattern]) if bterm.getName() not in assigned]
        if pattern == "scan_*":
            # Chain i enters and leaves side by side, under the stripe of registers that it scans.
            group.sort(key=lambda bterm: (netlist.natural_key(bterm.getName().split("[")[-1]), bterm.getName()))
        else:
            group.sort(key=lambda bterm: netlist.natural_key(bterm.getName()))
        terms += group
        assigned |= {bterm.getName() for bterm in group}
    start, end = spans[edge]
    step = (end - start) / len(terms)
    layer = "M4" if edge in ("west", "east") else "M5"
    for index, bterm in enumerate(terms):
        position = start + (index + 0.5) * step
        x, y = {"west": (die_x0, position), "east": (die_x1, position),
                "north": (position, die_y1), "south": (position, die_y0)}[edge]
        design.evalTclString(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary -placed_status")
    print(f"{edge}: {len(terms)} pins on {layer}")
signal_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
if signal_ports - assigned:
    fail(f"ports without an edge: {sorted(signal_ports - assigned)}")

design.writeDb(os.environ["OUTPUT"])
