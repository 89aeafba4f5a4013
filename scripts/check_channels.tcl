# The specification allows top channels of at most 12 um. A tighter limit may be given for a trial.
set limit 12.0
if {[info exists ::env(CHANNEL_LIMIT_UM)] && $::env(CHANNEL_LIMIT_UM) ne ""} {
  if {$::env(CHANNEL_LIMIT_UM) > $limit} {
    puts "FAIL CHANNEL_LIMIT_UM $::env(CHANNEL_LIMIT_UM) is looser than the specification's $limit um"
    puts "CHANNEL CHECK FAIL"
    exit 1
  }
  set limit $::env(CHANNEL_LIMIT_UM)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set odb $::env(CHANNEL_ODB)
if {![file exists $odb]} {
  puts "FAIL $odb is missing"
  puts "CHANNEL CHECK FAIL"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# PARTITIONS AND STRIP CELLS
# Every block instance at the top is a partition. The strip is the top's own logic, without taps and
# fill, since the rows run through every channel.
set partitions {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fail "partition [$inst getName] is not placed ([$inst getPlacementStatus])"
      continue
    }
    lappend partitions $inst
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    lappend logic [$inst getBBox]
  }
}
if {[llength $partitions] == 0} {
  fail "no partition instance in $odb"
}
puts "[llength $partitions] partitions in $odb, die [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]] um"

# NEAREST NEIGHBOUR ON EACH SIDE
# A neighbour faces a side when the two boxes overlap along that side. Each partition looks east,
# west, north and south to the nearest facing partition. With none, it faces the strip (south, when
# strip cells lie below it) or the die edge.
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b) > 0}]
}

set seen {}
set gaps 0
foreach inst $partitions {
  set box [$inst getBBox]
  set name [$inst getName]
  foreach side {east west north south} {
    set gap ""
    set neighbour ""
    foreach other $partitions {
      if {$other eq $inst} {
        continue
      }
      set far [$other getBBox]
      switch $side {
        east {
          set facing [overlap [$box yMin] [$box yMax] [$far yMin] [$far yMax]]
          set distance [expr {[$far xMin] - [$box xMax]}]
        }
        west {
          set facing [overlap [$box yMin] [$box yMax] [$far yMin] [$far yMax]]
          set distance [expr {[$box xMin] - [$far xMax]}]
        }
        north {
          set facing [overlap [$box xMin] [$box xMax] [$far xMin] [$far xMax]]
          set distance [expr {[$far yMin] - [$box yMax]}]
        }
        south {
          set facing [overlap [$box xMin] [$box xMax] [$far xMin] [$far xMax]]
          set distance [expr {[$box yMin] - [$far yMax]}]
        }
      }
      if {$facing && $distance >= 0 && ($gap eq "" || $distance < $gap)} {
        set gap $distance
        set neighbour [$other getName]
      }
    }

    if {$neighbour ne ""} {
      set pair [lsort [list $name $neighbour]]
      if {$pair in $seen} {
        continue
      }
      lappend seen $pair
      set what "$name $side to $neighbour"
    } elseif {$side eq "south"} {
      set strip_top ""
      foreach cell $logic {
        if {[$cell yMax] <= [$box yMin] && [overlap [$box xMin] [$box xMax] [$cell xMin] [$cell xMax]]} {
          if {$strip_top eq "" || [$cell yMax] > $strip_top} {
            set strip_top [$cell yMax]
          }
        }
      }
      if {$strip_top ne ""} {
        set gap [expr {[$box yMin] - $strip_top}]
        set what "$name south to the stream strip (top strip cell at y [format %.2f [um $strip_top]])"
      } else {
        set gap [expr {[$box yMin] - [$die yMin]}]
        set what "$name south to the die edge, no strip below"
      }
    } else {
      switch $side {
        east {set gap [expr {[$die xMax] - [$box xMax]}]}
        west {set gap [expr {[$box xMin] - [$die xMin]}]}
        north {set gap [expr {[$die yMax] - [$box yMax]}]}
      }
      set what "$name $side to the die edge"
    }

    incr gaps
    set line [format "%s: %.2f um (limit %.2f um)" $what [um $gap] $limit]
    if {[um $gap] > $limit + 1e-6} {
      fail $line
    } else {
      puts "ok   $line"
    }
  }
}

# VERDICT
if {$gaps == 0} {
  fail "no channel measured"
}
if {$failures > 0} {
  puts "CHANNEL CHECK FAIL: $failures items"
  exit 1
}
puts "CHANNEL CHECK PASS: $gaps channels and edges"
