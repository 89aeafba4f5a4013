Top on the mended translation partition (r113)
==============================================

r113 builds the top with r111's flow unchanged on the rebuilt r107 bank and r112's translation
partition (tag timers record). Its layout closed further than r111's at every stage, with the
partitions' new views as the only change of input.

=========================== ================== ==================
Stage (SS unless named)     r111               r113
=========================== ================== ==================
placement                   +19.1 ps           +67.0 ps
tree stage                  -87.2 ps           +31.1 ps
hold buffers at the tree    7,804              5,746
global route, unrepaired    -994.5 ps          -263.4 ps
detailed route              -146.5 ps, 16 min  -103.7 ps, 14 min
routed ECO                  -6.1 ps, 51 rounds +10.8 ps, 43 rounds
hold after the ECO, SS / FF +4.3 / +6.1 ps     +6.5 / +6.1 ps
cells after the ECO         82,354             81,088
=========================== ================== ==================

What the routed ECO left
------------------------

The sign-off command's slack, electrical and ir checks on r113 (a partial run) passed every setup
item and read three misses:

.. code-block:: text

   fail hold/shift/FF: -0.003477 ns (at least 0), rst_pcie_n to u_pcie_reset_sync.stage1$_DFF_P_/D
   fail slew/func/SS: 3 pins over; worst u_buffer2.g_entry[0].stored[419]$_DFF_P_/SI 0.4501 ns
        (at most 0.32), rebuffer19662/A 0.3347 ns (at most 0.32)
   fail drop/VDD: 3.1329 % (at most 2), 21.9 mV at u_bank1 (322.92, 128.52)
   fail drop/VSS: 3.402 % (at most 2), 23.8 mV at u_bank0 (106.912, 126.36)

- The reset pin's path in shift mode is timed as the tester drives it, and no step of the flow
  reads shift mode. Placement gives each reset pin two buffers, which left 3.5 ps short at FF.
- The routed ECO repairs limits only where timing leads it and repairs the scan enable tree alone
  for slew. Long wires into scan inputs and two repair buffers stayed over the limit.
- The drop is the grid's (below).

Last fixes
----------

The top's ECO stage now ends with ``flow/tmb_top/last_fixes.tcl``. One session lists the nets with a
pin over 290 ps on the extracted routed database at SS (25 nets on r113). A second session reads the
database again, puts one more buffer before the reset synchronizer's first stage, repairs the listed
nets for slew with a margin of 20% and every other net held (36 buffers in 34 nets, 14 cells
resized), legalizes the new cells to the nearest free sites and routes the changed nets. The routing
faults are counted again.

================================== ==================== ====================
r113                               routed ECO           last fixes
================================== ==================== ====================
flow setup / hold SS / hold FF     +10.8 / +6.5 / +6.1  +9.7 / +6.0 / +5.8 ps
flow report, pins over 320 ps      9                    0
router opens / violations          0 / 0                0 / 0
sign-off setup / hold              +6.5 / -3.5 ps       +6.1 / +4.9 ps
sign-off slew, pins over at SS     3                    0
================================== ==================== ====================

After the fixes the sign-off command's slack check passes all 36 items and its electrical check all
13 (a partial run of both, whose only failures were the pending rows for them, now removed).

Static drop with the partitions' power
--------------------------------------

The top's configuration now states each partition's power in its power table, from its own sign-off
run on the workload: 55.3 mW a bank (S10, again in S15) and 15.1 mW for the translation partition
(S14). r111's figure of 1.05% came from a configuration that stated no partition power, and its run
record does not say what power the check took for them; the figures of the top's static drop record
(2.36% and 2.57% at 41.65 mW a bank) show what the banks' current does to this grid. On r113 the drop
is 3.13% on VDD at bank1 and 3.40% on VSS at bank0, against the top's 2.0%, so a bank's cells see
about 3.6% and 3.8% in all against the chip's 2.5%. The paired M8/M9 mesh carries the banks' current
from the bumps with too little metal over them. A denser or wider mesh over the banks is a new
floorplan of the top, not tried in this run, and the item stays open (``tmb_top:ir``).

Flat timing
-----------

Flat timing across the levels on r113 after its last fixes passes in both modes at both corners (F6:
+9.2 ps setup and +4.3 ps hold at the slow corner, +4.9 ps hold at the fast one; flat timing record).

Clock levels
------------

The clock level check on r113 reads 64.4 ps at the slow corner and 45.7 ps at the fast one (limit
25 ps; r111 66.5 and 47.4 ps). Bank1's clock pin still sees the clock first and bank2's last, 45.6 ps
apart at the fast corner, as on r111.

Rebuilding the top
------------------

The top placed again in its used build folder, with r112's partition rebuilt, came out as r115
(+87.6 ps at placement, and about 10,700 router violations in the first detailed-routing pass of
r115 and r117), not as r113 (+67.0 ps). From an emptied folder the same files gave r113's figures
again (r118). The file that made the difference was not traced; the floorplan stage now empties the
stock flow's folder before it starts. r118 ran on from the emptied folder through the routed ECO and
the last fixes with the committed files and matched r113 at every stage: +31.1 ps at the tree stage,
-263.4 ps at global route, the routed ECO's rounds one for one, the same list of 25 nets over the slew
target, and +9.7 ps of setup, +6.0 / +5.8 ps of hold, 81,125 cells and 0 router violations after the
last fixes.
