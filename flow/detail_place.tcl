source flow/load.tcl
source flow/checks.tcl

# The column and array registers were held FIRM for global placement only.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# DESIGN REPAIR
# The scan enable and the new scan wires are buffered here, before legalization. The
# enable is constant under the mode's case analysis, which repair_design skips, so the
# case is lifted while its tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# Sizing and threshold swaps only where slack needs them, on legal positions. Sizing can
# leave slews over the limit, so the design repair runs once more.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_design
global_connect
# No optimize_mirroring: on a tie its choice follows the checkout's path (R17), and the
# legalizer sets every cell back to its row's orientation before global routing.
detailed_placement
check_placement -verbose
check_supplies

# TIMING AT SS
estimate_parasitics -placement
check_constraints
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed cells %d, of which SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $::env(OUTPUT)
