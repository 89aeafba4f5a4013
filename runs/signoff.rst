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

S3 and S4: tmb_xlat
-------------------

S3 ran on the translation partition of r82 (commit aa4461d) and ended SIGNOFF FAIL, with mutants,
structure, crossings, electrical and record failing. Two of those were in the configuration:

- structure: bits 102 to 127 of ``ats_rx_data`` are unread. No received message has a field there
  (Interface, Messages on ats_rx_data), and they are now listed as allowed.
- crossings: the two reset entries from ``rst_core_n`` and ``rst_pcie_n`` into the handshake
  synchronizers matched nothing. They were written for a reset bypass that synthesis built as a
  glitch-free mux, whose consensus term joined the pins to those flops. The bypass is now built
  of kit cells and that path is gone, so the entries were removed. A run of structure and
  crossings alone passed both.

S4 ran on the same layout with ``--record`` and took 79 minutes with four cores, beside routing of
the top. Its verdict is SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN tmb_xlat (not signed off): 24 passed; open: mutants, electrical; not applicable:
   frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  electrical   12 of 13 items passed, 1611 s
           fail port_buffers: 31 ports meet logic with no buffer or pad between: lk_page[101], ...
   OPEN  mutants      1 of 2 items passed, 4228 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
   PASS  slack        30 of 30 items passed, 1615 s
   PASS  ir           2 of 2 items passed, 3382 s
   PASS  drc          3 of 3 items passed, 3387 s
   PASS  lvs          7 of 7 items passed, 268 s

Figures (``runs/signoff.csv``): setup +32.0 ps, hold +6.3 ps, power 15.0 mW on the workload,
45,256 synthesized cells, die 12,770 um2. LVS on ASAP7 traces the GDS's metal and vias to the cells'
pins and extracts no device. The DRC deck ran on 36 of the die's 130 windows.

While S4 ran, the flow rebuilt the partition in place because a script of the clock-tree stage
changed. The rebuild wrote the same DEF, netlist, LEF and timing views byte for byte, and a GDS
that strmcmp reads as equal, so the run judged one layout throughout.

The 31 ``lk_page`` inputs that reach logic with no buffer are open (``tmb_xlat:electrical``), and so
is the partition's own mutant draw (``tmb_xlat:mutants``). The survivors are in the tag ages and
states, the reset handshake's history and port hold, two key bits and the pasid compare of an
invalidation.

S5: tmb_top
-----------

S5 ran on the top of r84 (commit c0488a4) with the partitions of r81 and r82 as views, with
``--record`` and four cores. It was stopped after 3 hours 56 minutes, so that the session's work
could land, with the DRC deck on the 139th of its windows and the mutant check still running. It
therefore has no verdict, and wrote no figures to ``runs/signoff.csv``; drc, mutants and levels
were not judged. Every other check had ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2159 s
   PASS  clocks       16 of 16 items passed, 5104 s
   PASS  lvs          7 of 7 items passed, 3884 s
   PASS  equiv        6 of 6 items passed, 3936 s
   PASS  gatesim      24 of 24 items passed, 8271 s
   OPEN  electrical   5 of 13 items passed, 2145 s
           fail slew/func/SS: 34 pins over; worst scan_out_buffer_60/Y 0.5162 ns (at most 0.32),
           max_length43405/A 0.3255 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst scan_out_buffer_60/Y 126.4 fF (at most 92.16)
   FAIL  ir           1 of 2 items passed, 4577 s
           fail drop/VDD: 3.7153 % (at most 2), 26 mV at clkbuf_2_0__f__029519_ (67.446, 3.51)
   FAIL  sdc          20 of 21 items passed, 5107 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 58 more: [0, 0] ns
           against the mean clock arrival at SS (max above 0)

The worst slacks in its timing reports, with the partitions as views, are +10.0 ps setup (func, SS)
and +6.2 ps hold (shift, FF). Every other check that finished passes: lock, size, structure, design,
placement, grid, crossings, rtl, bench, parasitics, corners, macros, coverage, power, exceptions,
constrained and routing.

- ir: the drop on VDD peaks at the strip's south edge, 3.5 um from the die's edge. VDD is fed at
  162 source points and VSS at 210, and VSS passes. The cause is not yet traced.
- sdc: the functional constraints give the chain inputs no input delay, so that setup on them
  counts only in shift. The command wants a positive maximum in every mode. A small functional
  budget, now that each chain input is buffered at its pin, is the next change.
