# BANK MASTER HEADROOM
# Every cell of the scheduler (tmb_bank_master, u_master) keeps one free site on its right through
# detailed placement, so the functional ECO of the eligibility term finds room beside the gates it
# changes. A fence was tried and cost the scheduler loop about 100 ps (runs/tmb_bank_place.rst).
set master_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_master.* [$inst getName]]} {
    lappend master_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $master_cells] -right $::env(MASTER_PAD_SITES)
