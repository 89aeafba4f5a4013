ECO revision of the bank (r106, r110)
=====================================

The ECO revision starts a multi-beat request only when the top's buffer has room for all of its beats
(the specification, ECO revision). r106 builds it on r105's frozen routed bank (the bank master whose
age matrix holds arrival order only, main at commit 7443399) with ``make eco-check eco-gds`` and the
targets in ``eco/eco.mk``. The frozen revision's RTL, constraints, scripts and databases are unchanged,
and its stages stay up to date beside the ECO's. r110 builds it again on r107's frozen bank, the current
one, with the changes that its own section gives. The first build, r103 on r81, is summarized at the end.

Patch
-----

The RTL change is ``eco/tmb_bank_master.patch``, applied to a copy of ``rtl/`` under
``build/eco/rtl``. The credit term of each slot becomes

.. code-block:: systemverilog

   credit_ok[i] = credit[0]
                & (~slot_beats[i][0] | credit[1])
                & (~slot_beats[i][1] | credit[2])
                & (~(&slot_beats[i]) | credit[3]);

``slot_beats`` is the beat count minus one, already zero for a request that leaves as one beat with
a bad status. The credit counter only ever holds a thermometer code, and for every such code the term
equals ``credit[slot_beats[i]]``, the rule itself. We write it as one clause per beat-count bit so that
the routed bank needs one gate a slot for it; the first form of the patch (``credit[slot_beats[i]]``)
relied on the thermometer code inside the netlist, and the checker could not relate the registers
within its budget (no answer after 356 s).

How the patch reaches the routed bank
-------------------------------------

With the new master the pick reaches no bit of the age matrix, so the 882 readers of ``credit[0]``
that defeated r103 are gone. Each slot's pick is the AND of the shared start term (``start_ok`` and
``credit[0]``), the slot's eligibility and its not-blocked term, and the frozen ``pick_any`` tree reads
the same not-blocked nets. ``eco/netlist_patch.py`` therefore ANDs each slot's credit term into one
conjunct of its not-blocked term, and the pick and ``pick_any`` follow without further gates:

- A conjunct qualifies when ``pick_any`` reads it, no other slot's pick does, its cone holds other
  slots' same-queue rows (so it is not the eligibility, which younger slots read), and its loads
  reach no register that the pick and ``pick_any`` do not.
- Its gate, an OA22 in 42 slots and an OR2 in three, is replaced by the same gate with the clause
  (status bad, beats ok). In one slot no such conjunct keeps the margin, and an AND4 nearer the pick
  becomes an AND5 that takes the whole term from one more gate.
- Per slot, one NAND2 beside the status flops forms "status bad", and one OA332 forms
  ``(~b0 | ~b1 | c3) & (~b1 | c2) & (~b0 | c1)`` from the beat-count flops' complement outputs.
  Three inverters beside the credit flops give bits 1 to 3 to all slots; repair leaves their nets
  alone.

The choice is timed. ``eco/gate_timing.tcl`` writes the place, arrival and slack of every gate of
the frozen database, and the script takes for each slot the conjunct that keeps the most slack with
the credit term's arrival, which grows with the distance from the slot's flops (40 to 140 um,
since the slot flops stand east of the master). The credit counter is clocked two buffers late,
so the term starts late. Where the beat-count flops' own frozen paths have slack, the OA332 stands
part of the way towards the conjunct, which shortens its late wire.

``eco/bank_eco.tcl`` applies the list to a copy of the frozen database. A replacing gate starts at
the place of the gate it replaces, the other cells at the places the patch names, and all are
legalized with every frozen cell locked. Repair added one buffer. The new gates load the beat-count
flops, SDFHx1 cells whose frozen egress paths into the slot states had little slack to spare, so the
stage then times the placement and upsizes the loaded flops whose paths keep less than 40 ps by its
wires, one slot at a time and at most four flops, the flop target. In r106 these are both flops of
slot 17 and bit 0 of slots 25 and 30; two of them moved to take the wider cell. The 480 changed
nets are routed again.

