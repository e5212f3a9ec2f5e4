import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import natural_key  # noqa: E402

sys.stdout.reconfigure(line_buffering=True)
tech = Tech()
design = Design(tech)
env = os.environ
reports = env["REPORTS"]


def tcl(command):
    # evalTclString hands back an error as its result, so the command runs under catch.
    design.evalTclString("set ::eco_failed [catch {\n%s\n} ::eco_result]" % command)
    if design.evalTclString("set ::eco_failed") != "0":
        fail(design.evalTclString("set ::eco_result"))
    return design.evalTclString("set ::eco_result")


def fail(message):
    print(f"[ERROR FLW-20] {message}")
    sys.exit(1)


# SESSION
tcl("""
suppress_message STA 1212
define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/checks.tcl
set_thread_count $::env(THREADS)
global_route -start_incremental
""")
db = design.getDb()
block = design.getBlock()
release_insts = {inst.getName() for inst in block.getInsts()}


def escaped(name):
    """The database escapes the brackets of instance and net names, but not of ports."""
    return re.sub(r"([][])", r"\\\1", name)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


# RESYNTHESISED NETLIST
# The patched RTL goes through the release's own synthesis script, so every register that
# the patch leaves alone keeps its name, and the new logic is taken from there.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


text = open(env["SYNTH"]).read()
header_end = text.index(");", text.index("module ")) + 2
cells = {}
for cell, name, pins in INSTANCE.findall(text[header_end:]):
    if cell in ("input", "output", "inout", "wire", "assign"):
        continue
    connections = {}
    for pin, net in PIN.findall(pins):
        net = unescape(net)
        if re.match(r"\d+'", net):
            fail(f"{name} pin {pin} is tied to a constant {net}")
        connections[pin] = net
    cells[unescape(name)] = (cell, connections)

driver = {}
for name, (cell, connections) in cells.items():
    for pin, net in connections.items():
        if master(cell).findMTerm(pin).getIoType() == "OUTPUT":
            driver[net] = (name, pin)


def is_storage(cell):
    return master(cell).isSequential() or master(cell).isBlock()


def clock_of(name):
    return cells[name][1].get("CLK")


# TARGETS
# New registers are those that the release lacks. Synthesis leaves a few registers without a
# name of their own, numbered in the order of the RTL, so those are paired by their order.
registers = [name for name, (cell, connections) in cells.items()
             if master(cell).isSequential() and not master(cell).isBlock() and "D" in connections]
anonymous = re.compile(r"^_\d+_$")
renamed = {}
patched_anonymous = sorted((name for name in registers if anonymous.match(name)), key=natural_key)
release_anonymous = sorted((inst.getName() for inst in block.getInsts()
                            if anonymous.match(inst.getName()) and inst.getMaster().isSequential()), key=natural_key)
if len(patched_anonymous) != len(release_anonymous):
    fail(f"{len(patched_anonymous)} unnamed registers in the resynthesised netlist, {len(release_anonymous)} in the release")
renamed.update(zip(patched_anonymous, release_anonymous))
new_registers = sorted((name for name in registers if escaped(name) not in release_insts and name not in renamed),
                       key=natural_key)

# Changed registers keep their cell and take a new input cone. Every register whose input
# reaches a new register must be among them.
changed = env["CHANGED"].split()
for name in changed:
    if name not in cells or escaped(name) not in release_insts:
        fail(f"changed register {name} is missing from the resynthesised netlist or the release")
reached = {}


def reaches_new(net):
    if net not in reached:
        reached[net] = False
        source = driver.get(net)
        if source is not None:
            cell, connections = cells[source[0]]
            if master(cell).isSequential():
                reached[net] = source[0] in new_registers
            elif not master(cell).isBlock():
                reached[net] = any(reaches_new(connections[pin]) for pin in connections
                                   if master(cell).findMTerm(pin).getIoType() == "INPUT")
    return reached[net]


sys.setrecursionlimit(100000)
missing = [name for name in registers
           if name not in new_registers and reaches_new(cells[name][1]["D"]) and name not in changed]
if missing:
    fail(f"registers whose input reaches a new register but are not listed as changed: {' '.join(missing)}")


def constant(net):
    source = driver.get(net)
    if source is None:
        return False
    cell, connections = cells[source[0]]
    if cell.startswith("TIE"):
        return True
    return cell.startswith("BUFx") and constant(connections["A"])


ports = []
for bterm in block.getBTerms():
    if bterm.getIoType() != "OUTPUT" or bterm.getName() not in driver:
        continue
    net = bterm.getNet()
    source = net.getFirstOutput() if net is not None else None
    if source is not None and source.getInst().getMaster().getName().startswith("TIE") and not constant(bterm.getName()):
        ports.append(bterm)
