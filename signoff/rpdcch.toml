include = ["signoff/rpdcch.limits.toml", "signoff/rpdcch.common.toml"]
design = "design.json"

[files]
synth = "build/rpdcch/synth.v"
odb = "build/rpdcch/6_final.odb"
gds = "build/rpdcch/6_final.gds"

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
names = ["res_data[60]", "res_data[61]"]
reason = "bits 61:60 are reserved in both record formats and always 0"

# HAND-OFF VIEWS
# make handoff copies them from build/rpdcch/views after make views.
[[rebuilt]]
committed = "views/rpdcch.lef"
built = "build/rpdcch/views/rpdcch.lef"

[[rebuilt]]
committed = "views/rpdcch.slow.lib"
built = "build/rpdcch/views/rpdcch.slow.lib"

[[rebuilt]]
committed = "views/rpdcch.fast.lib"
built = "build/rpdcch/views/rpdcch.fast.lib"

# PLANTED FAULTS
# Review findings, each brought back by a patch and caught by the bench or gatesim
[[fault]]
patch = "tests/faults/dr01_quarter_rate.patch"
fails = "bench:run/test=sizes"

[[fault]]
patch = "tests/faults/dr02_stream0_flush.patch"
fails = "bench:run/test=elens"

[[fault]]
patch = "tests/faults/dr03_stale_sums.patch"
fails = "bench:run/test=resets"

# The quick bench starts every flop at zero, so only random start states show this one.
[[fault]]
patch = "tests/faults/dr04_gate_reset.patch"
build = "make synth"
fails = "gatesim"

[[fault]]
patch = "tests/faults/dr07_k65_accepted.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/dr08_okay_after_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/sr2_early_slot_unflagged.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/sr3_pair_estimate.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/sr4_estimates_replaced.patch"
fails = "bench:run/test=overrun"

[[fault]]
patch = "tests/faults/sr5_commit_mid_search.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/rv1_commit_when_idle.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/rv2_unbounded_hold.patch"
fails = "bench:run/test=overrun"

[[fault]]
patch = "tests/faults/rv3_drop_frees_store.patch"
fails = "bench:run/test=overrun"

[[fault]]
patch = "tests/faults/rv4_narrow_power.patch"
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/faults/rv5_request_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/rv6_read_data_reset.patch"
fails = "bench:run/test=resets"

# A free-running SRAM clock passes every result check, so the memory models stop on it.
[[fault]]
patch = "tests/faults/cg2_tone_bank_clock_free.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/cg1_late_survivor_word.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dr06_first_prb_start.patch"
fails = "bench:run/test=dmrs"

[[fault]]
patch = "tests/faults/m24_survivor_write_enable.patch"
fails = "bench:run/test=workload"

# Own checks, each on a damaged input
[[fault]]
patch = "tests/faults/four_state_queue_count.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

[[fault]]
name = "outline_square_die"
build = "openroad -no_splash -exit -python tests/faults/square_die.py"
command = "make outline DB=build/rpdcch/2_1_floorplan.odb"
says = "OUTLINE FAIL"
needs = ["build/rpdcch/2_1_floorplan.odb"]

# The placed database is taken as it is, because the copy's sources may be newer than it.
[[fault]]
name = "floorplan_turned_macro"
build = "openroad -no_splash -exit -python tests/faults/turned_macro.py"
command = "make check-floorplan -o build/rpdcch/3_place.odb"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/rpdcch/3_place.odb"]

[[fault]]
name = "vt_mix_slvt_swap"
build = "openroad -no_splash -exit -python tests/faults/slvt_swap.py"
command = "make vt-mix DB=build/rpdcch/6_final.odb"
says = "VT MIX FAIL"
needs = ["build/rpdcch/6_final.odb"]
release = true

[[fault]]
name = "port_clock_slow_buffer"
build = "openroad -no_splash -exit -python tests/faults/slow_port_clock.py"
command = "make port-clock THREADS=4"
says = "PORT CLOCK FAIL"
needs = ["build/rpdcch/6_final.odb", "build/rpdcch/lib/*"]
release = true

[[fault]]
patch = "tests/faults/review_acs_multicycle.patch"
command = "make review-paths THREADS=4"
says = "REVIEW PATHS FAIL"
needs = ["build/rpdcch/6_final.odb", "build/rpdcch/6_final.spef", "build/rpdcch/lib/*"]
release = true

[[fault]]
name = "scan_shift_cut_chain"
build = "python3 tests/faults/cut_scan_in.py"
command = "make scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/rpdcch/6_final.v"]
release = true
