# PARTITION ABSTRACT
# The top places each partition from a LEF with its pins, outline and blocked layers, and times it with
# a slow-corner model estimated from placement. Both are replaced by the routed views later.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME).lef

# The view is timed without the constraints' driving cells, which would count into every arc.
set source [open $::env(ABSTRACT_SDC)]
set target [open $::env(ABSTRACT_DIR)/view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $::env(ABSTRACT_DIR)/view.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name $::env(ABSTRACT_NAME)_slow $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_slow.lib
