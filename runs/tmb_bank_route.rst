Bank clock tree and routing
===========================

The bank at 46 slots (placement of r25, 205.2 x 123.12 um, placed WNS -15.1 ps, loop +29.1 ps) was
taken through the clock tree, global route and detailed route with ``make route-tmb_bank``. Both
stages time and repair at the slow (SS) and fast (FF) corners, with the memories' single view in both.
After the tree, every step reads the functional constraints again with the tree marked as built, so
the port delays count from the registers' mean clock arrival, as sign-off counts them.

Clock tree
----------

- Clock wires are estimated on M5, the root is a BUFx24 and the tree is built of BUFx12.
- Skew is bounded at 40 ps. The tree builder reports 38 ps of its own (282 to 320 ps) and keeps the
  rest for routing.
- The six memory clock pins are taken off ``clk_core`` before the tree is built. Afterwards each joins
  the ungated leaf net, among the ten nearest, on which it arrives nearest the registers' mean
  (``common/cts_repair.tcl``).
- The credit counter's clock is delayed by two BUFx2 (see below).
- Setup and hold are repaired in one pass after the constraints are read again, with a hold margin of
  6 ps for the difference between the block alone and flat timing at the top, and hold buffers up to
  30% of the cells.

Result (r46 to r48)
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tree (estimated)
     - global route
     - detailed route (extracted)
   * - WNS / TNS, slow
     - -110.3 ps / -0.71 ns
     - -117.4 ps / -1.49 ns
     - -94.0 ps / -1.27 ns
   * - WNS, fast
     - +3.8 ps
     - +2.6 ps
     - +19.6 ps
   * - hold WNS, slow / fast
     - +14.1 / +1.7 ps
     - +3.8 / 0.0 ps
     - +8.0 / -0.6 ps (TNS -1.0 ps)
   * - scheduler loop, slow
     - +27.9 ps
     - +8.3 ps
     - +19.2 ps
   * - register clock arrival, slow (min / mean / max)
     - 274 / 291 / 370 ps
     - 290 / 311 / 349 ps
     - 259 / 280 / 318 ps
   * - register clock arrival, fast
     - 171 / 186 / 265 ps
     - 183 / 201 / 239 ps
     - 163 / 178 / 207 ps
   * - memory clock arrival, slow / fast
     - 299 to 370 ps / -
     - -
     - 284 to 309 ps / 183 to 207 ps
   * - cells / cell area
     - 66,116 / 11,096 um2
     - 68,166 / 11,289 um2
     - same
   * - clock buffers / hold buffers
     - 1,562 / 14,170
     - 1,562 / 15,473
     - same
   * - overflow / router violations
     - -
     - 0 tracks short (39 gcell edges over the adjusted capacity)
     - 0 (7,768 at the first iteration)
   * - wire length
     - 59,850 um of clock
     - 683,585 um
     - 550,014 um

The arrival figures are midway between early and late arrival, with the 5% derates, and count the
memories in. ``report_clock_skew`` reads far more, because it counts the clock gates, which sit about
170 ps higher in the tree than the registers.

Run times on 8 threads: the tree step 26 s (the make target about a minute with its report), global
route with repair 34 to 42 s, detailed route 11 s, fill 2 s, and the extracted report with the DEF
about 30 s. ``make route-tmb_bank`` from a placed bank takes about 2.5 minutes.

Detailed routing was run at -117 ps, past the floor of -43 ps that ``make route`` keeps
(``ROUTE_WNS_FLOOR=-120`` on the command line), because the misses below are port paths that routing
does not change.

Setup misses
------------

The misses are port paths that end in logic on this side, while the constraints give this side a
quarter of the period on the assumption that every port meets a register::

   lk_ready (in)       input external delay 638.2 after a late arrival of 336.8
   BUFx6f, INVx3, AND2x6, INVx11
   u_lookup.u_output_gate.u_icg/ENA   clocked at 180.8 ps, setup 50.1 ps   slack -117.4 (global route)

   out_credit (in)  ... five levels of logic ...
   u_master.credit[8]/D                                                     slack -47.1 (global route)

   u_lookup.lk_page[46] to lk_page[46] (out)                                slack -35.4 (global route)

