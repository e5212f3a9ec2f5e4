import re
import sys

# usage: eco_frozen.py CELL_REPORT OUTPUT
report, output = sys.argv[1:3]
removed, flops = [], []
for line in open(report):
    fields = line.split()
    if not fields:
        continue
    if fields[0] not in ("added", "removed", "rerouted") or len(fields) < 2:
        sys.exit(f"ECO FROZEN FAIL: unread line in {report}: {line.strip()}")
    name = fields[1].replace("\\", "")
    if fields[0] == "removed":
        removed.append(name)
    elif fields[0] == "added" and re.match(r"SDFH", fields[2]):
        flops.append(name)
if not removed and not flops:
    sys.exit(f"ECO FROZEN FAIL: {report} names no removed cell and no added register")

names = ", ".join(f'"{name}"' for name in removed + flops)
with open(output, "w") as file:
    file.write(f"""# Written by scripts/eco_frozen.py from the ECO's cell report (make eco-handoff).
# The ECO keeps release 1.0.1's outline, pins and their order, every release cell in its place and
# the clock tree. It removes {len(removed)} cells and adds {len(flops)} registers, named here.
[frozen]
start = "build/rpdcch/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = [{names}]
reason = "the removed cells are the old input logic of the registers whose next state the patch changes, which nothing reads once the copied logic drives them, and the tie cell of res_data[60]; the added registers are new sinks on existing clock tree leaves"
""")
print(f"ECO FROZEN: {len(removed)} removed cells and {len(flops)} added registers written to {output}")
