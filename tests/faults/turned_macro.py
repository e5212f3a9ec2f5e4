from openroad import Design, Tech

# Deliberate test bug: one SRAM of the placed design is turned by 90 degrees.
DATABASE = "build/rpdcch/3_place.odb"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()

macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setPlacementStatus(status)
print(f"{macro.getName()} turned to R90")
design.writeDb(DATABASE)
