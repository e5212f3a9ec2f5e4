suppress_message STA 1212

# LIBRARIES
# One corner a session, because with several corners loaded a timing model mixes their delays.
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat [dict get [dict create slow $::env(LIBS) fast $::env(FAST_LIBS)] $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
set stem $::env(VIEWS)/$::env(TOP)

# The committed copies name their generator, so the header is written into the built file.
proc prepend {file header} {
  set channel [open $file r]
  set body [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel "$header\n$body"
  close $channel
}

# VIEWS
switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    prepend $stem.lef "# Abstract of $::env(TOP), written by flow/views.tcl (make views) from the final database"
  }
  lib {
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(TOP)_$corner $stem.$corner.lib
    set conditions [dict get {slow "SS 0.63 V 100 C" fast "FF 0.77 V 0 C"} $corner]
    prepend $stem.$corner.lib "/* Timing model of $::env(TOP) at $conditions, written by flow/views.tcl (make views)\n   from the final database and its SPEF */"
  }
  sdc {
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $stem.$::env(MODE).sdc
  }
}
