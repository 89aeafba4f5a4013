source $::env(FLOW_DIR)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO)

# PAYLOAD MACROS
# Macro m holds bits [128m +: 128] of the beat, whose byte lanes take 256 slots of the south-edge table.
# Each macro stands at the east end of its lanes, flush with the north edge, with its pins (west edge)
# facing the column where its write and read registers are placed.
set payload [macros_of_master fakeram_256x128]
set slots_per_macro [expr {2 * 128}]
set index 0
foreach inst $payload {
  set lanes_end [expr {$::env(PIN_START) + ($index + 1) * $slots_per_macro * $::env(PIN_PITCH)}]
  set x [expr {$lanes_end - [macro_width $inst] - $halo}]
  set y [expr {$core_top - [macro_height $inst]}]
  place_macro_on_tracks $inst $x $y
  incr index
}

# RECORD MACRO
# The record feeds the egress header, whose pins close the stream row, so it stands in the north-east
# corner with its pins facing the slot table.
foreach inst [macros_of_master fakeregfile_64x64] {
  set x [expr {$core_right - [macro_width $inst]}]
  set y [expr {$core_top - [macro_height $inst]}]
  place_macro_on_tracks $inst $x $y
}

fix_macros
