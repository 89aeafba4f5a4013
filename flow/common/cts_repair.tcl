# MACRO CLOCK PINS ON THE REGISTER TREE
# Each memory clock pin joins the leaf net of its own clock's tree on which it arrives nearest the
# registers' mean arrival at the slow corner. Leaves are found from the clock net through buffers and
# pairs of inverters only, so a leaf behind a clock gate or of the opposite phase is never taken. The
# memories' clock pins lie along the north edge among gated registers, where the nearest ungated leaf
# can be 100 um away. Nets above the leaves are not taken: the wire to a memory on a trunk net moved a
# whole branch and broke hold on thousands of shift paths.
proc clock_tree_nets {root} {
  set nets {}
  set visited [dict create [$root getName] 1]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set locations {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend locations [$inst getLocation]
      if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master]} {
        set flip [expr {[string match {*INV*} $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $visited [$next getName]]} {
            dict set visited [$next getName] 1
            lappend queue [list $next [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[string match {SDF*} $master] || [string match {DFF*} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend nets [list $net $locations]
    }
  }
  return $nets
}

proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text all early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set slow_corner [lindex $::env(CORNERS) 0]
estimate_parasitics -placement
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name clock
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![info exists tree_nets($net_name)]} {
    set tree_nets($net_name) [clock_tree_nets [$block findNet $net_name]]
    # mean_clock_arrival comes from the sign-off procedures that the constraints source.
    set target($clock) [mean_clock_arrival $clock $slow_corner]
  }

  # The ten leaves that come nearest the pin are tried.
  set ranked {}
  foreach candidate $tree_nets($net_name) {
    lassign $candidate net locations
    set nearest ""
    foreach location $locations {
      lassign $location x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      lappend ranked [list $net $nearest]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 1 $ranked] 0 9] {
    lassign $candidate net distance
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [clock_pin_arrival $inst_name/$pin_name $clock $slow_corner]
    $iterm disconnect
    if {$arrival ne "" && ($best eq "" || abs($arrival - $target($clock)) < abs($best_arrival - $target($clock)))} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $net_name]
    set best_arrival 0.0
    set best_distance 0
  }
  $iterm connect $best
  puts [format "cts_repair: %s/%s on %s, %.1f um from it, arrives at %.1f ps against a mean of %.1f ps" \
    $inst_name $pin_name [$best getName] [expr {double($best_distance) / $dbu}] $best_arrival $target($clock)]
}

# CONSTRAINTS WITH THE BUILT TREE
# Port delays now count from the registers' mean clock arrival, which the SDC finds once the tree is
# marked as built.
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# CLOCKS DELAYED ON PURPOSE
# The tree builder sees the port budgets only as the ideal clock gives them, so registers that capture
# late inputs get their extra clock delay here, leaf net by leaf net.
estimate_parasitics -placement
if {[info exists ::env(CTS_LATE_REGISTERS)] && $::env(CTS_LATE_REGISTERS) ne ""} {
  set late_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells $::env(CTS_LATE_REGISTERS) -filter "is_sequential == true"] \
                 -filter "is_clock == true"] {
    dict lappend late_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $late_pins {
    for {set stage 0} {$stage < $::env(CTS_LATE_BUFFERS)} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name late_clock -net_name late_clock
    }
  }
  puts "cts_repair: [llength [dict keys $late_pins]] leaf nets of $::env(CTS_LATE_REGISTERS) delayed by $::env(CTS_LATE_BUFFERS) buffers"
  estimate_parasitics -placement
}

# SETUP AND HOLD REPAIR AT BOTH CORNERS
# Hold repair may add buffers up to HOLD_BUFFER_PERCENT of the cells. Most shift paths need one, because
# the chains pass from branch to branch of the tree, and the stock limit of 20% stops short of that.
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_dir $::env(STAGE_REPORT_DIR)
source $::env(FLOW_DIR)/common/report_corners.tcl
