import os

import odb

swaps = [line.split() for line in open(os.environ["SWAPS"]) if line.strip()]

# THRESHOLD SWAPS
# Footprints and pins are the same in both flavours, so the routed wires stay as they are.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
for name, master in swaps:
    if not block.findInst(name).swapMaster(db.findMaster(master)):
        raise SystemExit(f"eco: {name} cannot take {master}")
odb.write_db(db, os.environ["OUTPUT"])
print(f"eco: {len(swaps)} threshold swaps applied to {os.environ['INPUT']}")
