# PIN PLACEMENT PROCEDURES

# Port bits that match a pattern, in bus order (name, then bit index).
proc pin_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  if {$bit_a eq ""} {
    set bit_a -1
  }
  if {$bit_b eq ""} {
    set bit_b -1
  }
  return [expr {$bit_a - $bit_b}]
}

# Bits of a port bus that belong to one slice, as for the four banks on the translation partition.
proc slice_bits {bus width slice} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[[expr {$slice * $width + $bit}]\]"
  }
  return $names
}

# Nearest track of a layer to a coordinate in um, across the layer's direction.
proc snap_to_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set best [expr {$origin + $step * round(($coordinate * $dbu - $origin) / $step)}]
  return [expr {double($best) / $dbu}]
}

# One pin at a position along an edge; the other coordinate is the edge itself.
proc place_edge_pin {name edge layer position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set position [snap_to_track $layer $position]
  switch $edge {
    south { set location [list $position 0] }
    north { set location [list $position $height] }
    west  { set location [list 0 $position] }
    east  { set location [list $width $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Pins spread along an edge at a fixed pitch from a start position.
proc place_edge_row {names edge layer start pitch} {
  set position $start
  foreach name $names {
    place_edge_pin $name $edge $layer $position
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Rows of the south-edge table as {slot x top_pin bank_pin}.
proc read_pin_table {path} {
  set handle [open $path]
  set rows {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+),([\d.]+),([^,]+),([^,]+)$} $line -> slot x top bank]} {
      lappend rows [list $slot $x $top $bank]
    }
  }
  close $handle
  return $rows
}
