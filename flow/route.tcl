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
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/checks.tcl
source flow/checkpoint.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

proc report_corners {stage} {
  foreach scene [sta::get_scenes] {
    foreach side {max min} {
      puts [format "%s %s %s worst slack %.1f" $stage $scene $side [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]]
    }
  }
  report_tns -digits 1
}

if {$::env(STEP) eq "global"} {
  # GLOBAL ROUTE
  # M2 and M3 carry most of the short wiring and slow the detailed router when crowded, so
  # they keep more of their tracks free than the layers above. Layers are assigned by wire
  # resistance, because long nets left on M2 and M3 cost the combiner's adder trees up to
  # 300 ps. Global routing stops with an error if any overflow is left.
  set_routing_layers -signal $layers -clock $layers
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_congestion.rpt -resistance_aware -verbose
  checkpoint global_route 1

  estimate_parasitics -global_routing
  report_corners global_route
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/5_global_route_setup.rpt

  # REPAIR ON ROUTED WIRES
  # The clock-gate copies hang on the scan enable's leaf nets. The enable is constant under the
  # mode's case analysis, which repair_design skips, so the case is lifted while it is repaired.
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  checkpoint repair_design

  # USEFUL SKEW
  # A register that launches a failing path, but has room on its own inputs, is clocked from
  # the net above its leaf buffer, one buffer earlier. This serves the working-set fields that
  # fan out to every operand rounder of the combiner.
  # The paths are read in full first, because moving a pin invalidates them.
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend starts [get_cells -of_objects $start]
    }
  }
  set moved {}
  foreach cell $starts {
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    if {[lsearch -exact $moved $inst] >= 0 || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    # A register whose input has no timed path (a constant bit, its D tied by synthesis)
    # reads an infinite slack and is left where it is.
    set input_slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max]
    if {![string is double -strict $input_slack] || $input_slack > 1e6 || $input_slack < $::env(SKEW_INPUT_SLACK)} {
      continue
    }
    set leaf_buffer [[$clock_pin getNet] getFirstOutput]
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[[$leaf_buffer getInst] getMaster] getName]]} {
      continue
    }

    # The net above a leaf is a long trunk. Where its slew at the leaf buffer is already high,
    # a register hung on it breaks the clock slew limit (74 ps at TT in R12).
    set parent_slew [get_property [get_pins [[$leaf_buffer getInst] getName]/A] slew_max]
    if {$parent_slew > $::env(SKEW_PARENT_SLEW)} {
      puts "[$inst getName] kept on its leaf, [format %.1f $parent_slew] ps of slew above it"
      continue
    }
    set parent [[[$leaf_buffer getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend moved $inst
    puts "[$inst getName] clocked from [$parent getName], input slack [format %.1f $input_slack]"
  }
  puts "registers clocked earlier: [llength $moved]"
  checkpoint useful_skew
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  checkpoint repair_setup
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  checkpoint repair_hold

  # SRAM INPUT HOLD
  # The SRAMs have a typical view only, which understates their 50 ps hold requirement at SS
  # by about 20 ps. Each SRAM input under that guard band gets a hold cell.
  set macro_holds 0
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {![string match *clk [get_property $pin lib_pin_name]] && $slack ne "" && $slack < $::env(MACRO_HOLD_MARGIN)} {
      insert_buffer -buffer_cell $::env(MACRO_HOLD_CELL) -load_pins $pin \
        -buffer_name sram_hold_$macro_holds -net_name sram_hold_net_$macro_holds
      incr macro_holds
    }
  }
  puts "SRAM inputs given a hold cell: $macro_holds"
  detailed_placement
  checkpoint sram_hold_placed
  global_route -end_incremental -allow_congestion
  checkpoint repair_routed 1

  # The incremental pass leaves the overflow around the legalised hold buffers, so the
  # repaired design is routed again in full.
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_congestion_repaired.rpt -resistance_aware -verbose
  checkpoint reroute 1
  estimate_parasitics -global_routing
  report_corners repaired

  # SLEW ON THE FINAL ROUTE
  # The full pass routes some nets longer than the incremental one did, and nothing repaired
  # them after it: in R15 two-pin nets of 100 to 170 um from placement buffers read up to
  # 557 ps at SS on this route (place16345/A) and 392 ps after detailed routing. Slew is
  # repaired once more on the final route, incrementally.
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -allow_congestion
  checkpoint slew_repair 1
  estimate_parasitics -global_routing
  report_corners slew_repaired

  # THRESHOLD SWAPS ON THE FINAL ROUTE
  # The full pass puts some repaired nets back on lower layers. Swaps between LVT and SLVT
  # keep every footprint and pin, so the routes stay valid.
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_size_down
  report_corners swapped
  checkpoint vt_swap

  # ANTENNAS
  repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
  check_antennas -report_file $reports/5_antenna_global.rpt
  checkpoint antennas 1

  # FILL AND DECAP
  # Placed ahead of detailed routing, so the router sees their rails and no spacing to a wire is broken.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  checkpoint fill

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_global_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_global_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_electrical.rpt
} else {
  # DETAILED ROUTE
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  checkpoint detailed_route
  check_antennas -report_file $reports/5_antenna.rpt
  check_supplies
}

report_design_area
puts "cells [llength [$block getInsts]]"
write_db $::env(OUTPUT)
