Whole sign-off runs
===================

Each level is judged whole by the sign-off command (``signoff run signoff/LEVEL.toml``), in both
modes (``func``, ``shift``) at the slow, typical and fast corners. The command's report stays under
``build/signoff/LEVEL/``; this record keeps the verdicts and a few lines of each run, and
``runs/signoff.csv`` the figures that the command records.

S1: tmb_bank
------------

Run on the bank of r75 (placement, tree, routing and ECO of commit 29a0fb9), with the pending list
as it stood before the run; it took 70 minutes beside other runs. Its verdict is SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL tmb_bank (not signed off): 5 passed; failed: mutants, gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack,
   electrical, record; open: ir, clocks, sdc, constrained, exceptions

Every check but the timing audit ran to its end. Most failures are rows of the pending list that the
run found passing (``nothing fails under the pending row ...: remove the row``), which were then
removed. The timing audit behind clocks, sdc, constrained and exceptions had not finished after 60
minutes (patience 3; it had passed 208 of 1,464 ports in its second pass), so those four stay open;
the early run judges sdc, constrained and exceptions on the same constraints and passes, and the
configurations now give patience 6. Two checks fail on their own:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1265 s
           fail drop/VSS: 0.63943 % (at most 0.5), 4.48 mV at clkbuf_2_3__f__12978_ (154.008, 49.14)
   FAIL  mutants      1 of 2 items passed, 1263 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage
     - pass
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass
   * - equiv, rtl, structure, crossings, gatesim
     - pass
   * - clocks, sdc, constrained, exceptions
     - not finished: the timing audit timed out after 60 minutes
   * - corners, parasitics, slack, electrical
     - pass, after the ECO's repair of the scan enable tree (an earlier run of the same layout
       without it read 344 ps of slew against 320 on eight scan enable pins)
   * - power
     - pass
   * - ir
     - VDD within 0.5%; VSS 0.64% at a clock buffer of the ingress input gate's branch
   * - mutants (the bank's own draw)
     - 23 of 30 over all modules, 17 of 20 in control logic

Earlier runs of this session on earlier layouts of the bank found, and the flow now mends: the
register file's drop of 0.98% (memory straps of their own), ten scan inputs with no buffer and their
hold in shift of -55 ps (buffered scan inputs, timed in the functional constraints), and a 13th
bench run (the bench allows 12).

Open
----

- The bank's static drop on VSS: the core's M5 straps at a 4.32 um pitch are the next change.
- The bank's own mutant draw: each survivor sits in one slot's copy of a term that the top's bench
  reaches only in some slots, and needs a directed case.
- The whole runs of the translation partition and the top, and flat timing across the levels, are
  not recorded yet.
