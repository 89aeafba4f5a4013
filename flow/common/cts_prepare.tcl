# CLOCK WIRES
# Clock nets are estimated on M5, whose resistance is far below the platform's clock wire value.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked apart from the registers.
# Their clock pins are taken off the clock nets here and joined to the register tree after it is built
# (common/cts_repair.tcl). Hardened partitions named in CTS_TREE_BLOCKS stay on the tree; those named in
# CTS_EARLY_BLOCKS get a trunk of their own after it.
set block [ord::get_db_block]
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_nets [[$bterm getNet] getName] [get_name $clock]
    }
  }
}

set ::macro_clock_pins {}
set ::block_clock_pins {}
set tree_blocks {}
if {[info exists ::env(CTS_TREE_BLOCKS)]} {
  set tree_blocks $::env(CTS_TREE_BLOCKS)
}
set early_blocks {}
if {[info exists ::env(CTS_EARLY_BLOCKS)]} {
  set early_blocks $::env(CTS_EARLY_BLOCKS)
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master in $tree_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      continue
    }
    set entry [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
      [dict get $clock_nets [$net getName]] $master]
    if {$master in $early_blocks} {
      lappend ::block_clock_pins $entry
    } else {
      lappend ::macro_clock_pins $entry
    }
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins and [llength $::block_clock_pins]\
  partition clock pins taken off the clock nets"
