suppress_message STA 1212

# LIBRARIES BY CORNER
# The SRAMs have a typical view only, which both corners share.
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

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
source flow/checks.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

proc report_corners {stage} {
  foreach scene [get_scenes] {
    foreach side {max min} {
      puts [format "%s %s %s worst slack %.1f" $stage $scene $side [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]]
    }
  }
  report_tns -digits 1
}

if {$::env(STEP) eq "tree"} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC)

  # SRAM CLOCK PINS
  # The SRAM clock pins are taken off before the tree is built and hung on the nearest
  # register leaf afterwards, because the tree builder would give them a macro tree of their
  # own that clocks them well ahead of the registers.
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }

  # CLOCK TREE
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

  # SRAM CLOCK LEAVES
  foreach {iterm root} $sram_clocks {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      set registers 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master isSequential]} {
          incr registers
        } elseif {[string match *BUF* [$master getName]] || [string match *INV* [$master getName]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }

    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach net $leaves {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
      [expr {$best_distance / 1000.0}]]
  }
  repair_clock_nets

  # CONSTRAINTS AFTER THE TREE
  # Port budgets count from the mean arrival of the built tree, so the mode is read again.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  check_constraints

  estimate_parasitics -placement
  report_corners tree
  report_clock_skew -digits 1
  report_clock_latency -digits 1 -include_internal_latency > $reports/4_cts_latency.rpt

  # TIMING REPAIR
  # The delay cells are freed only after the setup repair, which would otherwise pick them.
  repair_design
  if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  global_connect
  detailed_placement
  estimate_parasitics -placement
  report_corners repaired
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  check_constraints

  # SHIFT HOLD REPAIR
  # The chains are only held in the shift mode, where the functional repair cannot see them.
  # Every other register input keeps the functional repair's result, because hold buffers
  # added here at the shift period would land on single-cycle functional paths.
  set functional_pins {}
  foreach pin [get_pins [all_registers -data_pins]] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend functional_pins $pin
    }
  }
  set_false_path -hold -to $functional_pins
  estimate_parasitics -placement
  report_corners shift
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  global_connect
  report_corners shift_repaired
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
report_corners $::env(STEP)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_$::env(STEP)_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_$::env(STEP)_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_$::env(STEP)_hold.rpt
report_design_area
puts "cells [llength [$block getInsts]]"

write_db $::env(OUTPUT)