Targets
-------

``eco/check_targets.py`` compares object lists of the frozen and the ECO database
(``eco/dump_layout.tcl``). ``make eco-check-spoiled`` moves a macro by one site, buffers a clock leaf
and adds 160 gates; the check fails that copy on gates (309), macros and the clock tree, as it must.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - r106
   * - gates added or changed
     - 150
     - 148 as the check counts them: 143 added (one of them a repair buffer), 1 rewired, and the
       4 upsized flops once more
   * - flops added or changed
     - a few (4)
     - 4 upsized, none added
   * - cells added or moved
     - 2% of 61,142
     - 143 added, 2 moved (0.237%)
   * - gates removed
     - none set
     - 46 (the replaced gates)
   * - outline, rows, pins, macros
     - unchanged
     - unchanged (5 macros)
   * - clock tree
     - unchanged
     - 1,394 nets, no cell added, removed or moved, no sink lost

Timing after routing
--------------------

The report is the frozen stages' own (``flow/common/route_report.tcl``), after extraction of the
routed ECO database. The frozen figures are r105's.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r105)
     - ECO (r106)
   * - setup WNS / TNS, slow
     - -3.1 ps / -3.1 ps
     - +0.4 ps / 0
   * - setup WNS, fast
     - +92.5 ps
     - +94.3 ps
   * - hold WNS, slow / fast
     - +10.8 / +6.3 ps
     - +13.6 / +6.4 ps
   * - scheduler loop, slow / fast
     - +26.3 / +382.9 ps
     - +5.2 / +333.4 ps
   * - cells / wire length
     - 61,137 / 641,943 um
     - 61,234 / 651,662 um

The loop now starts at the credit counter and ends there::

    u_master.credit[1]$_SDFFE_PP1P_/QN         510.4
    u_master.eco_credit_1/Y (INVx11)           548.1
    u_master.eco_credit_ok_4/Y (OA332x2)       745.0
    u_master.eco_not_blocked_4/Y (OA222x2)     808.1
    u_master._14099_/Y (AO31x2)               1044.6
    u_master.credit[3]$_SDFFE_PP1P_/D         1135.7   slack +5.2 ps

Its paths into the slot states, which the flow's loop figure does not count, keep +3.6 ps. The worst
setup path is a frozen egress path from slot 29's beat-count flop into slot 42's state (+0.4 ps). The
frozen -3.1 ps (``out_hdr[49]``) is met in r106.

Trial builds of this work show the balance between the loop and the beat-count flops' own paths.
With every OA332 beside its flops the loop read -16.6 ps. With the OA332 further out wherever the
flops had 30 ps of slack or more, the loop read +21.2 ps and slot 28's flop path -6.5 ps. The
thresholds in the script (50, 55 and 80 ps for a quarter, three eighths and half of the way, and
none for conjuncts nearer than 70 um) gave loop +3.4 ps and -7.3 ps on slot 17's flop paths without
the upsized flops, and the figures above with them.

Routing
-------

The incremental global route left an overflow of 415 around the master and rerouted those nets; 10
new cells were legalized up to 12.7 um from their start. Detailed routing ended with no violation.

Equivalence
-----------

