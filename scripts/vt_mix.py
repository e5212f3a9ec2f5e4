import argparse
import os
import re
import sys

from openroad import Design, Tech

# From the Harwich-RPDCCH specification, section Threshold voltages.
SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"VT MIX FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
args = parser.parse_args()
if not os.path.isfile(args.database):
    fail(f"no database {args.database}")

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    fail(f"{args.database} holds no block")

# COUNT BY FLAVOUR
# Fill, tap and decap cells carry no logic and are left out.
counts = {flavour: 0 for flavour in FLAVOURS.values()}
unknown = {}
physical = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
        physical += 1
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match is None:
        unknown[name] = unknown.get(name, 0) + 1
    else:
        counts[FLAVOURS[match.group(1)]] += 1

counted = sum(counts.values())
print(f"{args.database}: {counted} cells counted, {physical} fill, tap and decap cells left out")
for flavour, count in counts.items():
    share = 100.0 * count / counted if counted else 0.0
    print(f"  {flavour:5s} {count:8d}  {share:5.1f}%")

# VERDICT
if unknown:
    listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:5])
    fail(f"{sum(unknown.values())} cells of no known threshold flavour: {listed}")
if counted == 0:
    fail("the block has no standard cells")
slvt = 100.0 * counts["SLVT"] / counted
if slvt > args.limit:
    fail(f"SLVT is {slvt:.1f}% of cells, above {args.limit:g}%")
print(f"VT MIX PASS: SLVT is {slvt:.1f}% of cells, at most {args.limit:g}%")
