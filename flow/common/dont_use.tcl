# CELLS KEPT OUT
# Steps that the stock flow runs without its dont-use list (floorplan repair, our own repair) get it here.
set_dont_use $::env(DONT_USE_CELLS)