print(f"new registers {len(new_registers)}: {' '.join(new_registers)}")
print(f"changed registers {len(changed)}: {' '.join(changed)}")
print(f"ports driven again: {' '.join(bterm.getName() for bterm in ports)}")
if not new_registers and not changed and not ports:
    fail("the resynthesised netlist adds nothing to the release")

# NEW REGISTERS
added = []
new_nets = []


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists already")
    new_nets.append(net)
    return net


def new_inst(cell, name):
    inst = odb.dbInst_create(block, master(cell), name)
    if inst is None:
        fail(f"instance {name} exists already")
    added.append(inst)
    return inst


flops = {}
for name in new_registers:
    cell = cells[name][0]
    if not re.match(r"DFFHQNx\d_ASAP7_75t_\w+$", cell):
        fail(f"new register {name} is a {cell}, which has no scan equivalent")
    flop = new_inst(re.sub(r"^DFFHQN", "SDFH", cell), escaped(name))
    flop.findITerm("QN").connect(new_net(escaped("eco_" + cells[name][1]["QN"])))
    flops[name] = flop

# INPUT CONES
mapped = {}


def leaf(net):
    """The release net that stands for a register, macro or port output of the patched netlist."""
    source = driver.get(net)
    if source is None:
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getIoType() != "INPUT":
            fail(f"{net} has no driver in the resynthesised netlist")
        found = bterm.getNet()
        # Inputs are buffered at the port in the release; the logic reads the buffer's output.
        loads = [iterm for iterm in found.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getName().startswith("input"):
            found = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0].getNet()
        return found
    name, pin = source
    if name in flops:
        return flops[name].findITerm(pin).getNet()
    inst = block.findInst(renamed.get(name, escaped(name)))
    if inst is None:
        fail(f"{name} of the resynthesised netlist is not in the release")
    found = inst.findITerm(pin).getNet()
    if found is None:
        fail(f"{name}/{pin} is unconnected in the release")
    return found


def cone(net):
    """Copies the logic that drives a net of the patched netlist, down to registers and ports."""
    stack = [net]
    while stack:
        top = stack[-1]
        if top in mapped:
            stack.pop()
            continue
        source = driver.get(top)
        if source is None or is_storage(cells[source[0]][0]):
            mapped[top] = leaf(top)
            stack.pop()
            continue
        name, _ = source
        cell, connections = cells[name]
        inputs = [connections[pin] for pin in connections
                  if master(cell).findMTerm(pin).getIoType() == "INPUT" and connections[pin] not in mapped]
        if inputs:
            stack.extend(inputs)
            continue
        inst = new_inst(cell, escaped("eco_" + name))
        for pin, pin_net in connections.items():
            if master(cell).findMTerm(pin).getIoType() == "OUTPUT":
                mapped[pin_net] = new_net(escaped("eco_" + pin_net))
            inst.findITerm(pin).connect(mapped[pin_net])
        stack.pop()
    return mapped[net]


for name in new_registers:
    flops[name].findITerm("D").connect(cone(cells[name][1]["D"]))

freed = []
for name in changed:
    pin = block.findInst(escaped(name)).findITerm("D")
    freed.append(pin.getNet())
    pin.disconnect()
    pin.connect(cone(cells[name][1]["D"]))

removed = []
for bterm in ports:
    net = bterm.getNet()
    tie = net.getFirstOutput().getInst()
    removed.append(tie.getName())
    odb.dbInst_destroy(tie)
    buffer = new_inst("BUFx2_ASAP7_75t_L", "eco_output_" + re.sub(r"\W", "_", bterm.getName()))
    buffer.findITerm("A").connect(cone(bterm.getName()))
    buffer.findITerm("Y").connect(net)

# RELEASE LOGIC LEFT WITHOUT LOADS
# A changed register's old cone is removed as far as nothing else reads it.
while freed:
    net = freed.pop()
    if net.isSpecial() or any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
        continue
    source = net.getFirstOutput()
    if source is not None:
        inst = source.getInst()
        if inst.getMaster().isSequential() or inst.getMaster().isBlock():
            continue
        if any(iterm.getNet() is not None and any(load.isInputSignal() for load in iterm.getNet().getITerms())
               for iterm in inst.getITerms() if iterm.isOutputSignal()):
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                freed.append(iterm.getNet())
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
    if len(net.getITerms()) == 0:
        odb.dbNet_destroy(net)
