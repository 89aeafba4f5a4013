# The specification allows SLVT on at most 28% of the cells. A tighter limit may be given for a trial.
set limit 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
  if {$::env(SLVT_LIMIT_PCT) > $limit} {
    puts "FAIL SLVT_LIMIT_PCT $::env(SLVT_LIMIT_PCT) is looser than the specification's $limit%"
    puts "SLVT CHECK FAIL"
    exit 1
  }
  set limit $::env(SLVT_LIMIT_PCT)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# COUNTS OF EVERY LEVEL
set levels {}
foreach path $::env(SLVT_COUNTS) {
  if {![file exists $path]} {
    fail "[file rootname [file tail $path]]: no cell count in $path (its database was not read)"
    continue
  }
  set handle [open $path]
  set figures [dict create copies {}]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "copies"} {
      dict lappend figures copies [lindex $line 1] [lindex $line 2]
    } elseif {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  set complete 1
  foreach key {level database routed cells slvt lvt rvt unknown} {
    if {![dict exists $figures $key] || ($key ni {level database} && ![string is integer -strict [dict get $figures $key]])} {
      fail "$path has no figure $key"
      set complete 0
    }
  }
  if {$complete} {
    dict set levels [dict get $figures level] $figures
  }
}

# SHARE OF EACH LEVEL
proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

dict for {level figures} $levels {
  set cells [dict get $figures cells]
  set slvt [dict get $figures slvt]
  set state [expr {[dict get $figures routed] ? "routed" : "unrouted"}]
  set pct [share $slvt $cells]
  set line [format "%s: SLVT %d of %d cells, %.1f%% (limit %.1f%%), LVT %d, RVT %d, in the %s database %s" \
    $level $slvt $cells $pct $limit [dict get $figures lvt] [dict get $figures rvt] $state [dict get $figures database]]
  if {$cells == 0} {
    fail "$level: no cells counted in [dict get $figures database]"
  } elseif {[dict get $figures unknown] > 0} {
    fail "$level: [dict get $figures unknown] cells of no known flavour"
  } elseif {$pct > $limit} {
    fail $line
  } else {
    puts "ok   $line"
  }
}

# WHOLE CHIP
# The top counts its own cells and holds each partition as a block, so the chip adds every copy of
# a partition at that partition's own count.
set top $::env(SLVT_TOP)
if {![dict exists $levels $top]} {
  fail "chip: the top's count is missing, so the chip is not counted"
} else {
  set cells [dict get $levels $top cells]
  set slvt [dict get $levels $top slvt]
  set parts {}
  foreach {master count} [dict get $levels $top copies] {
    if {![dict exists $levels $master]} {
      fail "chip: $top holds $count of $master, which has no count"
      continue
    }
    incr cells [expr {$count * [dict get $levels $master cells]}]
    incr slvt [expr {$count * [dict get $levels $master slvt]}]
    lappend parts "$count x $master"
  }
  set pct [share $slvt $cells]
  set line [format "chip (%s with %s): SLVT %d of %d cells, %.1f%% (limit %.1f%%)" \
    $top [join $parts ", "] $slvt $cells $pct $limit]
  if {[llength $parts] == 0} {
    fail "chip: $top holds no partition"
  } elseif {$pct > $limit} {
    fail $line
  } else {
    puts "ok   $line"
  }
}

# VERDICT
if {$failures > 0} {
  puts "SLVT CHECK FAIL: $failures items"
  exit 1
}
puts "SLVT CHECK PASS"