- electrical: besides the clk_pcie chain's scan output wire, 33 pins stand up to 5.5 ps over the
  320 ps slew limit at the slow corner. The ECO's rounds ended with 69 pins at or over its own,
  tighter target.

S6: tmb_bank (stopped)
----------------------

S6 started on the bank of r81 (tree of commit 40b16e2) with ``--record`` and eight cores, and was
stopped after 46 minutes so that the top's run could have the machine; it has no verdict and
recorded nothing. Every check that had ended passed: lock, placement, size, structure, grid,
design, crossings, lvs, equiv, bench, rtl, routing, macros, coverage, electrical, parasitics,
corners and slack. The timing audit, gatesim, power, drc and mutants were still running.

The bank's mutant check was then run alone (``--only mutants``, three cores, 1,646 s): 30 of 30
over all modules and 17 of 20 in control logic, with the three port-invisible survivors of
``runs/mutant_cases.rst``. It failed only on its pending row, which was removed.

S7: tmb_top
-----------

S7 ran on the top of r84 (layout of commit c0488a4; tree of commit ddd7041, whose constraints are
those of c0488a4 again) with the partitions of r81 and r82 as views, with ``--record`` and 14
cores, in 2 hours 5 minutes. Its verdict is SIGNOFF OPEN, and its 15 figures are in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN tmb_top (not signed off): 25 passed; open: ir, electrical, sdc, levels; not
   applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        36 of 36 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 3690 s
   PASS  drc          3 of 3 items passed, 7587 s
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
   OPEN  ir           1 of 2 items passed, 3674 s
           fail drop/VDD: 3.7153 % (at most 2), 26 mV at clkbuf_2_0__f__029519_ (67.446, 3.51)
   OPEN  sdc          20 of 21 items passed, 3737 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 58 more: [0, 0] ns
   OPEN  electrical   5 of 13 items passed, 971 s
           fail slew/func/SS: 34 pins over; worst scan_out_buffer_60/Y 0.5162 ns (at most 0.32)
   OPEN  levels       0 of 2 items passed, 0 s
           tmb_bank: no run of its own has judged this GDS
           tmb_xlat: build/signoff/tmb_xlat/report.json says OPEN

