include = ["signoff/rpdcch.limits.toml", "signoff/rpdcch.common.toml", "signoff/rpdcch_eco.frozen.toml"]
name = "rpdcch-eco"
design = "eco/design.json"

# The patched RTL resynthesised by the release's own script, and the ECO's database.
[files]
synth = "build/eco/rpdcch/synth.v"
odb = "build/eco/rpdcch/6_final.odb"
gds = "build/eco/rpdcch/6_final.gds"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_rdata[21]", "apb_rdata[23]", "apb_rdata[24]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "above bit 20 only the ID register drives read data, and its value 0x52504443 is 0 in these bits"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "accesses are word aligned, so apb_addr[1:0] is ignored, and no register has write bits above bit 20"

[[allow]]
what = "constant_output"
names = ["res_data[61]"]
reason = "bit 61 is reserved in both record formats and always 0"

# HAND-OFF VIEWS
# make eco-handoff copies them from build/eco/rpdcch/views after make eco-design.
[[rebuilt]]
committed = "views/eco/rpdcch.lef"
built = "build/eco/rpdcch/views/rpdcch.lef"

[[rebuilt]]
committed = "views/eco/rpdcch.slow.lib"
built = "build/eco/rpdcch/views/rpdcch.slow.lib"

[[rebuilt]]
committed = "views/eco/rpdcch.fast.lib"
built = "build/eco/rpdcch/views/rpdcch.fast.lib"

# ECO TARGETS
# The new logic is the resynthesised patch's cones: 427 cells in the first trial, with room for
# hold cells on the new paths. More would mean the copy took in logic that the patch leaves alone.
[[goal]]
figure = "cells_added"
max = 500

# The old input logic of the six changed registers and the tie cell of res_data[60].
[[goal]]
figure = "cells_removed"
max = 200

# No release cell moves or changes size: the new cells go into the gaps left by fill.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# PLANTED FAULTS
# Rows of the review of the antenna-selection ECO, each brought back in eco/rtl.patch
[[fault]]
patch = "tests/faults/as_first_slot.patch"
build = "make eco-src"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/as_without_select.patch"
build = "make eco-src"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/as_without_enable.patch"
build = "make eco-src"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/as_second_size.patch"
build = "make eco-src"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/as_port_bit.patch"
build = "make eco-src"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/as_unmasked_first.patch"
build = "make eco-src"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/as_live_select.patch"
build = "make eco-src"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/as_read_back.patch"
build = "make eco-src"
fails = "bench:run/test=config"

# The patched check with AS clear must equal the release's, so a mask taken without AS fails it.
[[fault]]
name = "eco_compat_without_select"
patch = "tests/faults/as_without_select.patch"
build = "make eco-src"
command = "make eco-compat"
says = "ECO COMPAT FAIL"
