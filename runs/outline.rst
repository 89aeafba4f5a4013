Outline of the partitions and the top
=====================================

The outline follows the areas measured after the scan swap, with taps and macros, at the bank's
starting utilization of 62% and with the top near 3:2.

Bank
----

At SLOTS 48 (and again at 46, 62.2% in r25) the bank's floorplan holds 15,290 um2 of standard cells, taps and macros (r14, measured
by ``scripts/utilization.tcl``). At 62% that needs a core of 24,660 um2. With a core margin of
1.08 um and sizes on the 2.16 um step, the shape that keeps the top at 3:2 (below) is 205.2 x
123.12 um, whose core of 203.04 x 120.96 um starts at 62.2%.

The payload macros (16.72 x 84 um) stand flush with the north edge, so 36 um of rows run under them,
and the south-edge pin row (1,222 slots at 0.144 um from x = 6.012 um, ending at 181.8 um) fits the
width with the clock corner beside it.

Top
---

The top is built from the partitions and fixed margins:

- width: two banks, two channels of 10.8 um, the translation partition (47.52 um) and 4.32 um at each
  edge, 488.16 um;
- height: the stream strip (60.48 um), two banks, one channel and 4.32 um at the north edge,
  321.84 um;
- ratio 1.517.

The bank's shape was chosen when the translation partition was still planned at 41.04 um, for a ratio
of 1.497: the bank's width w and height h must satisfy 2w + 71.28 = 1.5 (2h + 75.6), so
w = 1.5 h + 21.06; with w h near 25,300 um2 (die) this gives h of about 123 um.

The strip of 60.48 um follows the design review's finding R10: about 1,200 signals cross it on M4 and
M6, which give 36.4 tracks per um, at 55% use. The translation partition spans both bank rows
(257.04 um); at 7,085 um2 of cells and taps and 60% it needs a core of about 11,800 um2, so it was
47.52 um wide and started at 61.3% (r18). The registered-valid arbitration and the tag hold after a
core reset raised that to 62.1% in a clean CI run, so it is now 49.68 um wide, near 59.4%, and the
top 490.32 um wide (ratio 1.52).

The outline is frozen at RTL freeze; until then it is re-derived here whenever the measured areas
move by more than two points of utilization.
