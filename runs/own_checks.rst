Own checks of the Vt mix, the top's channels and the clock across levels
========================================================================

Reinosa-TMB is signed off level by level, and the sign-off command does not measure three of the
specification's targets: the SLVT share, the width of the top's channels, and how the clock reaches
the registers of different levels. We cover them with three checks of our own. Each reads the
layout databases, prints one line per figure with its limit, and ends with a PASS or FAIL line. A
missing database, a figure that cannot be read or a figure over its limit makes it exit non-zero.
``make own-checks`` runs all three (``scripts/checks.mk``) and fails if any of them fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Limit
     - Database read
   * - SLVT share
     - ``make check-slvt``
     - 28% of the cells of each level and of the chip (the specification's)
     - each level's routed database
   * - top channels
     - ``make check-channels``
     - 12 um (the specification's, Floorplan, Main sizes)
     - the top's placed database
   * - clock across levels
     - ``make check-clock-levels``
     - 25 ps between the levels' mean register arrivals at each corner, derived below
     - each partition's routed database, and the top's routed database or, before routing, its
       tree database

A limit can be tightened for a trial (``SLVT_LIMIT_PCT``, ``CHANNEL_LIMIT_UM``,
``CLOCK_OFFSET_LIMIT_PS``), and a looser value makes the check fail.

The figures below were read on the bank routed in r48, the translation partition routed in r51 and
the top placed in r27 (488.16 x 321.84 um, 64,734 placed cells). The r54 top (490.32 um wide) was not
at hand.

SLVT share
----------

Each level's cells are counted by master name (``_SL``, ``_L``, ``_R``). Taps, fill and end caps are
left out, as in the placement figures. A cell of no known flavour fails the check. The chip adds the
top's own cells to each partition's count times its copies, which the top's database gives by query
(four ``tmb_bank``, one ``tmb_xlat``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Share
   * - ``tmb_bank`` (r48)
     - 68,166
     - 0
     - 0.0%
   * - ``tmb_xlat`` (r51)
     - 51,859
     - 0
     - 0.0%
   * - ``tmb_top`` (r27, placed only)
     - 64,734
     - 0
     - 0.0%
   * - chip
     - 389,257
     - 0
     - 0.0%

The check reads ``build/<level>/route.odb``, so it fails today on the top, which is not routed::

   FAIL tmb_top: build/tmb_top/route.odb is missing
   FAIL chip: the top's count is missing, so the chip is not counted
   SLVT CHECK FAIL: 2 items

The figures of the top and the chip in the table come from the same check with the top's placed
database named on the command line.

Top channels
------------

The partitions are found as the top's block instances. Each looks east, west, north and south to the
nearest partition whose box overlaps its own along that side. With none, it faces the stream strip
(south, when top-level logic cells lie below it) or the die edge. The strip's upper edge is the top
of its highest logic cell under the partition, since rows and taps run through every channel. Each
pair of partitions is reported once.

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
   * - between the bank columns, between the rows, bank1 and bank3 to the translation partition
     - 10.80
   * - lower row and translation partition to the strip
     - 2.16
   * - west, north and east die edges
     - 4.32

All 15 gaps are within 12 um and the check passes. The lower row stands directly on the strip, and
the 2.16 um is the macro halo under it (2 um, rounded up to whole rows).

Clock arrival across levels
---------------------------

For every level we time ``clk_core`` at the slow and fast corners, in one session a database, with
the level's functional constraints, extracted parasitics (placement estimates for a database before
routing) and the standard cells of the corner. Each register's arrival is taken midway between its
early and late arrival, as the port budgets count it. Memories and clock gates are left out. A
partition's figures are its insertion delay from its clock port. At the top, each copy's registers
arrive at the top's arrival at its clock pin plus that insertion delay, and the top's own registers
arrive at their own time.

Neither the specification (Clocking) nor the timing constraints note states a limit, so we derive
one. The partition budgets split each crossing cycle between the two levels and the top's wire on
the assumption that the clock reaches the registers at both ends together (Reinosa-TMB timing
constraints, Partition port budgets). Each level times its own registers' departure from its own
mean, but an offset between two levels' means is seen only by the top, through the partitions'
views, whose insertion delay is that of the database that they were written from (a view of a
placed partition has no tree in it). The only allowance that the constraints leave for clock error that the
timing does not see is the setup uncertainty, 25 ps. We therefore hold the mean arrivals of the
top's own registers and of each partition copy within 25 ps of one another, at each corner. The
spread over every register of the hierarchy is printed too but not judged, because its part inside
a level is that level's own skew.

Partition figures, from their own routed databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Slow min / mean / max (ps)
     - Fast min / mean / max (ps)
   * - ``tmb_bank`` (r48)
     - 16,544
     - 258.8 / 279.6 / 317.8
     - 162.9 / 177.6 / 196.3
   * - ``tmb_xlat`` (r51)
     - 7,465
     - 281.6 / 288.6 / 298.8
     - 173.9 / 179.3 / 190.5

These agree with the routing records, except the bank's fast maximum, which was 207 ps there with
payload memory 0 counted among the registers.

The top has no clock tree yet, so the check fails, as it must, until ``build/tmb_top/cts.odb`` or
``route.odb`` exists::

   FAIL the top's clock tree is missing: build/tmb_top/route.odb is not built
   CLOCK LEVEL CHECK FAIL: 1 items

On the placed top (r27) named on the command line it says
``FAIL the top's clock tree is missing: build/tmb_top/place.odb has no buffer on clk_core``.

To run the top's half once, we built a tree on a copy of r27 in a scratch session of the router
(``clock_tree_synthesis`` with the bank's root and leaf buffers and a 40 ps skew bound, not the
flow's settings). The partitions were read by their placed abstracts, whose clock pins carry the
load of every register rather than a tree's first buffer, and the check read the same views. Its
figures are not the design's. At the slow corner the tree reached the partitions' clock pins 31 to
63 ps before the mean of the top's own registers, with no allowance for the partitions' own
insertion delay of 280 to 290 ps, so the check failed on a real offset:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's own registers, mean (ps)
     - Latest partition copy, mean (ps)
     - Offset (ps)
     - Whole hierarchy, min to max (ps)
   * - slow
     - 1081.1
     - 1330.2 (``u_bank1``)
     - 249.1
     - 1067.1 to 1368.3
   * - fast
     - 665.3
     - 756.0 (``u_bank1``)
     - 90.8
     - 652.6 to 774.8

::

   FAIL slow: mean arrivals from 1081.1 (tmb_top) to 1330.2 ps (u_bank1), 249.1 ps apart (limit 25.0 ps)
   FAIL fast: mean arrivals from 665.3 (tmb_top) to 756.0 ps (u_bank1), 90.8 ps apart (limit 25.0 ps)

A tree for the top has to reach each partition's clock pin earlier by that partition's insertion
delay, which the specification's Clocking section asks for. We also fed the check the same figures with each copy's
clock pin moved earlier by its offset. It then passed, at 5.0 ps (slow) and 8.0 ps (fast), so the
passing branch has been seen as well.

Clock-path slew
---------------

No constraints file of any level or mode sets ``set_max_transition -clock_path``, and none sets a
transition limit at all. The requirements ask for our own measurement of the slew at every clock
tree pin only where the constraints set that limit, so we wrote no script for it. The slew at the
registers' clock pins is judged by the sign-off command.

Floorplan and scan targets
--------------------------

Starting utilization (62% in a bank, 60% in the translation partition), the scan chains and the
other floorplan targets are held by ``make check-floorplan`` on the placed levels, and are not
repeated here. Its SLVT line reads the placement figures. The check above reads the routed
databases and adds the chip.

Failing demonstrations
----------------------

``make own-checks-spoiled`` runs each check on a bad input and fails unless the check fails. The
results below were made with the r48, r51 and r27 databases and the scratch tree named on the
command line::

   make own-checks-spoiled FINAL_ODB.tmb_bank=... FINAL_ODB.tmb_xlat=... \
     FINAL_ODB.tmb_top=build/tmb_top/place.odb CLOCK_ODB.tmb_top=build/owncheck/scratch/top_cts.odb

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - SLVT share
     - r51 with every third logic cell swapped to its SLVT master (17,286 cells)
     - ``FAIL tmb_xlat: SLVT 17286 of 51859 cells, 33.3% (limit 28.0%)``, exit 1. The chip line
       reads 4.4% and passes, since one copy of the partition is a small part of the chip.
   * - top channels
     - r27 with ``u_bank1`` moved 3.24 um east
     - ``FAIL u_bank0 east to u_bank1: 14.04 um (limit 12.00 um)``, exit 1. The channel to the
       translation partition narrowed to 7.56 um and passed.
   * - clock across levels
     - the top missing, and the scratch tree with its limit at 0 ps
     - the two failures above, exit 1, and the same offset lines against 0 ps

Open items
----------

- The top is not routed, so the SLVT check fails on the top and the chip, and the clock check on
  the top's missing tree. Both are real failures of ``make own-checks`` until the top is routed.
- Until the partitions' views of each corner are built, the top's session reads their placed
  abstracts, which are slow only, at the fast corner too (for the clock pins' loads).
- The channels were measured on r27. The r54 top is 2.16 um wider, with the same channel settings.
