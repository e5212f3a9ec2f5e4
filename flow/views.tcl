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

# PORT FIGURES
# Required times at the inputs and arrivals at the outputs, by edge. Clock to output is taken at
# every load of the model's tables, because the derate grows with the driver's delay. An
# unconstrained edge has an infinite time and no figure.
proc path_extreme {vertex edge side what pick} {
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set value [[$paths next] $what]
    if {abs($value) < 1e-6 && ($found eq "" || [tcl::mathfunc::$pick $value $found] == $value)} {
      set found $value
    }
  }
  $paths finish
  return $found
}

proc port_figures {loads} {
  set found {}
  sta::find_requireds
  foreach port [all_inputs -no_clocks] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach {figure side pick} {setup max min hold min max} {
        set required [path_extreme $vertex $edge $side required $pick]
        if {$required ne ""} {
          dict set found [list $figure [get_full_name $port] $edge -] [sta::time_sta_ui $required]
        }
      }
    }
  }
  foreach load $loads {
    set_load $load [all_outputs]
    sta::find_requireds
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        foreach {figure side pick} {late max max early min min} {
          set arrival [path_extreme $vertex $edge $side arrival $pick]
          if {$arrival ne ""} {
            dict set found [list $figure [get_full_name $port] $edge $load] [sta::time_sta_ui $arrival]
          }
        }
      }
    }
  }
  return $found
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
    write_timing_model -library_name $::env(TOP)_$corner $::env(MODEL)
    set conditions [dict get {slow "SS 0.63 V 100 C" fast "FF 0.77 V 0 C"} $corner]
    prepend $::env(MODEL) "/* Timing model of $::env(TOP) at $conditions, written by flow/views.tcl and\n   scripts/ocv_model.py (make views) from the final database and its SPEF */"

    # OCV
    # write_timing_model sets the derates aside while it builds the model, so each port is timed
    # again with the derates and without, and scripts/ocv_model.py moves the arcs by the difference.
    # The model's checks start from an ideal edge at the port, so there is no uncertainty and no
    # common clock path to credit.
    set_clock_uncertainty 0 [all_clocks]
    sta::set_crpr_enabled 0
    set channel [open $::env(MODEL) r]
    set loads {}
    foreach {match index} [regexp -all -inline {index_1\("([^"]*)"\)} [read $channel]] {
      lappend loads {*}[split [string map {" " ""} $index] ,]
    }
    close $channel
    set loads [lsort -real -unique $loads]
    set derated [port_figures $loads]
    unset_timing_derate
    set plain [port_figures $loads]

    set channel [open $::env(FIGURES) w]
    foreach clock [all_clocks] {
      puts $channel [format "period\t%s\t-\t-\t%.4f\t%.4f" [get_name $clock] [get_property $clock period] [get_property $clock period]]
    }
    dict for {key value} $plain {
      if {![dict exists $derated $key]} {
        error "[join $key] has a figure without the derates but none with them"
      }
      puts $channel [format "%s\t%.4f\t%.4f" [join $key \t] $value [dict get $derated $key]]
    }
    close $channel
  }
  sdc {
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $stem.$::env(MODE).sdc
  }
}
