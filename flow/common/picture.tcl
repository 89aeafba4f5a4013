# LAYOUT PICTURE
# Cells, macros and signal pins; the supply wires are taken off the picture's copy, since their rails
# would hide the cells.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Pin Markers" visible false
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# The viewer leaves out cells under a few pixels, so the picture is drawn at 4.5 pixels an um and
# scaled down afterwards.
set block [ord::get_db_block]
set width [expr {round(4.5 * [[$block getDieArea] dx] / [$block getDbUnitsPerMicron])}]
save_image -width $width $::env(PICTURE_PNG)