print(f"cells added {len(added)}, release cells removed {len(removed)}")

# FIRST PLACE
# Each new cell goes to the mean of the pins it connects to, solved by repeated averaging,
# so that a chain of new cells spreads between its fixed ends.
core = block.getCoreArea()
position = {}


def pin_place(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x, y


added_names = {inst.getName() for inst in added}
neighbours = {}
for inst in added:
    links = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        others = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()]
        if len(others) > 24:
            continue
        for other in others:
            links.append(other.getInst().getName() if other.getInst().getName() in added_names else pin_place(other))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            links.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    neighbours[inst.getName()] = links
    fixed = [link for link in links if isinstance(link, tuple)]
    if fixed:
        position[inst.getName()] = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
    else:
        position[inst.getName()] = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
for _ in range(100):
    for name, links in neighbours.items():
        if links:
            points = [link if isinstance(link, tuple) else position[link] for link in links]
            position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

# CLOCK AND SCAN
# A new register takes the clock leaf and scan enable of the nearest release register on the
# same clock, and joins that register's chain right after it. A register that drives a port
# takes them from a release port register, so that the port timing stays with the others.
single_stage = re.compile(r"^(BUFx|HB\dxp|INVx)\w*_ASAP7_75t_\w+$")


def drives_port(name):
    nets = [net for pin, net in cells[name][1].items() if pin in ("QN", "Q")]
    for _ in range(3):
        for net in nets:
            bterm = block.findBTerm(net)
            if bterm is not None and bterm.getIoType() == "OUTPUT":
                return True
        nets = [following for net in nets for following in loads_of.get(net, [])]
    return False


loads_of = {}
for name, (cell, connections) in cells.items():
    if not single_stage.match(cell):
        continue
    for pin, net in connections.items():
        if pin == "A":
            loads_of.setdefault(net, []).extend(out for out_pin, out in connections.items() if out_pin == "Y")


def next_scan_input(inst):
    """The scan input that the register's chain reaches next, through buffers and inverters."""
    nets = [inst.findITerm("QN").getNet()]
    for _ in range(8):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() != inst.getName():
                    return iterm
                if iterm.isInputSignal() and single_stage.match(iterm.getInst().getMaster().getName()):
                    following.extend(out.getNet() for out in iterm.getInst().getITerms()
                                     if out.isOutputSignal() and out.getNet() is not None)
        nets = following
    return None


candidates = []
for name in registers:
    if name in flops or clock_of(name) is None:
        continue
    inst = block.findInst(renamed.get(name, escaped(name)))
    if inst is None or inst.findITerm("SI") is None:
        continue
    candidates.append((name, inst))
hops = []
for name in new_registers:
    flop = flops[name]
    port_side = drives_port(name)
    x, y = position[escaped(name)]
    ranked = sorted((abs(pin_place(inst.findITerm("CLK"))[0] - x) + abs(pin_place(inst.findITerm("CLK"))[1] - y), other, inst)
                    for other, inst in candidates
                    if clock_of(other) == clock_of(name) and drives_port(other) == port_side)
    for distance, other, inst in ranked:
        successor = next_scan_input(inst)
        if successor is not None:
            break
    else:
        fail(f"no release register on {clock_of(name)} with a chain successor for {name}")
    flop.findITerm("CLK").connect(inst.findITerm("CLK").getNet())
    flop.findITerm("SE").connect(inst.findITerm("SE").getNet())
    hop = successor.getNet()
    successor.disconnect()
    flop.findITerm("SI").connect(hop)
    successor.connect(flop.findITerm("QN").getNet())
    hops.append(successor)
    print(f"{name}: clock {inst.findITerm('CLK').getNet().getName()} and chain from {other}, "
          f"{distance / 1000:.1f} um away, before {successor.getInst().getName()}/SI")

# LEGAL PLACE
def legalise(names):
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in names and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")


tcl("remove_fillers")
for name, (x, y) in position.items():
    inst = block.findInst(name)
    cell = inst.getMaster()
    left = min(max(int(x - cell.getWidth() / 2), core.xMin()), core.xMax() - cell.getWidth())
    bottom = min(max(int(y - cell.getHeight() / 2), core.yMin()), core.yMax() - cell.getHeight())
    inst.setLocation(left, bottom)
    inst.setPlacementStatus("PLACED")
legalise(set(position))
moves = []
for name, (x, y) in position.items():
    box = block.findInst(name).getBBox()
    moves.append(abs((box.xMin() + box.xMax()) / 2 - x) + abs((box.yMin() + box.yMax()) / 2 - y))
