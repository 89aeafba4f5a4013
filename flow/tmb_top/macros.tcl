source $::env(FLOW_DIR)/common/macros.tcl

set edge $::env(TOP_EDGE)
set channel $::env(TOP_CHANNEL)
set bank_width $::env(BANK_WIDTH)
set bank_height $::env(BANK_HEIGHT)
set strip $::env(STRIP_HEIGHT)

# BANKS
# bank0 and bank1 form the lower row above the stream strip, bank2 and bank3 the upper row; bank b
# stands in column b mod 2. All stand R0, so every bank has its stream pins on its south edge and its
# lookup pins on its east edge.
set index 0
foreach inst [macros_of_master tmb_bank] {
  set x [expr {$edge + ($index % 2) * ($bank_width + $channel)}]
  set y [expr {$strip + ($index / 2) * ($bank_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  incr index
}

# TRANSLATION PARTITION
# The east column, beside both rows, with its ATS pins on the die's east edge.
foreach inst [macros_of_master tmb_xlat] {
  set x [expr {$edge + 2 * ($bank_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0 -exact
}

fix_macros
