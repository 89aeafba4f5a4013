# SCAN FLOP SWAP
# Every flop becomes its scan twin of the same drive and threshold (DFFHQNx2 to SDFHx2, DFFLQN to SDFL).
# The twins differ in their pin count, so each flop is rebuilt under its own name rather than swapped.
# Both store and drive the same polarity at QN; the enable joins scan_en now and the chains are stitched
# after global placement.

proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> tail]} {
    return SDFH$tail
  }
  if {[regexp {^DFFLQN(x\d+_ASAP7_75t_\w+)$} $master_name -> tail]} {
    return SDFL$tail
  }
  return ""
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
      continue
    }
    set twin_name [scan_twin_name $master_name]
    if {$twin_name eq ""} {
      utl::error FLW 901 "Register [$inst getName] is a $master_name, which has no scan twin."
    }
    set twin [$db findMaster $twin_name]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 902 "Swapped $swapped flops for scan flops."
}

swap_scan_flops
