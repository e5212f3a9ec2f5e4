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
set block [ord::get_db_block]
set reports $::env(REPORTS)
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Extraction drops the router's patches from the session, so the routed database is
# extracted in a session of its own and the repair session only reads the SPEF.
if {$::env(STEP) eq "extract"} {
  set spef $::env(SPEF)
  source flow/extract.tcl
  exit
}

# Each corner gets the SPEF on its own. Read once for both, the fast corner's hold
# came out 0.35 ps worse than in sign-off, on another endpoint.
proc read_corners {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc worst {scene side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

proc report_corners {stage} {
  foreach scene {slow fast} {
    foreach side {max min} {
      puts [format "%s %s %s worst slack %.2f" $stage $scene $side [worst $scene $side]]
    }
  }
}

# The pins over the slew limit, read from the checker's report.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      close $report
      utl::error FLW 8 "unread line in $file: $line"
    }
  }
  close $report
  return $pins
}

proc remove_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

if {$::env(STEP) eq "hold"} {
  file delete -force $::env(OUTPUT)
}

# EXTRACTED TIMING BEFORE
read_corners $::env(SPEF)
report_corners routed
set setup_before [worst slow max]
set hold_before [worst fast min]
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 2 > $reports/5_eco_setup_before.rpt
report_checks -path_delay min -scene fast -fields {slew cap fanout} -digits 2 > $reports/5_eco_hold_before.rpt

set slews_before [sta::max_slew_violation_count]
report_check_types -max_slew -violators > $reports/5_eco_electrical_before.rpt

# A clean route is passed on unchanged.
if {$setup_before >= 0 && $hold_before >= 0 && !$slews_before} {
  puts [format "eco slack SS setup %.2f ps, FF hold %.2f ps, no slew violation, nothing to repair" $setup_before $hold_before]
  if {$::env(STEP) eq "repair"} {
    close [open $::env(SWAPS) w]
  }
  exit
}

if {$::env(STEP) eq "repair"} {
  # THRESHOLD SWAPS
  # The session loads the routing guides into the global router before any cell changes,
  # because a master swap with no global route loaded crashes in its callback. The swaps are
  # only decided here and applied in a plain database session (flow/eco_swaps.py), because
  # written from this session they left 13 nets of R14 open.
  set routed_masters {}
  foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_size_down
  report_corners swapped
  set file [open $::env(SWAPS) w]
  dict for {name master} $routed_masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      puts $file "$name [[$inst getMaster] getName]"
    }
  }
  close $file
  puts [format "eco slack SS setup %.2f -> %.2f ps, FF hold %.2f -> %.2f ps, threshold swaps" \
    $setup_before [worst slow max] $hold_before [worst fast min]]
  exit
}

# The cell session starts again from the routed database, without the swaps, and writes a
# database only when it adds cells: buffers where the extracted slew breaks the limit, and hold
# cells where hold is missed.
set add_holds [expr {$hold_before < 0 && $::env(ECO_HOLD_CELLS)}]
if {!$add_holds && !$slews_before && $setup_before >= 0} {
  puts [format "eco FF hold %.2f ps, no slew violation, no cells added" $hold_before]
  exit
}
global_route -start_incremental

# Fillers are taken out so the new cells can be legalised next to where they stand.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SLEW
# The global-route stage repairs slew on its estimates, but detailed routing takes some long
# two-pin nets on other layers and detours (R15: eight pins over the limit at SS, up to 392 ps).
# Those nets are buffered here on their extracted parasitics. The scan enable's case is lifted
# as in the global-route repair, so that the clock-gate copies' enable nets are seen.
if {$slews_before} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  puts "slew violations after repair_design: $slews_before -> [sta::max_slew_violation_count]"

  # repair_design sizes its buffering on its own wire estimate, which can read a long net
  # within the limit where the extraction does not (R15: place17227/A, 109 um from a BUFx3,
  # 353.5 ps extracted, 332.3 ps after the repair). A pin still over the limit gets a buffer of
  # its own halfway between it and its driver.
  set slew_buffers 0
  foreach pin [slew_violators $reports/5_eco_slew_left.rpt] {
    set load [sta::sta_to_db_pin [get_pins $pin]]
    if {$load eq "NULL" || [set driver [[$load getNet] getFirstOutput]] eq "NULL"} {
      utl::error FLW 7 "slew violation at $pin, which is not a cell input with a driving cell"
    }
    lassign [$load getAvgXY] ok load_x load_y
    lassign [$driver getAvgXY] ok driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2000.0}]
    set y [expr {($load_y + $driver_y) / 2000.0}]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts [format "slew buffer eco_slew_%d before %s at (%.1f, %.1f), driven by %s" $slew_buffers $pin $x $y \
      [[$driver getInst] getName]]
    incr slew_buffers
  }
  puts "slew violations before the new route: [sta::max_slew_violation_count], $slew_buffers buffers halfway"
}

