import fnmatch
import math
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


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


def area(name):
    prop = odb.dbStringProperty_find(block, name)
    if prop is None:
        fail(f"the block has no {name} box")
    return [int(round(float(value) * dbu)) for value in prop.getValue().split()]


# Global placement in this OpenROAD counts every fixed macro against the free area of a
# placement region and diverges, so the registers of the edge columns and of the ACS array
# are placed here on legal sites and held FIRM until global placement is done.

# FREE SITES
class Slots:
    def __init__(self, box):
        self.x0, self.y0, self.x1, self.y1 = box
        self.rows = []
        for row in block.getRows():
            bounds = row.getBBox()
            if bounds.yMin() < self.y0 or bounds.yMax() > self.y1 or bounds.xMax() <= self.x0 or bounds.xMin() >= self.x1:
                continue
            site = row.getSite().getWidth()
            first = max(0, math.ceil((self.x0 - bounds.xMin()) / site))
            last = min(row.getSiteCount(), (self.x1 - bounds.xMin()) // site)
            if last > first:
                self.rows.append({"row": row, "site": site, "origin": bounds.xMin(), "y": bounds.yMin(),
                                  "height": bounds.yMax() - bounds.yMin(), "first": first,
                                  "free": [True] * (last - first)})
        for inst in block.getInsts():
            if inst.isPlaced():
                self.take(inst.getBBox())
        for blockage in block.getBlockages():
            self.take(blockage.getBBox())

    def take(self, box):
        for row in self.rows:
            if box.yMax() <= row["y"] or box.yMin() >= row["y"] + row["height"]:
                continue
            start = math.floor((box.xMin() - row["origin"]) / row["site"]) - row["first"]
            end = math.ceil((box.xMax() - row["origin"]) / row["site"]) - row["first"]
            for index in range(max(0, start), min(len(row["free"]), end)):
                row["free"][index] = False

    def put(self, inst, x, y):
        sites = math.ceil(inst.getMaster().getWidth() / self.rows[0]["site"])
        for row in sorted(self.rows, key=lambda row: abs(row["y"] + row["height"] / 2 - y)):
            target = round((x - row["origin"]) / row["site"]) - row["first"]
            runs = [start for start in range(len(row["free"]) - sites + 1) if all(row["free"][start:start + sites])]
            if not runs:
                continue
            start = min(runs, key=lambda start: abs(start - target))
            for index in range(start, start + sites):
                row["free"][index] = False
            inst.setOrient(row["row"].getOrient())
            inst.setLocation(row["origin"] + (row["first"] + start) * row["site"], row["y"])
            inst.setPlacementStatus("FIRM")
            return
        fail(f"no room for {inst.getName()}")


def pin_y(bterm):
    box = bterm.getBBox()
    return (box.yMin() + box.yMax()) / 2


# EDGE COLUMNS
# A column register goes beside the pin that it serves, as close to the edge as it fits.
for name, registers, edge in (("west_column", netlist.west_registers(block), 0),
                              ("east_column", netlist.east_registers(block), 1)):
    slots = Slots(area(name))
    x = slots.x1 if edge else slots.x0
    for inst, bterm in sorted(registers.items(), key=lambda item: (pin_y(item[1]), item[0].getName())):
        slots.put(inst, x, pin_y(bterm))
    print(f"{name}: {len(registers)} registers")

# ACS ARRAY
# The metric registers are spread evenly over the array in name order, so each state's
# bits sit together.
slots = Slots(area("acs_array"))
members = sorted((inst for inst in block.getInsts()
                  if netlist.is_register(inst) and fnmatch.fnmatch(inst.getName(), os.environ["ACS_INSTANCES"])),
                 key=lambda inst: netlist.natural_key(inst.getName()))
if not members:
    fail(f"no register matches {os.environ['ACS_INSTANCES']}")
columns = math.ceil(math.sqrt(len(members)))
rows = math.ceil(len(members) / columns)
for index, inst in enumerate(members):
    x = slots.x0 + (index % columns + 0.5) * (slots.x1 - slots.x0) / columns
    y = slots.y0 + (index // columns + 0.5) * (slots.y1 - slots.y0) / rows
    slots.put(inst, x, y)
print(f"acs_array: {len(members)} registers")

design.writeDb(os.environ["OUTPUT"])
