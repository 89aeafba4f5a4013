Floorplan and scan check on a bad input
=======================================

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds each placed level to its floorplan
and scan targets. To see it fail, a copy of the bank's placed database (r12) was spoiled in three
ways: payload macro 1 turned to MY, the pin ``lk_valid`` moved to the west edge, and the scan input
of one flop disconnected. The check then reported::

   FAIL macro g_payload\[1\].u_ram.u_ram stands MY, not R0
   FAIL 3698 cells in all lie within macro halos
   FAIL pin lk_valid is on the west edge, expected east
   FAIL chain from scan_in[2] ends at no scan output
   FAIL clk_core chains are not balanced (763 to 2300 flops)
   FAIL 21458 of 22994 scan flops are on a chain
   tmb_bank: 11 floorplan or scan targets missed

and exited 1. On the unspoiled database every line passes and it exits 0. The spoiled copy was made
on the SLOTS 64 placement (22,994 scan flops); the check is the same.

It also failed on a real miss: the top's ten ``clk_core`` chains of 2,664 flops each (r17), and the
translation partition's ``clk_pcie`` chain of 2,522 (r18). With the package's new chain counts all
three levels pass (r15, r22, r23).
