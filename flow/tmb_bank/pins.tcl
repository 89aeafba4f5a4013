source $::env(FLOW_DIR)/common/pins.tcl

set width $::env(BANK_WIDTH)
set height $::env(BANK_HEIGHT)

# SOUTH: STREAM, HEADERS AND CONTROLS
# Each pin stands at the x of its top pin, relative to the bank, so bank0 and bank2 connect straight up.
foreach row [read_pin_table $::env(PIN_TABLE)] {
  lassign $row slot x top bank
  if {$bank ne "-"} {
    place_edge_pin $bank south M5 $x
  }
}

# SOUTH-EAST CORNER: CLOCK AND RESET
place_edge_pin clk_core south M5 [expr {$width - 2.0}]
place_edge_pin rst_core_n south M5 [expr {$width - 4.0}]

# EAST: LOOKUPS AND TRANSLATION MESSAGES
# They sit low on the edge, so the lower row faces the strip and the upper row the middle channel.
set east [concat [pin_bits lk_*] [pin_bits xm_*]]
place_edge_row $east east M4 $::env(BANK_EAST_PIN_START) $::env(PIN_PITCH)

# WEST: SCAN
set scan [concat [pin_bits scan_en] [pin_bits scan_mode] [pin_bits scan_in*] [pin_bits scan_out*]]
place_edge_row $scan west M4 [expr {$height / 2 - 2.0}] $::env(PIN_PITCH)
