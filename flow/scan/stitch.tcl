# SCAN CHAIN STITCHING
# Chains hold the scan flops of one clock domain, at most SCAN_MAX_FLOPS each, balanced within the
# domain. SCAN_CHAINS names each domain's chains by the bits of scan_in and scan_out they use, as in
# "clk_core:0-9 clk_pcie:10". A domain's flops are cut into two bands for each chain, of equal counts;
# a chain runs out along one band and back along the next, so it starts and ends near the scan pins.
# With the pins on the west edge (SCAN_PIN_EDGE west) the bands are cut by height and run east and
# back; with the pins on the south edge they are cut by width and run north and back. Within a band the
# flops of one clock net follow each other. The first stage of a synchronizer is always followed by
# its second stage, so no chain ends on it and its output reaches no other flop. SDFH has only QN, so
# every stage of a chain inverts.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock port that drives a net, through clock gates, buffers and inverters.
proc clock_root {net} {
  global scan_clock_roots
  set start $net
  set visited {}
  while {1} {
    set key [$net getName]
    if {[info exists scan_clock_roots($key)]} {
      set root $scan_clock_roots($key)
      break
    }
    if {[lsearch -exact $visited $key] >= 0} {
      utl::error FLW 911 "Clock loop at net $key."
    }
    lappend visited $key
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 912 "Clock net $key has no driver."
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      utl::error FLW 913 "Clock net $key is driven by [$inst getName], which is no gate, buffer or inverter."
    }
  }
  foreach key $visited {
    set scan_clock_roots($key) $root
  }
  return $root
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Chain bits "0-9" or "10" as a list of indices.
proc chain_bits {range} {
  if {[regexp {^(\d+)-(\d+)$} $range -> first last]} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend bits $bit
    }
    return $bits
  }
  return [list $range]
}

# A band runs along x one clock net at a time, each net's flops in order of x and the nets in order
# of their mean x. Shift paths then stay within a clock gate's branch wherever they can, since each
# step from one branch to another needs hold buffers for the skew and the derates on both branches.
proc order_by_leaf {band} {
  set groups {}
  foreach entry $band {
    dict lappend groups [lindex $entry 3] $entry
  }
  set keyed {}
  dict for {leaf entries} $groups {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend keyed [list [expr {$sum / [llength $entries]}] [lsort -integer -index 0 $entries]]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lindex $group 1]
  }
  return $ordered
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  # FLOPS BY DOMAIN
  # A unit is one flop, or a synchronizer's first stage with its second stage behind it.
  # Register names carry the cell kind after a dollar sign (stage1[0]$_SDFF_PP0_); pairs match without it.
  # The database keeps a bus bit's brackets escaped (stage1\[0\]).
  set by_name {}
  foreach inst [scan_flops] {
    dict set by_name [regsub {\$.*$} [$inst getName] ""] $inst
  }
  set domains {}
  dict for {name inst} $by_name {
    if {[regexp {(.*)stage2((?:\\?\[\d+\\?\])?)$} $name -> prefix bit]} {
      if {[dict exists $by_name ${prefix}stage1$bit]} {
        continue
      }
    }
    set unit [list $inst]
    if {[regexp {(.*)stage1((?:\\?\[\d+\\?\])?)$} $name -> prefix bit]} {
      if {![dict exists $by_name ${prefix}stage2$bit]} {
        utl::error FLW 914 "Synchronizer stage $name has no second stage."
      }
      lappend unit [dict get $by_name ${prefix}stage2$bit]
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    if {$::env(SCAN_PIN_EDGE) eq "south"} {
      lassign [list $y $x] x y
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend domains $domain [list $x $y $unit $leaf]
  }

  # CHAINS
  set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $record "chain\tdomain\tposition\tflop"
  set spec_domains {}
  foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] domain range
    lappend spec_domains $domain
    if {![dict exists $domains $domain]} {
      utl::error FLW 915 "No scan flops are clocked by $domain."
    }
    set units [lsort -integer -index 1 [dict get $domains $domain]]
    set bits [chain_bits $range]
    set total 0
    foreach entry $units {
      incr total [llength [lindex $entry 2]]
    }
    set chains [llength $bits]
    # Chains over the limit are still stitched, so the layout goes on; the floorplan check fails them.
    if {$total > $chains * $::env(SCAN_MAX_FLOPS)} {
      utl::warn FLW 916 "$total $domain flops do not fit $chains chains of $::env(SCAN_MAX_FLOPS)."
    }

    set bands [expr {2 * $chains}]
    set index 0
    set placed 0
    foreach bit $bits {
      set chain {}
      foreach direction {out back} {
        set target [expr {round(double($total) * ($index + 1) / $bands)}]
        set band {}
        while {$placed < $target && [llength $units] > 0} {
          set units [lassign $units entry]
          lappend band $entry
          incr placed [llength [lindex $entry 2]]
        }
        set band [order_by_leaf $band]
        if {$direction eq "back"} {
          set band [lreverse $band]
        }
        foreach entry $band {
          lappend chain {*}[lindex $entry 2]
        }
        incr index
      }

      # Scan input to the first flop, then each flop's output to the next one's scan input
      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$bit"]
        $scan_in connect $net
      }
      set position 0
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $record "$bit\t$domain\t$position\t[$inst getName]"
        incr position
      }

      # The scan output takes a buffer of its own in place of the constant that the RTL gives it.
      set scan_out [$block findBTerm "scan_out\[$bit\]"]
      set old_net [$scan_out getNet]
      $scan_out disconnect
      set out_net [odb::dbNet_create $block "scan_out_$bit"]
      $scan_out connect $out_net
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      lassign [[lindex $chain end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      remove_constant_driver $old_net
      utl::info FLW 917 "Chain $bit ($domain): [llength $chain] flops."
    }
  }
  close $record

  dict for {domain units} $domains {
    if {[lsearch -exact $spec_domains $domain] < 0} {
      utl::error FLW 918 "Scan flops clocked by $domain have no chain."
    }
  }
}

# Every scan input, of the level's own chains and of the partitions' at the top, drives its loads
# through a buffer of its own. Port buffering skips the scan inputs, which the functional constraints
# hold by case analysis, and repair would take out a buffer that it may touch.
proc buffer_scan_inputs {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    # Bus brackets stay out of the new name, so that the netlist needs no escaped identifier.
    set net [odb::dbNet_create $block "[regsub -all {[][]} [$port_net getName] _]buffered"]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $buffer_master "[regsub -all {[][]} [$bterm getName] _]buffer"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
}

# The tie cell and port buffer that drove an unstitched scan output go once nothing reads them.
proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inputs [signal_inputs $driver]
    set next "NULL"
    if {[llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

stitch_scan_chains
buffer_scan_inputs