print(f"legalised {len(moves)} cells, largest move {max(moves) / 1000:.2f} um, mean {sum(moves) / len(moves) / 1000:.2f} um")

# HOLD ON THE NEW PATHS
# Placement estimates leave out most of the wire, so they read hold no better than routed.
tcl("estimate_parasitics -placement")
endpoints = [flop.findITerm(pin) for flop in flops.values() for pin in ("D", "SI")]
endpoints += [block.findInst(escaped(name)).findITerm("D") for name in changed] + hops
names = " ".join("{%s/%s}" % (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in endpoints)
tcl(f"""
# Scan hops are timed in the functional session with the scan enable left free.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */$::env(ECO_HOLD_CELL)]
set holds 0
set pins {{}}
foreach name [list {names}] {{
  lappend pins [get_pins $name]
}}
foreach pin $pins {{
  for {{set round 0}} {{$round < 3}} {{incr round}} {{
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {{![string is double -strict $hold] || $hold >= $::env(ECO_HOLD_MARGIN) || $setup < $::env(ECO_HOLD_SETUP_ROOM)}} {{
      break
    }}
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold_$holds -net_name eco_hold_net_$holds
    puts [format "hold cell eco_hold_%d before %s, %.1f ps of hold, %.1f ps of setup" $holds [get_full_name $pin] $hold $setup]
    incr holds
    estimate_parasitics -placement
  }}
}}
report_checks -through $pins -path_delay min -scene fast -format end -group_path_count 100 -endpoint_path_count 1 -digits 1 > $::env(REPORTS)/8_eco_new_hold.rpt
report_checks -through $pins -path_delay max -scene slow -format end -group_path_count 100 -endpoint_path_count 1 -digits 1 > $::env(REPORTS)/8_eco_new_setup.rpt
set_case_analysis 0 [get_ports scan_en]
""")
holds = {inst.getName() for inst in block.getInsts() if inst.getName().startswith("eco_hold_")}
added += [block.findInst(name) for name in sorted(holds, key=natural_key)]
if holds:
    legalise(holds)

if env.get("STOP_AFTER") == "place":
    tcl("write_db $::env(OUTPUT)")
    sys.exit(0)

# REROUTE
touched = set()
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched.add(net.getName())
for iterm in hops:
    touched.add(iterm.getNet().getName())
for name in changed:
    touched.add(block.findInst(escaped(name)).findITerm("D").getNet().getName())
if os.path.exists(env["REROUTE_NETS"]):
    touched.update(line.strip() for line in open(env["REROUTE_NETS"]) if line.strip())
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"nets routed again {len(touched)}")
tcl("global_route -end_incremental")
tcl("filler_placement $::env(FILL_CELLS)")
tcl("global_connect")
tcl("check_placement -verbose")

with open(os.path.join(reports, "8_eco_cells.txt"), "w") as file:
    for inst in sorted(added, key=lambda inst: natural_key(inst.getName())):
        box = inst.getBBox()
        file.write(f"added {inst.getName()} {inst.getMaster().getName()} {box.xMin() / 1000:.3f} {box.yMin() / 1000:.3f}\n")
    for name in sorted(removed, key=natural_key):
        file.write(f"removed {name}\n")
    for name in sorted(touched, key=natural_key):
        file.write(f"rerouted {name}\n")

# DETAILED ROUTE
# As in the routed ECO: a DRT-1231 names a net whose wires the next session takes off too.
result = tcl("""
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS)/8_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]
set text [utl::teeStringEnd]
set pins {}
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\\] Pin (\\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    utl::error FLW 21 "detailed route failed: $message"
  }
}
set pins
""")
pins = result.split()[1::2]
if pins:
    with open(env["REROUTE_NETS"], "a") as file:
        for pin in pins:
            inst_name, pin_name = pin.rsplit("/", 1)
            net = block.findInst(inst_name).findITerm(pin_name).getNet()
            file.write(net.getName() + "\n")
            print(f"DRT-1231 at {pin}: {net.getName()} loses its wires in the next session")
    sys.exit(3)
violations = len(re.findall(r"violation type", open(os.path.join(reports, "8_eco_drc.rpt")).read()))
tcl("write_db $::env(OUTPUT)")
tcl(f"check_antennas -report_file {reports}/8_eco_antenna.rpt")
tcl("check_supplies")
print(f"functional eco: {len(added)} cells added, {len(removed)} removed, {len(touched)} nets routed again, "
      f"{violations} routing violations")
if violations:
    fail(f"{violations} routing violations left, see {reports}/8_eco_drc.rpt")