Figures: setup +10.0 ps, hold +6.2 ps (through the partitions' views), power 61.08 mW on the
workload, 47,018 synthesized cells, die 159,923 um2, wire 1,840,151 um; bench 601.2 Gb/s and 15
cycles. The mutant check over all modules caught 28 of 30 (two more proved equivalent) and 19 of
20 in control logic. The DRC deck ran on 330 of 1,650 windows with no marker outside the 12 rules
that stock blocks break too; with 14 cores it took about 85 minutes from cutting the windows to the last one, against three hours for 138 windows
with four cores in S5. Every other check passes: lock, size, structure, design, placement, grid,
crossings, rtl, bench, coverage, gatesim, equiv, lvs, power, routing, corners, parasitics,
clocks, constrained, exceptions, macros and goals.

- ir: the grid's first VDD stripes, and with them the first VDD bumps, stand 38.6 um in from the
  south and west edges, where VSS starts 13.6 um in. The strip's rows along the south edge are
  about 36 um from the nearest VDD feed, with mesh on one side only.
- sdc: a 5 ps functional budget on the chain inputs (commit 909e0a3) passed the constraint check
  in an early run on r84, but the rebuilt top (r86) placed and repaired differently (20,145 hold
  buffers at the tree step against 13,673) and its detailed routing stalled at 9,761 violations,
  9,582 of them M7 shorts over the lower banks. The budget was taken back (commit 30ecbe3) so that
  the committed files rebuild r84.
- levels: the bank's run on this GDS has not ended and the translation partition's S4 is OPEN.

S8: tmb_bank (stopped)
----------------------

S8 ran on the bank of r81 (tree of commit 9a59f1c) with ``--record`` and 14 cores, and was stopped
after 2 hours 26 minutes so that the session's work could land. Every check but the timing audit
had ended, and all passed; the audit behind clocks, sdc, constrained and exceptions had judged 588
of the 1,464 ports in its second pass (functional mode, slow corner). With no verdict it recorded
nothing, so S1 (r75) stays the bank's recorded run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  gatesim      24 of 24 items passed, 1912 s
   PASS  mutants      2 of 2 items passed, 2196 s
   PASS  power        3 of 3 items passed, 2538 s
   PASS  ir           2 of 2 items passed, 2712 s

The other checks that passed: lock, placement, size, structure, grid, design, crossings, lvs,
equiv, bench, electrical, parasitics, corners, coverage, rtl, macros and routing.

S9: tmb_bank
------------

S9 ran on the bank of r107 (commit b0f15ab: the master whose age matrix holds arrival order only,
``in_ready`` at 20% inside the bank, an ECO setup margin of 10 ps) with six cores, beside the top's
flow. It took 100 minutes, and the timing audit ended in both modes for the first time: each mode's
audit took about 58 minutes, run side by side (bank timing audit record). Every check that judges
the design passed. The verdict was SIGNOFF FAIL only because the four pending rows of the audit
found nothing to hold open, and because the record had no figures of this layout:

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 5430 s
           fail pending/*: nothing fails under the pending row tmb_bank:exceptions: remove the row
   FAIL  record       11 of 13 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
   figures: ... cell_area_um2=10751 wire_length_um=6.5685e+05 power_mw=55.268 period_ns=0.851
            setup_slack_ns=0.006668 hold_slack_ns=0.008504 timed_endpoints=69238 exceptions=4
   SIGNOFF FAIL tmb_bank (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record

The four rows were removed. The static drop reads 0.49% on VDD and 0.36% on VSS against 0.5%, with
the bank's power at 55.3 mW. Three control mutants survive (a slot's ``retries_spent`` and two
slots' ``granted`` stuck at 1), within the check's bar. S10 runs the same layout with ``--record``.

S10: tmb_bank, signed off
-------------------------

S10 ran the same layout as S9 (r107) with the four audit rows removed and ``--record``, on six
cores beside the top's flow, and took 68 minutes. It is the first whole run that signs a level off:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  mutants      2 of 2 items passed, 3716 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of S9 (setup +6.7 ps, hold +8.5 ps, 55.3 mW, 656,847 um of wire) and stand in
``runs/signoff.csv``. The command refuses ``--record`` and ``--release`` in one run, so the run
with the release bars is still to come.

S11: tmb_xlat, signed off
-------------------------

S11 judged the translation partition of r107 (commit b0f15ab's flow; the layout of r104 with its
input port buffers' nets renamed) with ``--record``, on six cores beside the top's flow, in 53
minutes. Every check passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1102 s
   PASS  slack        30 of 30 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 2233 s
   PASS  mutants      2 of 2 items passed, 3028 s
   PASS  clocks       16 of 16 items passed, 3142 s
   PASS  sdc          21 of 21 items passed, 3144 s
   figures: ... cell_area_um2=7670.2 wire_length_um=3.4355e+05 power_mw=14.926 period_ns=0.851
            setup_slack_ns=0.04439 hold_slack_ns=0.006689 timed_endpoints=40904 exceptions=8
   SIGNOFF PASS tmb_xlat: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

S4's open item on r82, 31 ``lk_page`` inputs without their port buffers, is closed by the port
buffers that the flow puts back after global placement. Two mutants survive within the check's bar:
a bit of the clk_core reset history in the link, and a tag's return to idle on a completion.

S12: tmb_bank_eco
-----------------

S12 judged the ECO revision's bank of r110 (on r107's frozen bank) without ``--record``, on six
cores, in 57 minutes. Its verdict was SIGNOFF FAIL on bench, coverage, mutants, gatesim, power, ir
and record: the configuration's design file ran the bench without ``+eco``, so the cycle model took
the frozen start rule, and no run had recorded the figures. Every layout, timing and logic check
passed, among them slack (+6.6 ps setup, +8.5 ps hold), equiv, frozen, lvs and drc. The lines are in
the ECO revision record.

S13: tmb_bank_eco
-----------------

S13 judged the same r110 database with the mended design file and ``--record``, on eight cores
beside the top's flow, in 55 minutes. Every check passed, and its 14 figures are in
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  slack        36 of 36 items passed, 703 s
   PASS  bench        15 of 15 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 2289 s
   PASS  mutants      2 of 2 items passed, 2573 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_egress_gbps=601.06 bench_completion_latency_cycles=15 ... power_mw=55.291
            period_ns=0.851 setup_slack_ns=0.006598 hold_slack_ns=0.008504 timed_endpoints=69238
   SIGNOFF PASS tmb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO revision's bank is signed off. Its top (``signoff/tmb_top_eco.toml``) has had no run.

S14: tmb_xlat (r112)
--------------------

S14 judged the translation partition of r112, the RTL with the mended tag timers (tag timers
record), with ``--record``, on eight cores, in about 30 minutes. Every check passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1678 s
   figures: bench_egress_gbps=601.2 bench_completion_latency_cycles=15 synth_cells=45345 ...
            power_mw=15.137 period_ns=0.851 setup_slack_ns=0.04668 hold_slack_ns=0.007411
   SIGNOFF PASS tmb_xlat: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

The project's floorplan check fails r112 on one scan enable net of 65 loads. A placement step that
split such nets was tried on r114 and r116 (S16, S17) and taken back, so r112 and S14 stand (tag
timers record). The lock check had nothing to compare, since the working copy that the run used had no
locked files beside it; ``signoff lock`` in one that had them passed.

S15: tmb_bank (r107 rebuilt)
----------------------------

The bank's layout was rebuilt from the committed files (the same RTL and flow as r107), and S15 judged
it whole with ``--record``, on eight cores, in about 40 minutes, with the testbench that holds the
two new cases of the translation partition. Its figures equal S10's:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2190 s
   figures: bench_egress_gbps=601.2 bench_completion_latency_cycles=15 synth_cells=45987 ...
            power_mw=55.268 period_ns=0.851 setup_slack_ns=0.006668 hold_slack_ns=0.008504
   SIGNOFF PASS tmb_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals,
   faults, record

The lock check had nothing to compare there either, for the same reason as in S14.

S16: tmb_xlat (r114)
--------------------

S16 judged r114, whose placement had split the scan enable net of 65 loads, with ``--record`` on
eight cores. The new buffer and its net had one name, which the netlist reader refuses, so every
check that reads the netlist stopped:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 24 s
           error run: yosys exited with 1: .../layout/final.v:220572: ERROR: Cannot add cell
           `\scan_enable_split0' because a signal with the same name was already created at
           .../layout/final.v:50829.7-50829.25!
   FAIL  parasitics   0 of 3 items passed, 273 s
           fail SS: 1 of 51495 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_split0
   SIGNOFF FAIL tmb_xlat (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics

Slack (+43.2 ps setup, +10.4 ps hold), electrical, drc, lvs, coverage, mutants and the timing checks
passed. S16 had written r114's figures into ``runs/signoff.csv``; the partition's rows there were set
back to S14's, from S14's log.

S17 judged r116, whose split net had a name of its own, and was stopped after about 25 minutes (the
design, crossings, lvs, slack, corners and rtl checks had passed) when the step was taken back.


S18: tmb_bank (r107 rebuilt)
----------------------------

S18 judged the bank again, in a working copy with the locked files beside it, so that the top's run
finds a whole bank run on the same GDS beside its own. The layout is S15's (the bank's
views and DEF from the committed files equal S15's byte for byte). It ran on five cores without
``--record``, and its figures equal S15's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 2016 s
   PASS  slack        36 of 36 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 3216 s
   PASS  drc          3 of 3 items passed, 3547 s
   PASS  mutants      2 of 2 items passed, 4217 s
   figures: ... power_mw=55.268 period_ns=0.851 setup_slack_ns=0.006668 hold_slack_ns=0.008504
   SIGNOFF PASS tmb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

S19: tmb_xlat (r112)
--------------------

S19 judged the translation partition of r112 again with ``--record``, on eight cores, in about 37
minutes, with the locked files beside the working copy, for the same reason as S18. r119, the same
RTL with the scan enable split, was not judged, since the tops built on it did not route (r120 and
r121 in ``runs/runs.csv``). Every check passed, and the figures it wrote to
``runs/signoff.csv`` equal S14's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 341 s
   PASS  slack        30 of 30 items passed, 344 s
   PASS  ir           2 of 2 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1832 s
   figures: ... power_mw=15.137 period_ns=0.851 setup_slack_ns=0.04668 hold_slack_ns=0.007411
   SIGNOFF PASS tmb_xlat: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

Partial runs of the top (r113)
------------------------------

The top of r113 (record of r113) had the slack, electrical and ir checks before and after its last
fixes, and the ECO revision's top (r113's layout with r110's bank) had the same three after them:

.. code-block:: text

   tmb_top, after the routed ECO
   OPEN  slack        35 of 36 items passed
           fail hold/shift/FF: -0.003477 ns (at least 0), rst_pcie_n to u_pcie_reset_sync.stage1$_DFF_P_/D
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_buffer2.g_entry[0].stored[419]$_DFF_P_/SI 0.4501 ns
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.1329 % (at most 2), 21.9 mV at u_bank1 (322.92, 128.52)
           fail drop/VSS: 3.402 % (at most 2), 23.8 mV at u_bank0 (106.912, 126.36)

   tmb_top, after the last fixes (setup +6.1 ps, hold +4.9 ps)
   slack        36 of 36 items passed; electrical 13 of 13 items passed
   (the run failed only on the pending rows for both, which were then removed)

   tmb_top_eco, after the last fixes
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  ir           0 of 2 items passed (3.1329 % VDD, 3.402 % VSS)

S20: tmb_top (r123)
-------------------

S20 is the top's first whole run since S7: r123 with the partitions' views, S18 and S19 beside it,
``--record``, eleven cores, 1 hour 44 minutes. Its pending list still held the rows for the top's
drop and levels, and none for the slew pin:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1050 s
   FAIL  electrical   11 of 13 items passed, 1026 s
           fail slew/func/SS: 1 pins over; worst _056914_/A1 0.3353 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _056914_/A1 0.3353 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed, 2748 s
           fail pending/*: nothing fails under the pending row tmb_top:ir: remove the row
   PASS  mutants      2 of 2 items passed, 4463 s
   PASS  drc          3 of 3 items passed, 6250 s
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row tmb_top:levels: remove the row
   figures: bench_egress_gbps=601.2 bench_completion_latency_cycles=15 synth_cells=47018 ...
            power_mw=283.87 period_ns=0.851 setup_slack_ns=0.009889 hold_slack_ns=0.001301
   SIGNOFF FAIL tmb_top (not signed off): 26 passed; failed: ir, electrical, levels; not applicable:
   frozen, antenna, rebuilt, faults, record

The drop (1.84% VDD at ``u_bank2``, 1.62% VSS at ``u_bank1``, record of the static drop) and the
levels pass; their rows were removed. The slew pin is listed (``tmb_top:electrical``, record of
r123). With this pending list the same run would end OPEN on electrical alone; it was not run again.
Every other check passed: lock, size, placement, structure, design, crossings, grid, equiv, bench,
rtl, corners, macros, coverage, gatesim, power, lvs, exceptions, clocks, constrained, sdc, routing
and goals.

Partial run of the ECO revision's top (r123)
--------------------------------------------

The ECO revision's top (r123's layout with r110's bank GDS and views) had the slack, electrical and
ir checks in a run of their own on three cores, with the row ``tmb_top_eco:ir`` still in the
pending list (the drop items' texts are from its ``report.json``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1628 s
           fail slew/func/SS: 1 pins over; worst _056914_/A1 0.3353 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _056914_/A1 0.3353 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1632 s
   FAIL  ir           2 of 3 items passed, 2859 s
           fail pending/*: nothing fails under the pending row tmb_top_eco:ir: remove the row
           pass drop/VDD: 1.8439 % (at most 2), 12.9 mV at u_bank2 (106.92, 262.44)
           pass drop/VSS: 1.6213 % (at most 2), 11.3 mV at u_bank1 (322.912, 126.36)
   figures: period_ns=0.851 setup_slack_ns=0.009742 hold_slack_ns=0.001301

The ir row was removed and the slew pin listed (``tmb_top_eco:electrical``).

S21: tmb_xlat (r130)
--------------------

S21 judged r130, the translation partition with the tag record judged at transfer and lifetimes
counted only while ``ats_rx_ready`` is high (record of the tag timers), with ``--record``, on eight
cores, in 33 minutes, with the locked files beside the working copy. Every check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 187 s
   PASS  slack        30 of 30 items passed, 194 s
   PASS  bench        16 of 16 items passed, 1154 s
   PASS  coverage     7 of 7 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1494 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  mutants      2 of 2 items passed, 1974 s
           note: survivor 4 (all): rtl/tmb_xlat_link.sv:90: u_link.core_reset_history[5] stuck at 0
           note: survivor 25 (all): rtl/tmb_xlat_tags.sv:133: 'state[i] == TAG_ANSWERED' inverted
           note: survivor 103 (control): rtl/tmb_xlat_pcie.sv:228: u_pcie.spare_late_now stuck at 0
   figures: ... cell_area_um2=7783.1 ... power_mw=15.412 period_ns=0.851 setup_slack_ns=0.052476
            hold_slack_ns=0.004113
   SIGNOFF PASS tmb_xlat: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

The hold margin at the fast corner is +4.1 ps (S19: +7.4 ps). Survivors 25 and 103 sit in the new
decision logic (record of mutant cases).

S22: tmb_top (r131), partial
----------------------------

S22 ran every check of the top but drc and mutants on r131, on fourteen cores, in 43 minutes, with
the locked files beside the working copy, S18 and S21 beside it, and without the pending row of
r123's slew pin:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 795 s
   FAIL  slack        35 of 36 items passed, 810 s
           fail setup/func/SS: -0.003852 ns (at least 0), u_ingress.bank_valid[2]$_SDFFE_PP0P_/QN to
           u_ingress.u_west_gate.u_icg/ENA; 1 of 56899 endpoints miss, by 0.003852 ns in all
   PASS  ir           2 of 2 items passed, 2062 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail tmb_bank: build/signoff/tmb_bank/report.json says PASS, but changed since:
           rtl/tmb_xlat_pcie.sv, rtl/tmb_xlat_tags.sv
   figures: ... cell_area_um2=15227 ... power_mw=282.91 period_ns=0.851 setup_slack_ns=-0.003852
            hold_slack_ns=0.004935
   SIGNOFF FAIL tmb_top (not signed off): 25 passed; failed: slack, levels; not run: mutants,
   frozen, antenna, drc, rebuilt, faults, record

The drop is 1.84% on VDD and 1.62% on VSS with the banks at 55.3 mW and the translation partition
at 15.4 mW (the same as r123's). The slack miss is listed (``tmb_top:slack:setup/func/SS``); the
flow's extraction reads that end at +8.7 ps. The levels check finds S18 older than the mended RTL,
which the bank's bench reads too. The bank's design, rtl, bench, coverage, gatesim and mutants
checks were run again on this RTL and bench (``--only``, eight cores, 1,481 s) and pass, but the
bank had no whole run after it, so ``tmb_top:levels`` is listed. The other passed checks: lock,
size, structure, placement, design, crossings, grid, equiv, rtl, bench, macros, coverage,
parasitics, corners, gatesim, power, lvs, exceptions, clocks, constrained, sdc, routing and goals.

A partial run of the translation partition's bench, coverage and mutants after S21, with the
reset_core case for mutant 25 in the bench, passed with the same survivors (record of mutant cases).

S23: tmb_bank (r107 rebuilt), on the mended RTL
-----------------------------------------------

S23 judged the bank whole again after the translation partition's tag record was mended, since the
bank's bench reads that RTL too and the top's levels check found S18 older than it. The bank's layout
is S18's (every stage of the bank up to date against the committed files). It ran on eight cores in
44 minutes with ``--record``; the figures it wrote to ``runs/signoff.csv`` equal S15's and S18's:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        36 of 36 items passed, 331 s
   PASS  bench        15 of 15 items passed, 1549 s
   PASS  coverage     3 of 3 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 2297 s
   PASS  gatesim      24 of 24 items passed, 2364 s
   PASS  mutants      2 of 2 items passed, 2620 s
   figures: ... power_mw=55.268 period_ns=0.851 setup_slack_ns=0.006668 hold_slack_ns=0.008504
   SIGNOFF PASS tmb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant draw caught 30 of 30 and 17 of 20 in control logic; the survivors are 91, 94 and 106, as
in the bank's earlier runs (record of mutant cases).

S24: tmb_top (r132)
-------------------

S24 judged the top whole on r132, with S23 and S21 beside it, without the pending rows of r131's
setup end and of the bank's older run. It ran on ten cores in 70 minutes with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 558 s
   PASS  electrical   13 of 13 items passed, 972 s
   PASS  slack        36 of 36 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1801 s
   PASS  lvs          7 of 7 items passed, 1842 s
   PASS  mutants      2 of 2 items passed, 2887 s
   PASS  drc          3 of 3 items passed, 4196 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... cell_area_um2=15226 power_mw=282.91 period_ns=0.851 setup_slack_ns=0.00737
            hold_slack_ns=0.004934 timed_endpoints=1.1536e+05
   SIGNOFF PASS tmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +7.4 ps and hold +4.9 ps (FF). The drop is 1.84% on VDD (at ``u_bank2``) and 1.62% on VSS
(at ``u_bank1``) with the banks at 55.3 mW and the translation partition at 15.4 mW. The mutant draw
over all modules caught 28 of 30 (two more proved equivalent) and 20 of 20 in control logic; its
survivors are 8 (``u_xlat.u_link.pcie_cleared``) and 19 (a bank reset mux's ``scan_mode`` pin),
which the top's earlier draws kept too (record of mutant cases). The drc deck ran on 330 of the
die's 1,650 windows, as the command draws them; its markers lie in the 13 rules that stock blocks
break too. A run of the slack and electrical checks alone on r132 (``--only slack,electrical``, six
cores) had read the same slack before it.

S25: tmb_bank_eco (r110), on the mended RTL
-------------------------------------------

S25 judged the ECO revision's bank again on the same r110 database, with the patched copy of the
current RTL (the frozen bank's RTL with the ECO patch, beside the mended translation partition that
the bank's bench reads) and ``--record``, on nine cores in 29 minutes, so that the ECO top's levels
check finds a whole run of that bank on the same GDS and RTL. Its figures equal S13's:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  bench        15 of 15 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=55.291 period_ns=0.851 setup_slack_ns=0.006598 hold_slack_ns=0.008504
   SIGNOFF PASS tmb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The drop is 0.497% on VDD and 0.364% on VSS; the goals count 145 cells added (at most 154) and 2
moved. The mutant survivors are the frozen bank's 91, 94 and 106.

S26: tmb_top_eco (r132 with r110's bank)
----------------------------------------

S26 judged the ECO revision's top whole: r132's layout with the ECO bank's GDS and views (``make
eco-top-gds eco-top-views``, whose LEF and netlist equal the frozen top's), with S25 and S21 beside
it through the banks' ``report`` entry, on twelve cores in 58 minutes with ``--record``. A run of
its slack and electrical checks alone on r132 had passed before it (four cores), so its pending row
of the electrical check was removed first.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself
   PASS  electrical   13 of 13 items passed, 627 s
   PASS  slack        36 of 36 items passed, 633 s
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  mutants      2 of 2 items passed, 2528 s
   PASS  drc          3 of 3 items passed, 3390 s
   PASS  levels       2 of 2 items passed, 0 s
   ERROR goals        4 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
           error cells_moved: this run measured no figure cells_moved; ...
   figures: bench_egress_gbps=601.06 ... power_mw=282.88 period_ns=0.851 setup_slack_ns=0.00737
            hold_slack_ns=0.004934
   SIGNOFF FAIL tmb_top_eco (not signed off): 28 passed; failed: frozen, goals; not applicable:
   antenna, rebuilt, faults, record

Every check that ran passes, with the frozen top's slack (+7.4 ps, +4.9 ps) and drop (1.84% /
1.62%), 601.06 Gb/s on the ECO revision's bench, and the mutant draw of S24 (28 of 30, 20 of 20,
survivors 8 and 19). The frozen check does not run: the ECO leaves the top's own layout unchanged,
so the configuration's start and its final layout are the same DEF, and the command refuses to
compare a layout with itself; the goals ``cells_added`` and ``cells_moved`` are that check's
figures. Pointing the configuration at the ECO top's own copy of that DEF (the one its GDS is made
from) gave the same error, so the command compares content. Both are listed as ``tool:`` rows
(``tmb_top_eco:frozen``, ``tmb_top_eco:goals``); the configuration is unchanged but for the banks'
``report`` entry.


S27: tmb_xlat (r133)
--------------------

S27 judged the translation partition r133 whole (commit 01222cd's RTL, the bench with the cases of
a scale taken while ``ats_rx_ready`` is low and of an invalidation decided with an allocation), on
eight cores in 22 minutes with ``--record``. A run of its layout checks alone had passed before it.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 234 s
   PASS  bench        16 of 16 items passed, 710 s
   PASS  coverage     7 of 7 items passed, 840 s
   PASS  drc          3 of 3 items passed, 858 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  gatesim      24 of 24 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1272 s
   figures: bench_egress_gbps=601.2 bench_completion_latency_cycles=15 synth_cells=46083
            cell_area_um2=7775.3 power_mw=15.242 setup_slack_ns=0.032878 hold_slack_ns=0.007067
   SIGNOFF PASS tmb_xlat: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

Setup holds by +32.9 ps and hold by +7.1 ps (S21 on r130: +52.5 and +4.1 ps). The mutant check
caught 27 of 30 and 18 of 20 of a new draw (survivors 4, 14, 26, 103, 108; record of the mutant
survivors).


S28: tmb_top (r134)
-------------------

S28 judged the top r134 whole with S27 beside it, on twelve cores in 64 minutes with ``--record``.
A run of its slack and electrical checks alone had passed before it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 679 s
   PASS  ir           2 of 2 items passed, 1805 s
   PASS  mutants      2 of 2 items passed, 2734 s
   PASS  drc          3 of 3 items passed, 3805 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail tmb_bank: build/signoff/tmb_bank/report.json says PASS, but changed since:
           rtl/tmb_xlat_core.sv, rtl/tmb_xlat_tags.sv
   figures: bench_egress_gbps=601.2 ... power_mw=282.54 period_ns=0.851 setup_slack_ns=0.012433
            hold_slack_ns=0.003456
   SIGNOFF FAIL tmb_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

Every other check passes: setup +12.4 ps at SS (``ing_valid`` into the ingress main clock gate's
enable), hold +3.5 ps at FF (``scan_in[25]`` into ``u_bank2/scan_in[5]``), drop 1.84% / 1.62%, and
the mutant draw of S24 (28 of 30, 20 of 20, survivors 8 and 19). The levels check failed because
the bank's bench runs through the top and so reads the translation partition's RTL, which changed
after S23. The bank was judged again (S29) and the top after it.


S29: tmb_bank (r107 rebuilt), on r133's RTL
-------------------------------------------

S29 judged the bank whole again, since its bench runs through the top and reads the translation
partition's RTL, on fourteen cores in 30 minutes with ``--record``. The layout is r107's, unchanged.

.. code-block:: text

   figures: bench_egress_gbps=601.2 bench_completion_latency_cycles=15 synth_cells=45987
            cell_area_um2=10751 power_mw=55.268 setup_slack_ns=0.006668 hold_slack_ns=0.008504
   SIGNOFF PASS tmb_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   goals, faults, record

S23's figures stand: +6.7 ps setup, +8.5 ps hold, drop 0.49% / 0.36%, mutants 30 of 30 and 17 of
20, coverage 100% of lines and branches.


S30: tmb_top (r134)
-------------------

S30 judged the top r134 whole again, with S29 and S27 beside it, on twelve cores in 66 minutes with
``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   figures: bench_egress_gbps=601.2 ... power_mw=282.54 period_ns=0.851 setup_slack_ns=0.012433
            hold_slack_ns=0.003456
   SIGNOFF PASS tmb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures are S28's: setup +12.4 ps at SS (``ing_valid`` into the ingress main clock gate's
enable; S24 on r132 +7.4 ps), hold +3.5 ps at FF (``scan_in[25]`` into ``u_bank2/scan_in[5]``; S24
+4.9 ps), drop 1.84% / 1.62%, mutants 28 of 30 and 20 of 20 (survivors 8 and 19).


S31: tmb_bank_eco (r110), on r133's RTL
---------------------------------------

S31 judged the ECO revision's bank whole again on the patched copy of the current RTL (``make
eco-rtl eco-designs eco-synth`` first), since its bench reads the translation partition's RTL too,
on fourteen cores in 29 minutes with ``--record``. The database is r110's, unchanged.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 264 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1365 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_egress_gbps=601.06 ... power_mw=55.291 setup_slack_ns=0.006598
            hold_slack_ns=0.008504
   SIGNOFF PASS tmb_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
   record

The figures are S25's: +6.6 ps setup, +8.5 ps hold, drop 0.497% / 0.364%, 145 cells added and 2
moved.


S32: tmb_top_eco (r134 with r110's bank), partial
-------------------------------------------------

S32 ran the ECO revision's top on r134 (``make eco-top-gds eco-top-views``, whose LEF and netlist
equal the frozen top's) for the checks that its new top, partition and bank runs can move: frozen,
levels, slack, electrical and ir, on fourteen cores in 23 minutes. It is not a whole run.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  electrical   13 of 13 items passed, 389 s
   PASS  slack        36 of 36 items passed, 391 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PARTIAL tmb_top_eco (not signed off): 4 passed; open: frozen; not run: lock, design,
   bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, ...

The frozen check stops as in S26, with the same version of the command (1.6d). Setup holds by
+12.4 ps and hold by +2.9 ps at FF (the same scan input into ``u_bank2/scan_in[5]``), the drop is
1.84% / 1.62%, and levels passes on S31 and S27.

Open
----

- The ECO revision's top: S26 on r132 passed every check that ran, and S32, a partial run on r134,
  passes slack, electrical, ir and levels; frozen and goals cannot be judged on a top that the ECO
  leaves unchanged (``tool:`` rows). It is not signed off, and no whole run was made on r134.
- The partitions' runs with the release bars.
