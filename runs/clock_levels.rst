Clock arrival across the levels
===============================

``clk_core`` reaches the top's own registers through the top's tree, which waits at its root behind a
chain of BUFx4 delay buffers, and reaches each partition copy through a trunk of its own to the
partition's clock pin and then the partition's tree. The own check of clock arrival across the levels
holds the mean arrival of the top's own registers and of every partition copy within 25 ps at each
corner. On r84 it read 43.6 ps at the slow corner and 19.6 ps at the fast one, with every partition
early at the slow corner.

Where the delay goes
--------------------

We timed ``clk_core`` in each routed database (r81, r82, r84) in an OpenROAD session of its own for
each corner, with the level's functional constraints and the sign-off run's parasitics, and split the
path to every register into cell delay (a buffer's or clock gate's input to its output) and wire delay
(a driver's output to the next input). Times are midway between early and late arrival, in ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow: cells + wires
     - Fast: cells + wires
     - Wire share slow / fast
     - Depth and cells on the path
   * - ``tmb_bank`` tree (r81)
     - 285.5 = 240.6 + 45.0
     - 177.5 = 135.0 + 42.5
     - 15.8% / 23.9%
     - 6 to 8: BUFx24 root, 4.6 BUFx12, 1.5 BUFx24, 0.8 clock gates
   * - ``tmb_xlat`` tree (r82)
     - 275.4 = 226.4 + 49.0
     - 176.0 = 130.2 + 45.8
     - 17.8% / 26.0%
     - 6 to 8: BUFx24 root, 3.7 BUFx12, 2.3 BUFx24, 0.6 clock gates
   * - top's own registers (r84)
     - 573.9 = 524.9 + 49.0
     - 344.8 = 300.1 + 44.7
     - 8.5% / 13.0%
     - 18 to 19: 11 BUFx4 at the root, then BUFx24, BUFx12 and clock gates
   * - trunk to ``u_bank0`` (r84)
     - 274.4 = 243.0 + 31.4
     - 167.8 = 141.1 + 26.6
     - 11.4% / 15.9%
     - 9: BUFx24, BUFx12 midway, 6 BUFx4, BUFx12 at the pin
   * - trunk to ``u_bank1``
     - 250.9 = 188.9 + 62.0
     - 165.7 = 109.3 + 56.4
     - 24.7% / 34.0%
     - 6, with 3 BUFx4
   * - trunk to ``u_bank2``
     - 251.7 = 207.1 + 44.7
     - 159.2 = 120.1 + 39.2
     - 17.8% / 24.6%
     - 7, with 4 BUFx4
   * - trunk to ``u_bank3``
     - 271.1 = 179.4 + 91.7
     - 188.2 = 103.2 + 85.0
     - 33.8% / 45.2%
     - 5, with 2 BUFx4
   * - trunk to ``u_xlat``
     - 262.0 = 193.1 + 68.9
     - 174.7 = 111.5 + 63.2
     - 26.3% / 36.2%
     - 6, with 3 BUFx4

A cell's delay grows 1.72 (BUFx4 delay buffers) to 1.80 (BUFx12 in the trees) times from fast to slow,
and 1.75 to 2.06 for the clock gates. A wire's delay is the same at both corners within 10%, because
both corners read one set of parasitics. The delay buffers sit side by side, so they add cell delay
only, while the trunk's two stretches of 45 to 225 um each, whose delay grows with the square of
their length, added 31 to 92 ps of wire.

Adding a partition's tree to its trunk and taking off the top's own path leaves each copy with more
wire delay and less cell delay than the top's own registers:

.. list-table::
   :header-rows: 1

   * - Copy
     - Wire delay more than the top's
     - Cell delay, slow / fast
     - Offset, slow / fast
   * - ``u_bank0``
     - +27.4
     - -41.3 / -24.0
     - -13.9 / +0.4
   * - ``u_bank1``
     - +58.0
     - -95.4 / -55.8
     - -37.4 / -1.6
   * - ``u_bank2``
     - +40.7
     - -77.2 / -45.0
     - -36.5 / -8.0
   * - ``u_bank3``
     - +87.7
     - -104.9 / -61.9
     - -17.2 / +20.9
   * - ``u_xlat``
     - +68.9
     - -105.4 / -58.4
     - -36.5 / +5.9

A delay buffer moves the cell part of both corners in the ratio of about 1.75, so the best that
buffers can do for a copy with a wire excess W is about -0.27 W at the slow corner and +0.27 W at the
fast one. The tree stage balanced near the fast corner, so the copies with the most wire (``u_xlat``,
``u_bank1``, ``u_bank2``) were left 36 to 37 ps early at the slow corner, and their slow/fast ratio
(1.52 to 1.62) is below the top's (1.66). Figures here rest on the sign-off parasitics; the own check,
which extracts with the flow's rules, read 43.6 and 19.6 ps on the same databases.

Trunk with repeaters (tried, not in the flow)
---------------------------------------------

A trunk that carries little more wire delay than a tree was built in ``common/cts_repair.tcl`` and
measured at the tree stage only (r90, r92). It is not in the flow: its route (r91) stalled on the M7
pairs before the top's route took them apart, and the partitions' timing views were then found to
hold no wire delay (record "Partition timing views without wires"), which changes the hold repair
that the next section counts. It is the first candidate for the top's next layout. The change:

- Each branch runs along the strip from the trunk buffer and then up to the pin, with a BUFx12
  repeater every 40 um (r90) or 50 um (r92) where the top has rows, and one before each stretch
  without rows. The partitions' own trees and the top's tree are left as they were.
- After the delay buffers, each pin buffer takes the size (BUFx4 to BUFx24) that brings its
  partition nearest the top's own registers at both corners, since one BUFx4 moves a copy by about
  24 ps at the slow corner.
- The cap on delay buffers is 16, so that it no longer decides the root's count (r84 used 11 of 12).

The script is read by every level's tree stage, so it would rebuild both partitions from their tree
stage, and the top from its floorplan. The partitions take no branch of this code.

At the tree stage of r90 the wire delay from the clock port to each partition pin (placement
estimates, 10.5 ps of it on the port's own net) fell from 31.5 to 87.5 ps to 20.0 to 48.7 ps. The rest of
``u_bank2`` and ``u_bank3``'s wire is the 120 um up the channel between the columns, which has no
rows for a repeater.

Results
-------

The own check was run on the tree database of each run (``make check-clock-levels
CLOCK_ODB.tmb_top=build/tmb_top/cts.odb``), with the partitions' routed databases of r81 and r82 and
placement estimates at the top. Offsets are each copy's mean arrival less the top's own, in ps.

.. list-table::
   :header-rows: 1

   * - Copy
     - r84 tree, slow / fast
     - r90 tree (40 um), slow / fast
     - r92 tree (50 um), slow / fast
     - r84 routed, slow / fast
   * - ``u_bank0``
     - -7.1 / +5.2
     - -4.4 / +2.0
     - -4.1 / +2.2
     - -11.0 / +2.6
   * - ``u_bank1``
     - -33.9 / 0.0
     - -8.9 / +3.8
     - -7.2 / +4.6
     - -37.3 / -1.6
   * - ``u_bank2``
     - -20.2 / +3.8
     - -2.8 / +8.8
     - -15.6 / +2.2
     - -33.7 / -5.9
   * - ``u_bank3``
     - -11.8 / +23.4
     - -17.9 / +6.3
     - -13.0 / +7.3
     - -25.2 / +13.8
   * - ``u_xlat``
     - -34.8 / +5.1
     - -11.8 / +6.8
     - -10.2 / +7.6
     - -43.6 / -0.6
   * - spread (limit 25)
     - 34.8 / 23.4, fails
     - 17.9 / 8.8, passes
     - 15.6 / 7.6, passes
     - 43.6 / 19.6, fails
   * - top's own mean
     - 569.4 / 341.0
     - 594.2 / 355.4
     - 594.4 / 355.5
     - 572.7 / 342.9
   * - hold buffers at the tree step
     - 13,673
     - 14,476
     - 14,375
     - 13,673 (18,864 after the ECO)

With repeaters every 50 um (r92) the branches hold one repeater fewer each but ``u_bank0``'s, the
pin buffers settle on other sizes, and the spread is a little smaller. The committed setting is 50 um.

The tree stage of r90 reported::

   cts_repair: u_bank3/clk_core has 6 repeaters from the trunk
   cts_repair: clk_core tree delayed by 12 buffers, branches by u_bank0 8 u_bank1 3 u_bank2 5 u_bank3 0
     u_xlat 2, pin buffers u_bank0 BUFx10 u_bank1 BUFx10 u_bank2 BUFx6f u_bank3 BUFx24 u_xlat BUFx10:
     slow u_bank0 -2.6, fast u_bank0 +2.8, ... slow u_bank3 -13.0, fast u_bank3 +8.5, slow u_xlat -7.4,
     fast u_xlat +8.7
   ok   slow: mean arrivals from 576.4 (u_bank3) to 594.2 ps (tmb_top), 17.9 ps apart (limit 25.0 ps)
   ok   fast: mean arrivals from 355.4 (tmb_top) to 364.2 ps (u_bank2), 8.8 ps apart (limit 25.0 ps)

The rebuilt partitions (their tree stage reads the changed script) came out byte for byte as r81 and
r82, and the top's placement as r84's. Every partition pin now arrives 19 to 50 ps later at the slow
corner than in r84, because the repeaters add cells, so the top waits one more delay buffer and its
own registers' mean is 25 ps later.

Hold
----

We traced every hold buffer of the top's tree stage to the pins that it pads, and timed the worst
hold path into each of them at the fast corner. These runs timed the partitions by views without
wires, which put the banks' outputs up to about 95 ps early; with the views fixed the same top's
tree step padded 5,157 endpoints with 8,852 buffers (r102), so the counts below overstate the need:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints, r84
     - Endpoints, r90
   * - bank ``out_`` pins into the top's egress buffer registers
     - 8,134
     - 8,121
   * - inside the logic before such a register (no path ends there)
     - 1,180
     - 1,131
   * - ``ing_`` inputs into the ingress registers
     - 139
     - 180
   * - shift paths into a scan input, from a top register or a ``scan_`` input
     - 243
     - 234
   * - scan and ATS outputs, and top register to top register
     - 18
     - 15

The bank's outputs need the padding at the slow corner. The partition's clock path and the top's own
split at the clock port, so the timer gives them no common path, and the 5% derates open about 60 ps
between an early launch and a late capture over some 590 ps of clock. From the slow hold report of
r90's tree stage, after the padding::

    284.9  284.9   clock network delay (propagated)
    265.9  550.8 v u_bank2/out_data[102] (tmb_bank)
     92.1  672.4 v rebuffer3074/Y (BUFx2_ASAP7_75t_L)
    645.3  645.3   clock network delay (propagated)
      0.0  653.3   clock reconvergence pessimism
           15.9   slack (MET)

Bringing the partitions level with the top's own registers does not change that, and the longer
trunk lengthens the clock on both sides, so the tree step added 803 more buffers. Fewer would need a
shorter clock at every level, for example shallower partition trees, which rebuilds every level.

Routing
-------

r91 routed the tree of r90. Global routing ended with no gcell edge short, and detailed routing
stalled as r83, r85 and r86 did: 35,986, 17,875 and 17,378 violations in its first three iterations, of which
16,916 were shorts on M7 between 146 pairs of signal nets over the lower banks. No net of the clock
trunk was among them. The run was stopped. The tree of r92 was not routed, because the machine's
load kept its routing from starting in time. The offsets after routing, ``make check-clock-levels``
on a routed top and the top's views with the new trunk are therefore not measured, and the routed
r84 stays the top's last layout.

r108
----

``make check-clock-levels`` on r108's routed top (the partitions of r107) fails at the slow corner:

.. code-block:: text

   u_bank1 (tmb_bank) slow: clock pin at 242.0 ps, registers at 497.2 / 515.3 / 551.8 ps, mean -50.6 ps after the top's own
   u_xlat (tmb_xlat) slow: clock pin at 254.7 ps, registers at 511.6 / 519.9 / 533.8 ps, mean -46.0 ps after the top's own
   FAIL slow: mean arrivals from 515.3 (u_bank1) to 565.9 ps (tmb_top), 50.6 ps apart (limit 25.0 ps)
   ok   fast: mean arrivals from 332.9 (u_bank1) to 349.2 ps (u_bank3), 16.2 ps apart (limit 25.0 ps)

Every partition's registers arrive 17 to 51 ps before the top's own at the slow corner, bank1 the
earliest, and the whole hierarchy's registers spread over 89.4 ps.

r111
----

On r111 the check fails at both corners, worse than on r108:

.. code-block:: text

   u_bank1 (tmb_bank) slow: clock pin at 256.6 ps, registers at 511.8 / 529.9 / 566.4 ps, mean -62.7 ps after the top's own
   u_bank2 (tmb_bank) slow: clock pin at 323.1 ps, registers at 578.3 / 596.4 / 632.9 ps, mean 3.8 ps after the top's own
   FAIL slow: mean arrivals from 529.9 (u_bank1) to 596.4 ps (u_bank2), 66.5 ps apart (limit 25.0 ps)
   FAIL fast: mean arrivals from 335.6 (u_bank1) to 383.0 ps (u_bank2), 47.4 ps apart (limit 25.0 ps)

bank2's clock pin now sees the clock 69 ps later than on r108 at the slow corner. At the tree
stage's estimates the branches were balanced as on r108 (slow offsets from -23.4 ps for bank1 to
-8.4 ps for bank2 on r111, -16.3 to +5.7 ps on r108); after routing bank1 came 39 ps earlier and
bank2 12 ps later than estimated, where on r108 both came earlier. r111 moved the partitions' clock
pin buffers to 3 um outside their pins, so bank2's stands in the channel, and the channel's wires
are now the crossings' trunks; that this lengthens bank2's branch is likely but not traced.

r113
----

The check on r113 (the top on r112's translation partition) reads nearly what r111 did:

.. code-block:: text

   u_bank1 (tmb_bank) fast: clock pin at 165.3 ps, registers at 325.9 / 340.1 / 360.3 ps, mean -15.3 ps after the top's own
   u_bank2 (tmb_bank) fast: clock pin at 210.9 ps, registers at 371.6 / 385.8 / 405.9 ps, mean 30.4 ps after the top's own
   FAIL slow: mean arrivals from 535.9 (u_bank1) to 600.3 ps (u_bank2), 64.4 ps apart (limit 25.0 ps)
   FAIL fast: mean arrivals from 340.1 (u_bank1) to 385.8 ps (u_bank2), 45.7 ps apart (limit 25.0 ps)

Bank2's clock pin still sees the clock 45.6 ps after bank1's at the fast corner. Flat timing passes
on r113 (F6), so the spread costs no slack there, but the item stays open against our own limit.

What was not checked
--------------------

- Offsets after routing. On r84 the own check read every partition 3 to 14 ps earlier at the slow
  corner after routing than on the tree database (2 to 10 ps at the fast one), the most on
  ``u_bank2`` and ``u_bank3``, whose branches climb the channel between the columns. The same shift
  on r90 would take the slow spread to about 31 ps. The repeated branches should move less, but
  that is not shown. On r84 the trunk's stages differed by at most 5 ps between the tree stage's
  estimates and the sign-off parasitics, while the own check's extraction put ``u_bank3``'s pin 10 ps
  earlier than the sign-off parasitics do.
- Flat timing across the levels and the sign-off command's timing on the new trunk.
- The clk_pcie trunk to the translation partition has no repeater (its pin is beside the root).

Delay steps on r132's trunks (reckoned, not built)
--------------------------------------------------

The own check on r132 reads each copy's mean arrival against the top's own registers: at SS bank0
-18.9, bank1 -55.8, bank2 +6.5, bank3 -33.8 and the translation partition -62.8 ps; at FF -1.7,
-15.8, +28.5, +10.6 and -23.0 ps. Adding or taking away BUFx4 delay buffers (about 25.5 ps at SS and
14.6 ps at FF each) on the trunks and on the top's own root chain moves a copy at both corners in that
ratio. Over every set of -3 to +4 buffers for the six clock paths, the smallest spread is 25.6 ps at
SS and 25.2 ps at FF, just over the 25 ps limit. The cheapest such set changes five buffers (one off
the top's root chain, two off bank2's trunk, one more on bank1's and on the translation partition's),
and moves the crossings that were repaired against the present arrivals. So the spread needs a new tree at
the top, with trunks that carry less wire delay, rather than delay steps on the routed top.
