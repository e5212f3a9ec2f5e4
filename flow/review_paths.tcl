suppress_message STA 1212

# LIBRARIES
# One corner per session, so that a report holds that corner's delays only.
set mode $::env(MODE)
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat [dict get [dict create slow $::env(LIBS) fast $::env(FAST_LIBS)] $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# REPORT
set out [open $::env(REPORTS)/review_${mode}_$corner.rpt w]
proc note {line} {
  puts $line
  puts $::out $line
}
note "database $::env(INPUT), mode $mode, corner $corner"

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  note "parasitics from $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  if {$guided} {
    estimate_parasitics -global_routing
    note "note: no SPEF given, so parasitics are estimated from the global route"
  } else {
    estimate_parasitics -placement
    note "note: no SPEF given, so parasitics are estimated from placement"
  }
}

# ITEMS
# Every item keeps its worst setup and hold slack for the summary, and the report shows its
# worst path in the check that this corner is for. An empty object list would leave report_checks
# unrestricted, so it fails the item instead.
set rows {}
set failures {}
set check [dict get [dict create slow max fast min] $corner]

proc review {item from to} {
  global rows failures check out
  if {![llength $from] || ![llength $to]} {
    lappend failures "$item: no startpoint or endpoint matches"
    lappend rows [list $item - -]
    return
  }
  set slacks {}
  foreach path_delay {max min} {
    set paths [find_timing_paths -from $from -to $to -path_delay $path_delay]
    if {[llength $paths]} {
      lappend slacks [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
    } else {
      lappend failures "$item: no $path_delay path"
      lappend slacks -
    }
  }
  lappend rows [list $item {*}$slacks]
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts $out "\n[string toupper $item]\n[sta::redirect_string_end]"
}

proc cell_pins {cells name} {
  if {![llength $cells]} {
    return {}
  }
  get_pins -of_objects $cells -filter "lib_pin_name == $name"
}

if {$mode eq "func"} {
  # ACS RECURSION
  # Register paths end at the D pins, because the scan inputs are timed too but carry no
  # data in this mode.
  set metric [get_cells -quiet u_viterbi.g_acs*.u_acs_unit.metric*_reg]
  set metric_data [cell_pins $metric D]
  review "acs recursion" $metric $metric_data

  # RECURSION EXCEPTIONS
  # The worst path of every register pair is checked, because an exception can name a single
  # pair. A false path drops paths, a max delay makes the check a path delay and a multicycle
  # moves the capture edge. The required time less the capture latency, plus the setup time, is
  # that edge give or take the uncertainty and the CRPR credit, so it is rounded to whole periods.
  # Exceptions do not depend on the corner, so only the setup session looks for them.
  if {$corner eq "slow" && [llength $metric_data]} {
    set period [expr {1e-12 * [get_property [get_clocks clk] period]}]
    set pairs 0
    set silent 0
    set path_delays 0
    set multicycles 0
    set captured {}
    foreach register $metric {
      set paths [find_timing_paths -from $register -to $metric_data -path_delay max \
        -group_path_count [llength $metric_data] -endpoint_path_count 1]
      if {![llength $paths]} {
        incr silent
      }
      incr pairs [llength $paths]
      foreach path $paths {
        dict set captured [get_full_name [$path pin]] 1
        if {[$path is_path_delay]} {
          incr path_delays
        } elseif {round(([$path data_required_time] - [$path target_clk_delay] + [$path margin]) / $period) != 1} {
          incr multicycles
        }
      }
    }
    set uncaptured [expr {[llength $metric_data] - [dict size $captured]}]
    note "\nacs recursion: [llength $metric] metric registers, $pairs register pairs timed"
    note "acs recursion: $silent registers launch no path, $uncaptured capture none, $path_delays pairs are path delays, $multicycles pairs are not captured at the next clk edge"
    if {$silent || $uncaptured || $path_delays || $multicycles} {
      lappend failures "acs recursion: an exception applies"
    } else {
      note "acs recursion: no exception, every pair is captured one clk period after launch"
    }
  }

  # BEST STATE
  set first [get_cells -quiet u_viterbi.u_best_state.first_*_reg]
  set second [get_cells -quiet u_viterbi.u_best_state.second_*_reg]
  set best [get_cells -quiet {u_viterbi.best[*]_reg}]
  review "best state stage 1" $metric [cell_pins $first D]
  review "best state stage 2" $first [cell_pins $second D]
  review "best state stage 3" $second [cell_pins $best D]

  # SRAM PATHS
  # The constraints time the SRAMs at the corner ratios of the kit's flops, so each macro type's
  # reads and the paths into its address, enable and data inputs are items of their own.
  foreach {unit macro} {"tone bank" fakeram_256x128 "estimate store" fakeram7_64x256 \
    "soft buffer" fakeregfile_32x46 "survivor bank" fakeram_256x64} {
    set memories [get_cells -quiet -filter "ref_name == $macro" *]
    set inputs {}
    if {[llength $memories]} {
      set inputs [get_pins -of_objects $memories -filter "direction == input && lib_pin_name != clk"]
    }
    review "$unit read" $memories [all_registers -data_pins]
    review "$unit inputs" [all_registers -clock_pins] $inputs
  }

  # PASS-THROUGH
  set stage [get_cells -quiet u_pass_through.stage*_reg]
  set output [get_cells -quiet pt_out_data*_reg]
  review "pass-through in" [get_ports -quiet pt_in_data*] [cell_pins $stage D]
  review "pass-through stage" $stage [cell_pins $output D]
  review "pass-through out" $output [get_ports -quiet pt_out_data*]
} else {
  # SCAN ENABLE
  set scan_enable [get_ports -quiet scan_en]
  review "scan_en to scan flops" $scan_enable [cell_pins [all_registers] SE]
  review "scan_en to clock gates" $scan_enable [cell_pins [get_cells -quiet -filter "is_clock_gate == 1" *] SE]
}

# SUMMARY
note [format "\n%-24s %10s %10s" item "setup ps" "hold ps"]
foreach row $rows {
  note [format "%-24s %10s %10s" {*}$row]
}
if {[llength $failures]} {
  foreach failure $failures {
    note $failure
  }
  note "REVIEW PATHS FAIL: mode $mode, corner $corner, see the lines above"
  close $out
  exit 1
}
note "REVIEW PATHS PASS: mode $mode, corner $corner, [llength $rows] items found"
close $out
