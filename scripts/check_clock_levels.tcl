# Each level times its port paths against its own registers' mean clock arrival, so the offset between
# the levels' means is the one part of the skew that no level sees. It must stay within the setup
# uncertainty of 25 ps. A tighter limit may be given for a trial.
set limit 25.0
if {[info exists ::env(CLOCK_OFFSET_LIMIT_PS)] && $::env(CLOCK_OFFSET_LIMIT_PS) ne ""} {
  if {$::env(CLOCK_OFFSET_LIMIT_PS) > $limit} {
    puts "FAIL CLOCK_OFFSET_LIMIT_PS $::env(CLOCK_OFFSET_LIMIT_PS) is looser than the setup uncertainty, $limit ps"
    puts "CLOCK LEVEL CHECK FAIL"
    exit 1
  }
  set limit $::env(CLOCK_OFFSET_LIMIT_PS)
}
set corners {slow fast}
set top $::env(CLOCK_TOP)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# FIGURES OF EVERY LEVEL
set levels {}
foreach path $::env(CLOCK_FIGURES) {
  set name [file rootname [file tail $path]]
  if {![file exists $path]} {
    if {$name eq $top && ![file exists $::env(CLOCK_TOP_ODB)]} {
      fail "the top's clock tree is missing: $::env(CLOCK_TOP_ODB) is not built"
    } else {
      fail "$name: no clock figures in $path (its database was not read)"
    }
    continue
  }
  set handle [open $path]
  set figures [dict create blocks {} pins {}]
  foreach line [split [read $handle] "\n"] {
    lassign $line key
    if {$key eq "block"} {
      dict lappend figures blocks [lindex $line 1] [lindex $line 2]
    } elseif {$key in $corners && [lindex $line 1] eq "pin"} {
      dict set figures pins [lindex $line 0] [lindex $line 2] [lindex $line 3]
    } elseif {$key in $corners} {
      dict set figures $key [lindex $line 1] [lindex $line 2]
    } elseif {[llength $line] >= 2} {
      dict set figures $key [lindex $line 1]
    }
  }
  close $handle
  set missing {}
  foreach key {level database parasitics clock source_port tree_cells} {
    if {![dict exists $figures $key]} {
      lappend missing $key
    }
  }
  if {[llength $missing] > 0} {
    fail "$name: no figure [join $missing ", "] in $path"
    continue
  }
  set level [dict get $figures level]
  set complete 1
  if {[dict get $figures tree_cells] == 0} {
    if {$level eq $top} {
      fail "the top's clock tree is missing: [dict get $figures database] has no buffer on [dict get $figures clock]"
    } else {
      fail "$level: [dict get $figures database] has no clock tree on [dict get $figures clock]"
    }
    set complete 0
  }
  foreach corner $corners {
    foreach key {registers min mean max} {
      if {![dict exists $figures $corner $key] || ![string is double -strict [dict get $figures $corner $key]]} {
        fail "$level $corner: no figure $key in $path"
        set complete 0
      }
    }
  }
  if {$complete} {
    dict set levels $level $figures
  }
}

# ARRIVAL BY LEVEL AND COPY
# A partition's registers arrive at the top's arrival at its clock pin plus its own insertion delay.
proc ps {value} {
  return [format %.1f $value]
}

foreach corner $corners {
  set means {}
  set lowest ""
  set highest ""
  dict for {level figures} $levels {
    if {$level eq $top} {
      continue
    }
    lassign [lmap key {registers min mean max} {dict get $figures $corner $key}] count low mean high
    puts "     $level $corner: $count registers, insertion from [dict get $figures source_port]\
      [ps $low] / [ps $mean] / [ps $high] ps (min / mean / max), [dict get $figures parasitics] parasitics"
  }
  if {![dict exists $levels $top]} {
    continue
  }

  set figures [dict get $levels $top]
  lassign [lmap key {registers min mean max} {dict get $figures $corner $key}] count low mean high
  puts "     $top $corner: $count own registers at [ps $low] / [ps $mean] / [ps $high] ps,\
    [dict get $figures parasitics] parasitics"
  set top_mean $mean
  dict set means $top $mean
  set lowest $low
  set highest $high

  foreach {instance master} [dict get $figures blocks] {
    if {![dict exists $levels $master]} {
      fail "$instance ($master) $corner: the partition has no clock figures"
      continue
    }
    set part [dict get $levels $master]
    set pin "$instance/[dict get $part source_port]"
    if {![dict exists $figures pins $corner $pin]} {
      fail "$instance ($master) $corner: no arrival at $pin in the top"
      continue
    }
    set at [dict get $figures pins $corner $pin]
    lassign [lmap key {min mean max} {expr {$at + [dict get $part $corner $key]}}] low mean high
    dict set means $instance $mean
    set lowest [expr {min($lowest, $low)}]
    set highest [expr {max($highest, $high)}]
    puts "     $instance ($master) $corner: clock pin at [ps $at] ps, registers at [ps $low] / [ps $mean] / [ps $high] ps,\
      mean [ps [expr {$mean - $top_mean}]] ps after the top's own"
  }

  # OFFSET BETWEEN THE LEVELS
  set order [lsort -real -stride 2 -index 1 $means]
  lassign [lrange $order 0 1] first first_mean
  lassign [lrange $order end-1 end] last last_mean
  set range [expr {$last_mean - $first_mean}]
  set line "$corner: mean arrivals from [ps $first_mean] ($first) to [ps $last_mean] ps ($last),\
    [ps $range] ps apart (limit [ps $limit] ps)"
  if {[llength $means] < 4} {
    fail "$corner: the top holds no partition with clock figures"
  } elseif {$range > $limit} {
    fail $line
  } else {
    puts "ok   $line"
  }
  puts "     $corner: every register of the hierarchy between [ps $lowest] and [ps $highest] ps, [ps [expr {$highest - $lowest}]] ps\
    (the part inside each level is timed there)"
}

# VERDICT
if {$failures > 0} {
  puts "CLOCK LEVEL CHECK FAIL: $failures items"
  exit 1
}
puts "CLOCK LEVEL CHECK PASS"
