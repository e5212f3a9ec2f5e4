import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import clock_source, is_first_stage, is_register  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = design.getDb()


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm.getNet()


def registers():
    found = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not is_register(inst):
            continue
        if not re.match(r"(DFFHQN|SDFH)x\d_ASAP7_75t_", name):
            fail(f"{inst.getName()} ({name}) has no scan equivalent")
        found.append(inst)
    return found


# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with its
# name and connections kept. SI stays open until the chains are stitched.
def swap():
    scan_enable = port_net("scan_en")
    swapped = 0
    for inst in registers():
        old_master = inst.getMaster().getName()
        if old_master.startswith("SDFH"):
            continue
        new_master = master(re.sub(r"^DFFHQN", "SDFH", old_master))
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, new_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(scan_enable)
        swapped += 1
    print(f"swapped {swapped} registers for scan registers")


# STITCH
def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def add_port_buffer(port, direction):
    # Scan ports were unloaded or tied when the ports were buffered, so they get their buffer here.
    bterm = block.findBTerm(port)
    net = bterm.getNet()
    buffer = odb.dbInst_create(block, master("BUFx2_ASAP7_75t_L"), f"scan_port_buffer_{re.sub(r'[^0-9A-Za-z]', '_', port)}")
    inner = odb.dbNet_create(block, f"{re.sub(r'[^0-9A-Za-z]', '_', port)}_buffered")
    if direction == "input":
        for iterm in list(net.getITerms()):
            iterm.disconnect()
            iterm.connect(inner)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(inner)
    else:
        bterm.disconnect()
        outer = odb.dbNet_create(block, f"{re.sub(r'[^0-9A-Za-z]', '_', port)}_pad")
        bterm.connect(outer)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(outer)
    x, y = bterm.getBBox().xMin(), bterm.getBBox().yMin()
    core = block.getCoreArea()
    buffer.setLocation(min(max(x, core.xMin()), core.xMax() - buffer.getMaster().getWidth()),
                       min(max(y, core.yMin()), core.yMax() - buffer.getMaster().getHeight()))
    buffer.setPlacementStatus("PLACED")


def order_chain(insts):
    # Up the western half of a stripe and down the eastern half, so both ends sit at the south edge.
    insts = sorted(insts, key=lambda inst: location(inst)[0])
    half = len(insts) // 2
    up = sorted(insts[:half], key=lambda inst: location(inst)[1])
    down = sorted(insts[half:], key=lambda inst: -location(inst)[1])
    chain = up + down
    for index in range(len(chain) - 1, -1, -1):
        if not is_first_stage(chain[index]):
            chain.append(chain.pop(index))
            break
    return chain


def stitch():
    domains = {}
    for inst in registers():
        if not inst.getMaster().getName().startswith("SDFH"):
            fail(f"{inst.getName()} was not swapped for a scan register")
        domains.setdefault(clock_source(inst.findITerm("CLK").getNet()), []).append(inst)
    if set(domains) != {"clk", "pclk"}:
        fail(f"registers reach the clocks {sorted(str(name) for name in domains)}, expected clk and pclk")

    # Each clock's registers are cut into stripes of equal count from west to east, one
    # chain a stripe, so that chain i lies over its pins on the south edge.
    chains = []
    for clock, count in (("clk", int(os.environ["SCAN_CHAINS_CLK"])), ("pclk", int(os.environ["SCAN_CHAINS_PCLK"]))):
        members = sorted(domains[clock], key=lambda inst: location(inst)[0])
        for index in range(count):
            chains.append((clock, order_chain(members[index * len(members) // count:(index + 1) * len(members) // count])))

    for index, (clock, chain) in enumerate(chains):
        previous = port_net(f"scan_in[{index}]")
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = inst.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"{inst.getName()}_scan")
                inst.findITerm("QN").connect(previous)
        bterm = block.findBTerm(f"scan_out[{index}]")
        tied = bterm.getNet()
        bterm.disconnect()
        bterm.connect(previous)
        if tied is not None and not tied.getBTerms() and len(list(tied.getITerms())) == 1:
            tie = tied.getITerms()[0].getInst()
            odb.dbInst_destroy(tie)
            odb.dbNet_destroy(tied)
        add_port_buffer(f"scan_in[{index}]", "input")
        add_port_buffer(f"scan_out[{index}]", "output")
        print(f"chain {index}: {len(chain)} registers on {clock}, "
              f"ends on {chain[-1].getName()}")
    add_port_buffer("scan_en", "input")


if os.environ["STEP"] == "swap":
    swap()
else:
    stitch()
design.writeDb(os.environ["OUTPUT"])