- ``lk_ready`` enables the clock gate of the lookup outputs. A clock gate is clocked about 110 ps
  before the registers and ICGx1 needs 50 ps of setup, so no layout closes this path. Copying the
  gates (390 copies, r34) left it at -49 ps on the 44-slot netlist and raised the clock spread. It
  needs a register on ``lk_ready``, or a data enable in place of the clock gate, in the RTL.
- ``out_credit`` passes five levels of logic into the credit counter. The counter's clock is delayed
  by two BUFx2 after the tree (``CTS_LATE_REGISTERS``), since the paths it starts kept over 50 ps.
  On the 44-slot netlist this took the worst credit path from -51.7 to -10.7 ps at the tree. A third
  buffer made it worse (r38), because the input's hold check (minimum delay 0) then needs a hold
  buffer on the same input. A register on ``out_credit`` would end this as well.
- The ``lk_page`` outputs come from the registers behind the same clock gate.

The tree builder's own means for late inputs (``-latency_for_inputs``, r31 and r33) changed nothing.
At a skew bound of 40 ps it keeps the whole bound for routing, and at 60 ps it found nothing to gain,
because it times the ports on the ideal clock, before the constraints are read again.

Memory clocks
-------------

The memories' clock pins lie along the north edge among registers behind clock gates, and the nearest
ungated leaf is up to 96 um from payload memory 0. On the leaf whose driver was nearest (r43) the
memories arrived up to 145 ps after the registers at the tree, and on the leaf with the nearest
register (r44) no better. Trying the ten nearest leaves and keeping the one that times best (r46)
gave 299 to 370 ps against a mean of 291 ps at the tree, and 4 to 29 ps after the mean once routed
and extracted. Nets above the leaves were tried too (r45): the wire to a memory on a trunk net moved
a whole branch, and hold then failed by 139 ps on thousands of shift paths.

Hold
----

The first tree (r30, 44 slots) needed hold repair at 10,403 endpoints and stopped at the stock buffer
limit (10,853 buffers, fast hold -5.4 ps). The unrepaired tree shows why (fast corner, margin 6 ps):

.. list-table::
   :header-rows: 1

   * - endpoints under 6 ps
     - count
     - under 0 ps
   * - scan inputs (SI)
     - 6,742
     - 2,321
   * - data inputs (D)
     - 749
     - 726
   * - memory write data
     - 320
     - 320

No failing shift path runs between two registers on the same leaf net. The chains are stitched by
place and pass from one clock gate's branch to the next (slot ``alloc`` and ``ppage`` gates, the
ingress entries), and each such step carries the branches' skew and the 5% derates on their separate
parts. The memory write data need up to 50 ps, as their views ask. With the limit raised to 30% of
the cells (r35), hold closed at the tree. The translation partition, with few gated branches, needs
2,452 hold buffers against the bank's 15,473.

Earlier runs at 44 slots
------------------------

The settings were worked out on the 44-slot netlist (placement of r24, 196.56 um wide, placed WNS
-21.3 ps). There the tree stage ended at -55.9 ps (r35), global route at -62.4 ps (r37) and the routed
bank at -47.6 ps and -0.13 ns, with fast hold -2.0 ps, loop +45.1 ps, 530,196 um of wire and no
router violations (r39). The same two port paths were the only misses. Global route reads its
constraints before any wire is estimated, so they are now read again on placement estimates
(``common/route_prepare.tcl``). That moved the credit paths by 4 ps (r36 to r37).

Open
----

- The two port paths above, for the RTL, and the 46-slot loop, which fell from +29.1 ps placed to
  +19.2 ps routed.
- Fast-corner hold after extraction is -0.6 ps on a few paths. The flow has no repair after
  detailed routing yet.
- Chains ordered by clock gate within each band would save most of the hold buffers (a fifth of the
  cells). That belongs to the stitch.
- Setup repair after the tree resizes and rebuilds cells of the bank master, so the one free site
  that placement keeps beside each master cell was not checked after this stage.
- Payload memory 0 is clocked up to 29 ps late after routing. A clock buffer of its own by the
  memory, on a branch built for it, would bring it to the mean.
