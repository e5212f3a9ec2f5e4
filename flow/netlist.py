import fnmatch
import re

WEST_PORTS = ["tone_*", "est_*", "slot_*", "pt_in_*"]
EAST_PORTS = ["pt_out_*", "res_*"]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_register(inst):
    return inst.getMaster().isSequential() and not inst.getMaster().isBlock() and inst.findITerm("CLK") is not None \
        and inst.findITerm("GCLK") is None


def single_stage(inst):
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return len(signals) == 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def ports(block, patterns):
    return [bterm for bterm in block.getBTerms()
            if any(fnmatch.fnmatch(bterm.getName(), pattern) for pattern in patterns)]


def registers_fed_by(net, gates=2, depth=4):
    """Registers whose D input the net reaches through buffers and inverters and at most
    two other gates, such as an enable mux."""
    found = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getMaster().isBlock():
            continue
        if is_register(inst):
            if iterm.getMTerm().getName() == "D":
                found.add(inst)
            continue
        if inst.getMaster().isSequential() or depth == 0:
            continue
        cost = 0 if single_stage(inst) else 1
        if cost > gates:
            continue
        for other in inst.getITerms():
            if other.isOutputSignal() and other.getNet() is not None:
                found |= registers_fed_by(other.getNet(), gates - cost, depth - 1)
    return found


def registers_driving(net, depth=2):
    """Registers whose output reaches the net through at most depth buffers or inverters."""
    source = driver(net)
    if source is None:
        return set()
    inst = source.getInst()
    if is_register(inst):
        return {inst}
    if depth > 0 and single_stage(inst):
        for other in inst.getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                return registers_driving(other.getNet(), depth - 1)
    return set()


def port_registers(block, patterns, direction):
    """Each register next to a port of the given direction, with that port."""
    found = {}
    for bterm in ports(block, patterns):
        if bterm.getIoType() != direction or bterm.getNet() is None:
            continue
        if direction == "INPUT":
            registers = registers_fed_by(bterm.getNet())
        else:
            registers = registers_driving(bterm.getNet())
        for inst in registers:
            found.setdefault(inst, bterm)
    return found


def west_registers(block):
    return port_registers(block, WEST_PORTS, "INPUT")


def east_registers(block):
    return port_registers(block, EAST_PORTS, "OUTPUT")


def clock_source(net, depth=0):
    """The input port that a clock net reaches back through buffers, inverters and clock gates."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    source = driver(net)
    if source is None or depth > 32:
        return None
    inst = source.getInst()
    upstream = inst.findITerm("CLK") or inst.findITerm("A")
    if upstream is None or upstream.getNet() is None:
        return None
    return clock_source(upstream.getNet(), depth + 1)


def data_source(net, depth=2):
    """The port or register that drives the net through at most depth buffers or inverters."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    source = driver(net)
    if source is None:
        return None
    inst = source.getInst()
    if is_register(inst):
        return inst
    if depth > 0 and single_stage(inst):
        for other in inst.getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                return data_source(other.getNet(), depth - 1)
    return None


def is_first_stage(inst, asynchronous=("rst_n", "presetn")):
    """A register that samples an asynchronous port or a register of another clock."""
    data = inst.findITerm("D").getNet()
    source = data_source(data) if data is not None else None
    if source is None:
        return False
    if not hasattr(source, "getMaster"):
        return source.getName() in asynchronous
    return clock_source(source.findITerm("CLK").getNet()) != clock_source(inst.findITerm("CLK").getNet())
