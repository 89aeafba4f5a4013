read_db $::env(SPOIL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(SPOIL_MODE) {
  move {
    # MOVE ONE PARTITION
    # The second partition of the lower row (by x) goes east, which widens the channel on its west.
    set lower ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend lower [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
      }
    }
    set inst [lindex [lsort -integer -index 0 [lsort -integer -index 1 $lower]] 1 2]
    set step [expr {round($::env(SPOIL_MOVE_UM) * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] + $step}] [[$inst getBBox] yMin]
    puts "moved [$inst getName] east by $::env(SPOIL_MOVE_UM) um"
  }
  slvt {
    # SWAP A SHARE OF THE CELLS TO SLVT
    # Every third logic cell takes the SLVT master of the same name.
    read_lef $::env(SPOIL_SLVT_LEF)
    set db [ord::get_db]
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {^(.*)_L$} [$master getName] -> stem]} {
        continue
      }
      if {[incr index] % 3 != 0} {
        continue
      }
      set twin [$db findMaster ${stem}_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
}

write_db $::env(SPOIL_OUT)
