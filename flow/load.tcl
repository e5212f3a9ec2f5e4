# The kit's SIMPLE libraries have timing groups on output pins, which OpenSTA skips.
suppress_message STA 1212

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {[info exists ::env(INPUT)]} {
  read_db $::env(INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
# A constraint that matches nothing only warns, so any warning while reading stops the stage.
if {[info exists ::env(SDC)]} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  if {[regexp -nocase {warning|error} $messages]} {
    utl::error FLW 3 "$::env(SDC) did not read cleanly"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
