suppress_message STA 1212

# LIBRARIES BY CORNER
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

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/checks.tcl
set reports $::env(REPORTS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_corners {stage} {
  foreach scene [sta::get_scenes] {
    foreach side {max min} {
      puts [format "%s %s %s worst slack %.1f" $stage $scene $side [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]]
    }
  }
  report_tns -digits 1
}

# GLOBAL ROUTE
# Global routing stops with an error if any overflow is left.
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 100 -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global_route
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/5_global_route_setup.rpt

# ANTENNAS
repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
check_antennas -report_file $reports/5_antenna_global.rpt

# FILL AND DECAP
# Placed ahead of detailed routing, so the router sees their rails and no spacing to a wire is broken.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $reports/5_antenna.rpt
check_supplies

puts "cells [llength [[ord::get_db_block] getInsts]]"
write_db $::env(OUTPUT)
