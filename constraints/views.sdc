# Mode func without port drivers and loads, for the timing models only. write_timing_model
# counts the clock port's driver into every arc, and the output load into each clock to output
# arc on top of the arc's own load axis. The chip brings its own drivers and loads.
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
source [file join [file dirname [info script]] func.sdc]
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
