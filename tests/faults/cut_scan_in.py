import re

# Deliberate test bug: the scan input of the first mux-D flop in the final netlist
# is tied low, which cuts its chain.
NETLIST = "build/rpdcch/6_final.v"

with open(NETLIST) as file:
    text = file.read()
text, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text, count=1)
if count != 1:
    raise SystemExit("no SI pin in " + NETLIST)
with open(NETLIST, "w") as file:
    file.write(text)
