Bank placement
==============

The bank was floorplanned, scan-swapped, placed, stitched and repaired for setup at the slow corner
with its functional constraints (5% derates, 10% on the macros, 25 ps setup uncertainty, ideal clocks).
The figures below come from ``flow/common/report_place.tcl`` on ``build/tmb_bank/place.odb``; the
target for placed WNS is -43 ps on ``clk_core``.

Result at SLOTS 48 (r15)
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 205.2 x 123.12 um, starting utilization 62.2%
   * - placed cells / scan flops
     - 52,436 / 17,156, LVT only
   * - WNS / TNS
     - +18.5 ps / 0
   * - register to register
     - +41.8 ps
   * - scheduler loop (bank master to bank master)
     - +53.8 ps
   * - inputs to registers
     - +18.5 ps (``out_credit``)
   * - registers to outputs
     - +28.0 ps (``lk_page``)
   * - hold, ideal clocks
     - +10.8 ps
   * - chains
     - ten of 1,715 or 1,716 flops

The scheduler loop's worst path now runs from the age matrix (``u_master.older``) through the
eligibility and pick terms to the credit counter::

   u_master.older[338]/QN   78.1
   ... OA332, OA331, AND5, buffered pick fan-out to 19 loads ...   320.4
   ... 16 levels of repaired logic ...   748.7
   u_master.credit[7]/D     required 802.4, slack +53.8

Earlier runs at SLOTS 64 missed by far
--------------------------------------

At SLOTS 64 the first placement (r05) missed by 325 ps. The worst paths were the loop itself:
``u_master.same_queue`` to ``u_master.same_queue`` and to ``u_slots.g_slot[*].state``, through a
five-level AND tree of the eligibility term, a pick that fans out to about 100 loads and the column
clear, 1,123 ps against 797. Setup repair after placement brought the register paths to -191 ps
(r06). The other misses were the reset input, which fanned out to every register within its quarter
period (fixed in the RTL by a reset input register), and the scan outputs, whose last flops lay
anywhere in the bank (fixed by chains that start and end at the west edge, r07: -113 to -11 ps).
Going to SLOTS 48 shortened the loop's trees by one level and closed the bank (r14, r15).

Headroom for the bank master
----------------------------

The ECO of the eligibility term needs room beside the bank master's gates. Four ways were tried on the
same netlist (SLOTS 64, r08 to r12):

.. list-table::
   :header-rows: 1

   * - run
     - method
     - register WNS (ps)
     - TNS (ns)
   * - r09
     - none
     - -103.6
     - -526
   * - r08
     - master fenced to the west, 60% dense
     - -271.4
     -
   * - r10
     - master fenced where it settles, 60% dense
     - -219.7
     - -804
   * - r11
     - 60% density limit where it settles, no fence
     - -184.7
     - -821
   * - r12
     - one free site right of every master cell
     - -116.6
     - -535

A fence costs about 100 ps because the master is a third of the bank and its loop reaches into the
slot table. Without a fence, a density limit only pushes the master out of the box. The padding
costs about 10 ps and keeps a free site beside each of the master's gates, so it was kept. After
placement the box of the middle 80% of the master's cells is recorded as the region ``bank_master``;
at r15 it is 68% dense with 1,350 um2 free, against about 30 um2 that the ECO needs.

Open
----

- Cells that setup repair rebuilds inside the master are named ``remap*`` and lose the padding and
  the ``u_master`` prefix. The ECO must find its gates by the registers it changes.
- Hold is judged with ideal clocks only; hold repair waits for the clock tree.
- A run with SLVT (r13, SLOTS 48, 11.8% SLVT) was no better than LVT alone (r14) on a netlist that
  differed by the reset register, so the bank stays LVT.
