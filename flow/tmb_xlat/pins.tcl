source $::env(FLOW_DIR)/common/pins.tcl

set width $::env(XLAT_WIDTH)
set height $::env(XLAT_HEIGHT)
set pitch $::env(PIN_PITCH)
set bank_row [expr {$::env(BANK_HEIGHT) + $::env(TOP_CHANNEL)}]

# Lookup pins of one bank, with its bit of xm_valid, in the order of the bank's own east edge.
proc bank_group {bank} {
  return [concat \
    [slice_bits lk_access 3 $bank] [slice_bits lk_page 52 $bank] [slice_bits lk_pasid 20 $bank] \
    [slice_bits lk_ready 1 $bank] [slice_bits lk_slot 6 $bank] [slice_bits lk_valid 1 $bank] \
    [slice_bits xm_valid 1 $bank]]
}

# WEST: LOOKUPS FACING THE BANKS
# The east bank of each row (bank1, bank3) faces this edge across the channel, at the height of its own
# lk_ pins; the west bank of the row follows above it.
set lower [place_edge_row [bank_group 1] west M4 $::env(BANK_EAST_PIN_START) $pitch]
place_edge_row [bank_group 0] west M4 $lower $pitch
set upper [place_edge_row [bank_group 3] west M4 [expr {$bank_row + $::env(BANK_EAST_PIN_START)}] $pitch]
place_edge_row [bank_group 2] west M4 $upper $pitch

# WEST: TRANSLATION MESSAGES
# One bus serves all four banks; it leaves at the middle channel, between the two rows.
set messages {}
foreach name [pin_bits xm_*] {
  if {![string match xm_valid* $name]} {
    lappend messages $name
  }
}
set middle [expr {$::env(BANK_HEIGHT) + $::env(TOP_CHANNEL) / 2}]
place_edge_row $messages west M4 [expr {$middle - [llength $messages] * $pitch / 2}] $pitch

# SOUTH: SCAN, ATS PORTS AND THEIR CLOCK, CLOCK, RESETS AND CONTROLS FROM THE STRIP
# The ATS ports face the strip, where the top's port buffers stand, since no cell of the top stands
# beside the partition; on the east edge their wires ran twice along the die's 4 um east margin.
set scan [concat [pin_bits scan_en] [pin_bits scan_mode] [pin_bits scan_in*] [pin_bits scan_out*]]
set after_scan [place_edge_row $scan south M5 1.5 $pitch]
set ats [concat [pin_bits ats_rx_*] [pin_bits ats_tx_*] [pin_bits clk_pcie]]
set after_ats [place_edge_row $ats south M5 [expr {$after_scan + $pitch}] $pitch]
place_edge_pin clk_core south M5 [expr {$after_ats + $pitch}]
set controls [concat [pin_bits rst_*] [pin_bits inv_clear] [pin_bits cfg_*]]
place_edge_row $controls south M5 [expr {$after_ats + 3 * $pitch}] $pitch
