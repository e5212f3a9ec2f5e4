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

  # CLOCK GATE COPIES
  # The tree builder balances a gate with a deep subtree of its own against the free
  # registers only coarsely (280 ps of spread with the combiner's 1,606 registers on one gate).
  # Such a gate is copied for each group of nearby registers, so that every gate drives a
  # small local cluster and sits at the depth of a register leaf.
  set db [ord::get_db]
  set gate_master [$db findMaster $::env(GATE_CELL)]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        lappend points [lrange [[$iterm getInst] getLocation] 0 1]
      }
    }
    set count [llength $sinks]
    if {$count <= $::env(GATE_FANOUT)} {
      # The dematcher's field gates drive their seven registers with no tree, and the
      # kit's smallest gate gave them 61 ps of clock slew at TT (91 ps at SS).
      $inst swapMaster $gate_master
      continue
    }

    # GROUPS BY K-MEANS
    set groups [expr {int(ceil(double($count) / $::env(GATE_FANOUT)))}]
    set order [lsort -integer -indices [lmap point $points {lindex $point 0}]]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
      lappend centres [lindex $points [lindex $order [expr {($group * $count + $count / 2) / $groups}]]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
      set members [lrepeat $groups {}]
      set index 0
      foreach point $points {
        lassign $point x y
        set best 0
        set best_distance 1e18
        set group 0
        foreach centre $centres {
          set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
          if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
          incr group
        }
        lset members $best [concat [lindex $members $best] $index]
        incr index
      }
      set centres [lmap group_members $members centre $centres {
        if {![llength $group_members]} {
          set centre
        } else {
          set sum_x 0
          set sum_y 0
          foreach member $group_members {
            lassign [lindex $points $member] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
          list [expr {$sum_x / [llength $group_members]}] [expr {$sum_y / [llength $group_members]}]
        }
      }]
    }

    # COPIES
    set name [$inst getName]
    set group 0
    foreach group_members $members centre $centres {
      if {![llength $group_members]} {
        incr group
        continue
      }
      if {$group == 0} {
        set gate $inst
        set gate_net $net
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] ${name}_copy$group]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set gate_net [odb::dbNet_create $block [$net getName]_copy$group]
        $gate_net setSigType CLOCK
        [$gate findITerm GCLK] connect $gate_net
        foreach member $group_members {
          set iterm [lindex $sinks $member]
          $iterm disconnect
          $iterm connect $gate_net
        }
        incr copies
      }
      $gate swapMaster $gate_master
      $gate setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
      $gate setPlacementStatus PLACED
      incr group
    }
    puts "$name: $count sinks, $groups gates"
  }
  puts "gate copies $copies"
  detailed_placement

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
        # A gated SRAM clock is hung by its gate's clock pin instead.
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set iterm [[$driver getInst] findITerm CLK]
        }
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }

  # CLOCK TREE
  # A gate that drives only a few registers (the dematcher's field gates, seven each) gets no
  # buffers below it, because three buffers for seven registers only add spread. The tree is
  # built for the clock ports and for every other gate.
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {[llength [$net getITerms]] > $::env(GATE_TREE_SINKS) + 1} {
        lappend clock_nets $net
      }
    }
  }
  # The builder is not kept off the macros. Kept off them, it put the buffer above the leaves
  # west of the estimate store 47 um south of them, on its branch back towards the root, and
  # those leaves came 55 ps after the mean (R14). Placed over a macro, a buffer is legalized to
  # the nearest free site, at most 13 um away.
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets \
    -clk_nets [lmap net $clock_nets {$net getName}] {*}$::env(CTS_PLACEMENT)

  # SRAM CLOCK LEAVES
  set sram_buffers 0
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
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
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

    # Each SRAM clock pin gets a buffer of its own beside the leaf buffer, fed from the same
    # net. Hung on the leaf itself, two tone banks took 94 ps of slew to 77 registers there.
    # An SRAM's clock gate takes the buffer's place.
    set leaf_buffer [[$best getFirstOutput] getInst]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect [[$leaf_buffer findITerm A] getNet]
      puts [format "%s clocked beside %s, %.1f um from it" [[$iterm getInst] getName] \
        [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_[incr sram_buffers]]
    set buffer_net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    $buffer setLocation [expr {($buffer_x + $x) / 2}] [expr {($buffer_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s beside %s, %.1f um from it" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
  }
  repair_clock_nets

  # The tree is legalized before its timing is read, so that the repairs below see the
  # buffers where they will stand.
  detailed_placement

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
  detailed_placement -max_displacement $::env(TREE_DISPLACEMENT)
  estimate_parasitics -placement
  report_corners repaired
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  check_constraints

  # SHIFT HOLD REPAIR
  # The chains and the scan enable are only held in the shift mode, where the functional
  # repair cannot see them. Every other register input keeps the functional repair's result,
  # because hold buffers added here at the shift period would land on single-cycle functional
  # paths.
  set functional_pins {}
  foreach pin [get_pins [all_registers -data_pins]] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend functional_pins $pin
    }
  }
  set_false_path -hold -to $functional_pins
  estimate_parasitics -placement
  report_corners shift
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

  # SCAN INPUT PORTS
  # A scan input is timed against the mean arrival of the built tree, but the first register of
  # a chain can sit behind a clock gate, whose branch routing moved 26 ps from its placement
  # estimate (scan_in[4], -16.0 ps at SS in R14). Those few paths keep a larger margin.
  set port_holds 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay min -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max $::env(SCAN_PORT_HOLD_MARGIN)] {
      lappend endpoints [get_property $path endpoint]
    }
    foreach pin $endpoints {
      insert_buffer -buffer_cell $::env(MACRO_HOLD_CELL) -load_pins $pin \
        -buffer_name scan_port_hold_$port_holds -net_name scan_port_hold_net_$port_holds
      incr port_holds
    }
    estimate_parasitics -placement
  }
  puts "scan input hold cells: $port_holds"
  global_connect
  report_corners shift_repaired
}

# LEGALIZATION
# Repair buffers can fill the 6 um pin channel beside the estimate store, where the
# legalizer's default reach (500 sites, 100 rows) left 17 cells with no site.
# No optimize_mirroring, as in detailed placement.
detailed_placement -max_displacement $::env(TREE_DISPLACEMENT)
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