- Frozen bank (r105 database) against the frozen RTL: EQUIVALENT in 32 s (``make equiv-tmb_bank``).
- ECO database (r106) against the patched RTL: EQUIVALENT in 58 s (``make equiv-eco``).
- ``signoff run signoff/tmb_bank_eco.toml --only equiv,frozen``: both end in ERROR before any
  comparison, on the frozen layout's naming rather than on the patch. The netlist export reads a
  cell and a net both named ``rst_core_n_input``, which ``flow/common/port_buffers.tcl`` gives every
  input port buffer and its net (also in the frozen ``start.def``)::

    ERROR frozen  ... start.v:256655: ERROR: Cannot add cell `\rst_core_n_input' because a signal
    with the same name was already created at ... start.v:49947.7-49947.23!

  The frozen bank's own whole run will meet the same error. Renaming the net in that script would
  change the frozen stages, so it is left to the next build of the frozen revision.

Testbench
---------

``make eco-sim`` runs the bench's twelve runs on the patched copy with its checks of the ECO
revision (+eco). All twelve pass, with 601.06 Gb/s on the workload run and the first egress beat 15
cycles after the completion. The stalled-send case of the invalidation run assumed the frozen rule,
in which a request may start on one credit and wait between its beats; in the ECO revision the
covered request cannot start, and the bench now leaves the order of its completion to the cycle
model there (it failed before that change, and the cycle model never disagreed). The same bench with
+eco on the frozen RTL fails its workload run on the cycle model (first difference at 188.9 ns), as it
must; its drain run passes.

Scan shift through the netlist of the ECO database with the frozen chain table
(``make eco-scan-shift``): SCAN PASS, 10 chains, 16,596 flops.

Not run on r106
---------------

- The sign-off command's checks other than equiv and frozen (which could not run, see above), and so
  the electrical, slack and parasitics checks on the sign-off extraction.
- The top's ECO revision: r105's top layout did not finish, so ``make eco-top-gds`` and the top's
  ECO timing wait for it.
- The loop on sign-off parasitics; the figures above are the flow's extraction.

r110 on the current frozen bank (r107)
--------------------------------------

The frozen bank changed after r106: r107 keeps 20% of the cycle for ``in_ready`` inside the bank,
names the input port buffers' nets apart from the buffers and repairs with a 10 ps margin. On its
netlist ``eco/netlist_patch.py`` stopped at the patch stage::

    netlist_patch: slot 12 has no conjunct that can take the credit term

The failing rule was the last of the four above. r107's repair had put slot 12's next-state logic
in front of its pick net. The pick net (``u_master._07047_``) is now an inverter of the pick's
complement (``net8954``, an OR2), and that complement also feeds the next-state gates of
``u_master.waiting[12]``, ``u_slots.g_slot[12].state[0]`` and ``u_slots.inv_wait[12]``. The script
took the pick's registers from the inverter's output alone, so every conjunct of slot 12's
not-blocked term, which reaches those three registers, failed the rule. The other three rules held,
and no other slot was affected.

r110 builds the revision on r107's frozen routed bank with these changes to ``eco/``:

- A pick's registers are taken from every net of the buffer and inverter chain that forms it, which
  carries the same function. Slot 12 then takes an OA22 of its not-blocked term like the others.
- ``status_bad`` goes straight to the conjunct, and the OA332's spare pin repeats ``~b1``. Through
  the OA332 the path from slot 42's status flop had read -52.8 ps.
- Each credit gate stands at the share of the way from its beat-count flops to the conjunct (in
  sixteenths) at which the loop and the flops' own egress paths keep the same expected slack. The
  expected cost is 2.7 ps per um of the gate's output wire to the loop and 2.0 ps per um to the
  flops' paths. ``eco/gate_timing.tcl`` now times the frozen database on its extraction and writes
  the flops' slack too.
- The stage builds the patch once as a trial, times each slot's credit gate on both sides
  (``eco/slot_timing.tcl``), and moves the gate of every slot under 20 ps towards the point where
  both sides would meet before the final build. In r110 eight slots moved. The trial's worst slot
  read -10.4 ps (slot 17's flops) and the final build +2.5 ps.
- A gate nearer the pick that takes the whole term costs a gate of its own, so the script gives it
  only to as many slots as the gate target leaves room for (150, less three gates a slot and the
  three credit inverters, less five for upsized flops and a repair buffer). These are the four slots with the least
  expected slack (28, 30, 37 and 43).

r106's placement rules did not hold on r107's netlist. They put most credit gates beside their
flops, where the OA332 drove 20 to 30 fF across to the master in 270 to 290 ps: setup read
-70.3 ps and the loop -48.0 ps. With every credit gate beside its conjunct instead, the loop read
+0.3 ps, but slot 10's beat-count flop drove 25 fF in 183 ps and its egress paths read -33.9 ps.
Balanced shares without the trial build ended between -14.6 and -2.4 ps over twelve settings of the
two wire costs and of the slots that widen a gate nearer the pick, and neighbouring settings
differed by up to 12 ps, so the model alone cannot place the gates within the margin.

The patch has 145 gates: three INVx11 for the credit bits, 46 NAND2 and 46 OA332, 42 conjuncts
replaced by a wider gate (40 OA222, one OA22 and one OA211), and in the four slots above an AND4 or
AND5 with its OR2. Repair added no buffer. The stage upsized three beat-count flops (bit 1 of slots
26, 27 and 39), two of which moved. The incremental global route left an overflow of 576 around
the master and rerouted those nets, and detailed routing went from 2,646 violations to none.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - r110
   * - gates added or changed
     - 150
     - 148 as the check counts them: 145 added and the 3 upsized flops once more
   * - flops added or changed
     - a few (4)
     - 3 upsized, none added
   * - cells added or moved
     - 2% of 60,388
     - 145 added, 2 moved (0.243%)
   * - outline, rows, pins, macros
     - unchanged
     - unchanged (5 macros)
   * - clock tree
     - unchanged
     - 1,608 nets, no cell added, removed or moved, no sink lost

``make eco-check-spoiled`` fails its copy on gates (309), macros and the clock tree, as it must.

The figures below are the stage report's, on the flow's extraction, and the sign-off command's
slack check on the ECO database:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r107)
     - ECO (r110)
   * - setup WNS / TNS, slow
     - +9.5 ps / 0
     - +2.5 ps / 0
   * - setup WNS, fast
     - +79.6 ps
     - +79.7 ps
   * - hold WNS, slow / fast
     - +21.0 / +8.3 ps
     - +20.1 / +8.4 ps
   * - scheduler loop, slow / fast
     - +26.9 / +373.3 ps
     - +18.7 / +346.8 ps
   * - sign-off slack check, setup / hold
     - +6.7 / +8.5 ps (S10)
     - +6.6 / +8.5 ps
   * - placed cells / wire length
     - 60,383 / 657,917 um
     - 60,482 / 667,242 um

The worst setup path leaves slot 26's beat-count flop for slot 23's state (+2.5 ps). The loop's
worst path passes none of the new gates. It runs from a waiting flop to the credit counter like
r107's (from ``waiting[30]``, +26.9 ps). We have not traced the 8.2 ps between them, which the
rerouted nets around the master may explain::

    u_master.waiting[26]$_SDFF_PP0_/QN         374.2
    rebuffer42859/Y (INVx8)                    663.2
    u_master._13940_/Y (OA222x2)               753.9
    u_master._14099_/Y (AO31x2)               1010.0
    u_master.credit[4]$_SDFFE_PP1P_/D         1105.6   slack +18.7 ps

Checks on r110:

- Equivalence (``make equiv-eco``): the ECO database against the patched RTL, EQUIVALENT in 51 s;
  the frozen database (r107) against the frozen RTL, EQUIVALENT in 30 s.
- ``make eco-scan-shift``: SCAN PASS, 10 chains, 16,596 flops.
- ``make eco-gds eco-views``: the GDS, and the views of each corner. The LEF equals the frozen
  bank's.
- ``make eco-top-gds eco-top-views``: r108's top with the ECO bank's GDS and timing models, with no
  layout run of the top. Its LEF and netlist equal r108's.
- The sign-off command's checks on the ECO bank, one run for each line::

    PASS  electrical   13 of 13 items passed, 338 s
    PASS  slack        36 of 36 items passed, 341 s
    figures: period_ns=0.851 setup_slack_ns=0.006598 hold_slack_ns=0.008504
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  rtl          6 of 6 items passed, 191 s
    PASS  frozen       5 of 5 items passed, 197 s
    PASS  goals        2 of 2 items passed, 0 s

  The frozen layout's naming fault that stopped equiv and frozen on r106 is gone in r107. The goals
  read 145 cells added (at most 154) and 2 moved (at most 1,194).

``make eco-sim`` runs the bench's twelve runs on the patched copy with ``+eco``. All twelve pass,
with 601.06 Gb/s on the workload run and the first egress beat 15 cycles after the completion, as in
r106. The same bench with ``+eco`` on the frozen RTL fails nine runs on the cycle model, the
workload run first at 188.9 ns as in r106, and passes latency, drain and capacity, as it must.

One whole sign-off run of ``signoff/tmb_bank_eco.toml`` on r110 (six cores, 57 minutes, without
``--record``) ended::

    PASS  slack        36 of 36 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 582 s
    ERROR power        0 of 1 items passed, 1900 s
    ERROR ir           0 of 1 items passed, 1900 s
    ERROR coverage     1 of 2 items passed, 2166 s
    PASS  rtl          6 of 6 items passed, 2214 s
    FAIL  bench        6 of 15 items passed, 2265 s
            fail run/test=workload: BENCH FAIL cycle model: clk_pcie edge 189: ats_tx_valid is 0,
            expected 1 (at 188.889 ns), after: test workload, seed 1, ...
    ERROR mutants      0 of 1 items passed, 2463 s
    FAIL  gatesim      6 of 24 items passed, 2810 s
    PASS  drc          3 of 3 items passed, 2851 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmb_bank_eco: run once with --record, and commit it
    figures: bench_completion_latency_cycles=15 ... cell_area_um2=10768 wire_length_um=6.6613e+05
             period_ns=0.851 setup_slack_ns=0.006598 hold_slack_ns=0.008504 timed_endpoints=69238
    SIGNOFF FAIL tmb_bank_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim,
    power, ir, record; not applicable: antenna, rebuilt, levels, faults

Every layout, timing and logic check passed, among them lvs, drc, routing, frozen, clocks and
constrained. The six failed function checks have one cause. The design file of the configuration
ran the bench without ``+eco``, so the cycle model applied the frozen start rule to the patched RTL
and parted from it in nine of the twelve runs (latency, drain and capacity passed). ``make
eco-designs`` now adds ``+eco`` to every run, and stops if a run lacks it. The record check needs a
run with ``--record``, which this was not.

With the mended design file, one partial run of the six failed function checks on the same database
(five cores, 44 minutes) passed every one::

    PASS  bench        15 of 15 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 580 s
    PASS  power        3 of 3 items passed, 1831 s
    PASS  gatesim      24 of 24 items passed, 2120 s
    PASS  ir           2 of 2 items passed, 2126 s
    PASS  mutants      2 of 2 items passed, 2430 s
    figures: bench_egress_gbps=601.06 bench_completion_latency_cycles=15 power_mw=55.291
    SIGNOFF PARTIAL tmb_bank_eco (not signed off): 6 passed; not run: lock, design, ...

The static drop reads 0.497% on VDD and 0.364% on VSS against 0.5% at 55.3 mW (S9 on the frozen
bank, 0.49% and 0.36%), so VDD keeps 0.003 points. The three control mutants that survive are those
of S10 in kind (a slot's ``retries_spent`` and two slots' ``granted`` stuck at 1). Every check of the
configuration except record has now passed on r110, but not in one run, so the ECO bank is not
signed off.

S13, a whole sign-off run of the configuration on r110 with the mended design file and
``--record`` (eight cores, 55 minutes), ended ``SIGNOFF PASS tmb_bank_eco: 29 passed`` with setup
+6.6 ps, hold +8.5 ps, 601.06 Gb/s and 55.3 mW; its lines are in the sign-off record. The ECO
revision's bank is signed off.

The ECO revision's top was judged once, by the slack and electrical checks alone
(``signoff/tmb_top_eco.toml`` on r111's routed top with r110's bank views). It reads exactly the
frozen top's misses, all in the top's own logic:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 526 s
           fail slew/func/SS: 8 pins over; worst load_slew23452/A 0.4316 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 530 s
           fail setup/func/SS: -0.02419 ns (at least 0), u_ingress.bank_valid[2]$_SDFFE_PP0P_/QN to
           u_ingress.u_pins.u_main_gate.u_icg/ENA; 3 of 56899 endpoints miss, by 0.05152 ns in all
           fail hold/shift/FF: -0.004257 ns (at least 0), rst_pcie_n to u_pcie_reset_sync.stage1$_DFF_P_/D

On r113, the frozen top built on the mended translation partition and closed by its last fixes,
the ECO revision's top was built again (its GDS with r110's bank, its timing models with r110's bank
views) and passes the slack and electrical checks. Its ir check reads the frozen top's drop, now
taken with the ECO bank's 55.3 mW a bank (S13):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 707 s
   PASS  slack        36 of 36 items passed, 710 s
   OPEN  ir           0 of 2 items passed, 1291 s
           fail drop/VDD: 3.1329 % (at most 2), 21.9 mV at u_bank1 (322.92, 128.52)
           fail drop/VSS: 3.402 % (at most 2), 23.8 mV at u_bank0 (106.912, 126.36)

On r132, the frozen top signed off in S24, the ECO revision was judged whole at both levels. The
bank's run S25 repeated S13 on the patched copy of the current RTL (the patch applies to the same
bank RTL; the translation partition's mended RTL, which the bench also reads, comes with the copy),
with the same figures. ``make eco-patch`` gave the same patch as before byte for byte. The top's run
S26 (record of sign-off runs) passes every check that runs, the levels check on S25 through the
banks' ``report`` entry, with the frozen top's slack (+7.4 ps setup, +4.9 ps hold) and drop (1.84% /
1.62% at 55.3 mW a bank). Its frozen check does not run:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself

The ECO changes only the banks, so the ECO top's own DEF is the frozen top's, and the sign-off command
refuses to compare a layout with itself (a configuration that names the ECO top's own copy of the DEF
gets the same error). The goals ``cells_added`` and ``cells_moved`` are that check's figures and are
not measured either. Both stay as ``tool:`` rows. Standing in, ``make eco-top-views`` compares the
ECO top's LEF and netlist with the frozen top's byte for byte (``cmp``); they are equal on r132, and
the comparison fails on a copy of the netlist with one BUFx2 made a BUFx3. Flat timing across the
ECO revision's levels (F10, record of flat timing) passes.

``make handoff`` then built nothing (every stage of both revisions up to date) and collected 85
files of both revisions under ``build/handoff/``, its manifest naming commit c28d66d, clean.

On r134, the top built on the translation partition r133, the ECO bank was judged whole again
(S31, SIGNOFF PASS with S25's figures), since its bench reads the partition's RTL. ``make
eco-top-gds eco-top-views`` rebuilt the ECO top from r134's DEF, and the comparison of its LEF and
netlist with the frozen top's found them equal. A partial run of the ECO top, S32, passes slack
(+12.4 ps setup, +2.9 ps hold at FF), electrical, ir (1.84% / 1.62%) and levels, and the frozen
check stops with the same error as in S26. Flat timing across the ECO revision's levels (F12) now
misses hold on ``egr_data`` at FF by 22.5 ps, as the frozen revision's F11 does. No whole run of the
ECO top was made on r134. ``make handoff`` then built nothing and collected 85 files of both
revisions, its manifest naming commit c32dd81, clean.

First build (r103)
------------------

r103 built the revision on r81's bank, whose repair had rebuilt the column clear, with a netlist
patch that copied the synthesized cones of the credit term and the picks: 455 gates against 150,
loop -220.0 ps at the slow corner (r81 +35.7 ps), 383 router violations, and a netlist that the
checker refuted because 882 age-matrix bits read ``credit[0]`` around every pick net. The new master
and the patch above remove each of these causes.