# CAPTURE SKEW
# An endpoint that still misses setup at SS is captured later, by a delay cell on its register's
# clock pin, where the register has room on its own outputs and on its input's hold. Threshold
# swaps cannot help where the path is SLVT already: in R17 the ten failing endpoints were
# product_rows registers, captured 63 ps before their launching product registers, each with at
# least 129 ps of setup on its outputs and 82 ps of hold on its input. The hold repair below
# sees the later clock.
set skews 0
if {$setup_before < 0} {
  unset_dont_use [get_lib_cells */$::env(ECO_SKEW_CELL)]
  set ends {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach name $ends {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    set hold [get_property $pin slack_min]
    if {$clock_pin eq "" || ![string is double -strict $hold] || $hold < $::env(ECO_SKEW_HOLD_ROOM)} {
      puts "$name kept on its clock, no clock pin or [format %.1f $hold] ps of hold"
      continue
    }
    set room 1e30
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $room} {
        set room $slack
      }
    }
    if {$room < $::env(ECO_SKEW_OUTPUT_ROOM)} {
      puts "$name kept on its clock, [format %.1f $room] ps on its outputs"
      continue
    }
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] ok x y
    insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $clock_pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_skew_$skews -net_name eco_skew_net_$skews
    puts [format "skew cell eco_skew_%d before %s, %.1f ps on its outputs, %.1f ps of hold" $skews [get_full_name $clock_pin] $room $hold]
    incr skews
  }
  puts "registers captured later: $skews"
  report_corners skewed
  report_checks -path_delay min -scene fast -fields {slew cap} -digits 2 > $reports/5_eco_hold_skewed.rpt
  report_checks -path_delay min -scene slow -fields {slew cap} -digits 2 > $reports/5_eco_hold_skewed_slow.rpt
  set add_holds [expr {$::env(ECO_HOLD_CELLS) && ($add_holds || [worst fast min] < 0)}]
}

# HOLD
set endpoints {}
if {$add_holds} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend endpoints [get_property $path endpoint]
  }
}

# One cell takes every load of a net that is near the margin. A cell on one load alone leaves
# the others faster: on R14 a cell on one tone bank's wd_in[116] moved the hold miss to the
# other three banks on the same net, and the route ended 1.7 ps worse.
set groups {}
foreach pin $endpoints {
  set net [get_nets -of_objects $pin]
  if {[dict exists $groups [get_full_name $net]]} {
    continue
  }
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set hold [get_property $load slack_min]
    set setup [get_property $load slack_max]
    if {[string is double -strict $hold] && $hold < $::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_SIBLING_MARGIN)
        && [string is double -strict $setup] && $setup > $::env(ECO_HOLD_SETUP_ROOM)} {
      lappend loads $load
    }
  }
  if {[llength $loads]} {
    dict set groups [get_full_name $net] $loads
  }
}
set holds 0
dict for {net loads} $groups {
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $loads -buffer_name eco_hold_$holds -net_name eco_hold_net_$holds
  puts "hold cell eco_hold_$holds on $net before [join [lmap load $loads {get_full_name $load}] {, }]"
  incr holds
}
puts "hold cells inserted: $holds"
report_corners hold_repaired

# NEW CELLS
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend changed $inst
  }
}

# PLACEMENT
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
# Nets on which an earlier session's router found a pin without access point.
set reroute [open $::env(REROUTE_NETS)]
foreach name [split [string trim [read $reroute]] \n] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
close $reroute
foreach net $touched {
  remove_wires $net
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental

# FILL AND DECAP
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
# On a routed database the router can stop with DRT-1231 on a pin of a net that no edit
# touched. That net is written to REROUTE_NETS and the session stops; the stage then starts
# a fresh session from the routed database, which takes that net's wires off with the
# others. Run again in the same session, R16's route stuck at 475 violations for 20
# iterations, where a first run clears them by its fourth.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    utl::error FLW 6 "detailed route failed: $message"
  }
  set file [open $::env(REROUTE_NETS) a]
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts $file [$net getName]
    puts "DRT-1231 at $pin: [$net getName] loses its wires in the next session"
  }
  close $file
  exit 3
}
set drc [open $reports/5_eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
check_antennas -report_file $reports/5_eco_antenna.rpt
check_supplies
write_db $::env(OUTPUT)

# EXTRACTED TIMING AFTER
set spef [file rootname $::env(OUTPUT)].spef
source flow/extract.tcl
read_corners $spef
report_corners eco
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical.rpt
report_design_area
puts [format "eco slack SS setup %.2f -> %.2f ps, FF hold %.2f -> %.2f ps before the swaps, %d new cells, slew violations %d -> %d, %d routing violations" \
  $setup_before [worst slow max] $hold_before [worst fast min] [llength $changed] $slews_before [sta::max_slew_violation_count] $violations]
if {$violations} {
  utl::error FLW 5 "$violations routing violations left after the ECO, see $reports/5_eco_drc.rpt"
}
