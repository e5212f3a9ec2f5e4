# STAGE CHECKPOINTS
# With CHECKPOINTS set to a folder, a stage writes the database as DEF (cells, places,
# connections and routed wires) and, once there is a global route, its guides, after each of
# its steps, numbered in order. Two runs of one stage are compared file by file
# (scripts/compare_checkpoints.py); the first file that differs names the step that does not
# repeat. Without CHECKPOINTS the procedure does nothing.
set ::checkpoint_count 0
proc checkpoint {name {guides 0}} {
  if {![info exists ::env(CHECKPOINTS)]} {
    return
  }
  file mkdir $::env(CHECKPOINTS)
  incr ::checkpoint_count
  set stem [format "%s/%02d_%s" $::env(CHECKPOINTS) $::checkpoint_count $name]
  write_def $stem.def
  if {$guides} {
    write_guides $stem.guide
  }
}
