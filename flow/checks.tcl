# A port that nothing drives or loads but tie cells, such as a scan port before stitching.
proc idle_port {port} {
  set net [[sta::sta_to_db_port $port] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Any line of check_setup fails the stage, except an input without delay or an endpoint
# that a set_max_delay alone bounds (the raw resets), and the open scan pins and ports
# before the chains are stitched.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set report [utl::teeStringEnd]
  set problems 0
  set kind ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      if {[string trim $line] ne ""} {
        incr problems
      }
      continue
    }
    set port [get_ports -quiet $name]
    if {$port eq "" && [[sta::sta_to_db_pin [get_pins $name]] getNet] eq "NULL"} {
      continue
    }
    if {$port ne "" && [idle_port $port]} {
      continue
    }
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
    } elseif {$port ne ""} {
      set paths [find_timing_paths -to $port -path_delay max]
    } elseif {[string match "*unconstrained endpoints*" $kind]} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    } else {
      set paths {}
    }
    if {![llength $paths]} {
      puts "unconstrained: $name ($kind)"
      incr problems
    }
  }
  if {$problems} {
    utl::error FLW 1 "check_setup found $problems unconstrained or unclocked items"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 2 "$open supply pins are not on a supply net"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Macros must sit fixed inside the core, unrotated and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst getOrient] ni {R0 MY MX R180}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro: [$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
      incr illegal
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "overlapping macros: [$inst getName] [$other getName]"
        incr illegal
      }
    }
  }
  if {$illegal} {
    utl::error FLW 4 "$illegal illegal macro placements"
  }
}
