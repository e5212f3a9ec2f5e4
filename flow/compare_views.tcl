suppress_message STA 1212

# LIBRARIES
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
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_load $::env(LOAD) [all_outputs]

# The models hold the port drivers and loads out, and the comparison puts back the load of
# mode func. Their checks hold no uncertainty and start from an unclocked input, so neither
# uncertainty nor pessimism removal through the reference pin is counted here.
set_clock_uncertainty 0 [all_clocks]
sta::set_crpr_enabled 0

# PORT FIGURES
# Setup and hold are taken back to the port, as a model check against the clock pin.
proc worst {direction ports delay} {
  set found {}
  foreach end [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1] {
    if {$found eq "" || [get_property $end slack] < [get_property $found slack]} {
      set found $end
    }
  }
  if {$found eq ""} {
    error "no $delay path $direction $ports"
  }
  return $found
}

proc port_arrival {end} {
  set start [get_property [get_property $end startpoint] full_name]
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $start} {
      return [get_property $point arrival]
    }
  }
  error "no arrival at $start"
}

# Each search frees the path ends of the one before, so a figure is taken at once. One port
# class of each interface and clock is compared.
proc figures {} {
  set found {}
  foreach ports {tone_data[*] est_data[*] slot_valid pt_in_data[*] res_ready apb_wdata[*]} {
    set end [worst -from $ports max]
    set period [get_property [get_property $end endpoint_clock] period]
    lappend found [list $ports setup [expr {$period - [get_property $end slack] - [port_arrival $end]}]]
    set end [worst -from $ports min]
    lappend found [list $ports hold [expr {[port_arrival $end] - [get_property $end slack]}]]
  }
  foreach ports {res_data[*] pt_out_data[*] tone_ready apb_rdata[*]} {
    set end [worst -to $ports max]
    lappend found [list $ports clock_to_output [get_property [lindex [get_property $end points] end] arrival]]
  }
  return $found
}

# SIGN-OFF DERATES AND NONE
set derated [figures]
unset_timing_derate
set plain [figures]

set channel [open $::env(OUTPUT) w]
foreach with $derated without $plain {
  lassign $with ports check value
  puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f" $corner [string map {{[*]} {}} $ports] $check [lindex $without 2] $value]
}
close $channel
