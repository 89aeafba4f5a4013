# PORT BUDGETS FROM THE TREE
# The stage reads its constraints before any wire is estimated, which would pick the register that port
# delays count from on bare clock nets. They are read again on placement estimates.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
