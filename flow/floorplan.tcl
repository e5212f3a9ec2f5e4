source flow/load.tcl

# DIE SIZE
# The core holds the synthesized cells and the macros at the starting utilization,
# with the long side east-west and room for a tone bank plus a logic band.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set height [expr {max(sqrt($core_area / $::env(ASPECT)), $::env(MIN_CORE_HEIGHT))}]
set width [expr {$core_area / $height}]

# Width snaps to the site and M5 track grid (0.432 um), height to rows and M4 tracks (2.16 um).
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 2.16) * 2.16}]
set margin $::env(CORE_MARGIN)
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TIE CELLS
# Every tied input gets a tie cell of its own, so that no constant net spans the die.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# The new tie cells sit beside loads that have no place yet, so global placement places them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus UNPLACED
  }
}
odb::dbDoubleProperty_create [ord::get_db_block] start_area [expr {$cell_area + $macro_area}]

write_db $::env(OUTPUT)
