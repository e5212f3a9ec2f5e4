import re

from openroad import Design, Tech

# Deliberate test bug: the clock buffer that drives the output register of tone-bus
# bit 0 is swapped for a much weaker one, which delays that port register's clock.
DATABASE = "build/rpdcch/6_final.odb"
SLOW_BUFFER = "HB1xp67_ASAP7_75t_L"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
db = block.getDataBase()

register = next(inst for inst in block.getInsts() if re.fullmatch(r"pt_out_data\\?\[0\\?\]_reg", inst.getName()))
net = register.findITerm("CLK").getNet()
driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal()).getInst()
print(f"{register.getName()}: clock buffer {driver.getName()} {driver.getMaster().getName()} -> {SLOW_BUFFER}")
slow = db.findMaster(SLOW_BUFFER)
assert slow is not None and driver.swapMaster(slow)
design.writeDb(DATABASE)
