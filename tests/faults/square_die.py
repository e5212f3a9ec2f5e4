import math

import odb
from openroad import Design, Tech

# Deliberate test bug: the floorplan's die is made square with its area kept.
DATABASE = "build/rpdcch/2_1_floorplan.odb"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()

die = block.getDieArea()
side = int(math.sqrt(die.dx() * die.dy()))
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + side, die.yMin() + side))
design.writeDb(DATABASE)
