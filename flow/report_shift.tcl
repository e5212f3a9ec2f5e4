source flow/load.tcl
source flow/checks.tcl

# SHIFT MODE AT SS
estimate_parasitics -placement
check_constraints
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_shift_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
