import re

from openroad import Design, Tech

# Deliberate test bug: a third of the logic cells are swapped to SLVT, above the
# specification's share, in the copy's final database.
DATABASE = "build/rpdcch/6_final.odb"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
db = block.getDataBase()

logic = [inst for inst in block.getInsts()
         if re.search(r"_ASAP7_75t_(L|R)$", inst.getMaster().getName())]
swapped = 0
for inst in logic[::2]:
    slvt = db.findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
    if slvt is not None and inst.swapMaster(slvt):
        swapped += 1
print(f"{swapped} cells swapped to SLVT")
design.writeDb(DATABASE)
