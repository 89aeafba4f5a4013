Static IR drop at the top
=========================

The top's whole run S7 (layout r84) failed the static drop on VDD with 3.72% against the top's 2.0%,
at the strip's south edge, while VSS passed with 1.57%. A mesh of paired M8/M9 straps with bump rows
shared by both rails fixes the strip, but once the banks' own power is counted the drop at the
banks' middles is still over the limit on both rails.

Cause
-----

We followed the least-resistance path from the nearest feed point to each rail's worst pin through
S7's segment currents (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), taking each wire's
resistance from the check's own sheet values (0.401 ohm a square on M7 to M9). Vias, M1 and M2 are
the remainder against the pin's voltage in ``NET.voltage.csv``.

.. list-table::
   :header-rows: 1

   * - layer
     - VDD at (67.4, 3.5) um
     - VSS at (137.1, 3.8) um
   * - M9
     - 0
     - 0
   * - M8 (along the bump's row)
     - 7.7 mV over 23.6 um
     - 6.2 mV over 19.3 um
   * - M7 (down to the strip's rows)
     - 12.8 mV over 32.4 um
     - 2.3 mV over 9.6 um
   * - M6 and M5
     - 1.7 mV
     - 0.5 mV
   * - vias, M2 and M1
     - 3.9 mV
     - 2.0 mV
   * - total
     - 26.0 mV (3.72%)
     - 11.0 mV (1.57%)

M9 carries nothing on these paths, since each bump's middle feed point sits on the crossing with the
row's M8 strap. Both rails spend 6 to 8 mV along a 1.6 um M8 strap between two bumps of a row. The
difference is M7. The first VDD M8 strap lay at y = 38.58 um, 25 um further from the south edge than
the first VSS strap, so the strip's southern rows drew VDD through 32 um of 0.544 um M7 straps
against 10 um for VSS. The offset of the first VDD straps and bumps is the cause. The same offset
left the VDD pins of the translation partition 12.5 mV down (S7), from the bump column 51.7 um west
of the east edge.

S7 also counted the banks at 0 W, because no whole bank run had ended and the check then takes their
power from the Liberty views. The bank's own power check in S8 gives 41.65 mW a bank (13.5 mW of it
in the macros), 167 mW in all against the top's 61 mW. The runs below add that power by ``macro_mw``
in a copy of the power table that was not committed.

Candidates
----------

Each candidate is r84 with its M8 and M9 straps and their V7 and V8 vias deleted and rebuilt in the
DEF, with the supply pins that pdngen writes for that mesh and a power table from
``scripts/power_sources.py``. For candidates B and C the same commands run by pdngen on r84's
floorplan gave the same straps and vias, but for one partial V7 via at the east edge. Each ran
``signoff run signoff/tmb_top.toml --only ir`` alone.

- A: VSS and VDD straps in pairs, 4 um apart, every 25 um on M8 and M9, bumps of both rails in
  shared rows. Run I1 ended in an error (``VDD is not in one piece``) because the old supply pins at
  the die's edge were left in the DEF. It was not run again.
- B: pairs 3 um apart every 25 um on M8 and M9, and two more M8 pairs 7 um to each side of every
  bump row, under the pads. VSS bumps at (18.16 + 50 i, 11.08 + 50 j) um, VDD bumps at (46.16 + 50
  i, 14.08 + 50 j) um. Run I2.
- C: M8 pairs every 10 um and M9 pairs every 12.5 um with the same bump lattice, shifted so that the
  VDD bumps stand 5 um below the VSS bumps. Run I3.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - banks
     - VDD worst
     - VSS worst
     - top's own cells, VDD / VSS
   * - S7
     - r84
     - 0 W
     - 3.72%, 26.0 mV at (67.4, 3.5)
     - 1.57%, 11.0 mV at (137.1, 3.8)
     - 26.0 / 11.0 mV
   * - I2
     - r84 with mesh B
     - 41.65 mW
     - 2.36%, 16.5 mV at ``u_bank1``
     - 2.57%, 18.0 mV at ``u_bank0``
     - 9.6 / 7.4 mV, channel
   * - I3
     - r84 with mesh C
     - 41.65 mW
     - 2.28%, 15.9 mV at ``u_bank3``
     - 2.59%, 18.1 mV at ``u_bank2``
     - 9.7 / 7.8 mV

.. code-block:: text

   I2  fail drop/VDD: 2.3643 % (at most 2), 16.5 mV at u_bank1 (322.92, 128.52)
       fail drop/VSS: 2.5687 % (at most 2), 18 mV at u_bank0 (106.912, 126.36)
   I3  fail drop/VDD: 2.2769 % (at most 2), 15.9 mV at u_bank3 (322.92, 262.44)
       fail drop/VSS: 2.5896 % (at most 2), 18.1 mV at u_bank2 (106.912, 260.28)

Both meshes fix the strip. In I2 the worst VDD pin of the strip reads 7.7 mV (1.1%), against 26.0 mV
in S7, with 2.4 mV on M8 and 0.3 mV on M7. Both rails now fail at the banks instead. The check draws
a hardened partition's current at the middle of each of its supply pin shapes, so a bank's 59.5 mA
enters the top's grid along one line at the bank's middle (x = 106.92 and 322.92 um). In I2 the VDD
path to ``u_bank1`` spends 11.2 mV on M8, 2.9 mV on M7, 0.5 mV on M6 and 1.9 mV in vias. The VSS
path to ``u_bank0`` spends 4.9 mV on M8, 4.4 mV on M7 and 6.6 mV on the bank's own M6 pin, because
the nearest VSS M7 strap stands 4.9 um from that line, where the VDD strap stands 0.5 um from it.
Doubling the M8 and M9 metal (C) took only 0.6 mV off VDD and nothing off VSS, so at the banks the
drop now rests on the M7 straps and the banks' M6 pins, which the M8/M9 mesh does not change.

Fix
---

We keep mesh B. It holds the strip's VDD at 7.7 mV where C reads 9.7 mV, and C's second mesh took
only 0.6 mV off the banks with twice the V7 vias. Mesh B is built by ``flow/tmb_top/pdn.tcl``
(``BUMP_COLUMN_OFFSET`` and ``BUMP_ROW_OFFSET`` in ``flow/tmb_top/config.mk``). On r84's floorplan
it leaves the M5, M6 and M7 straps as they were. The plan's 16 um pads on a 50 um pitch for each
rail stay, and every bump sits on a crossing of its own straps. Both rails share the bump rows, and
their straps reach each edge of the die within 3 um of each other. The power table is written by
``scripts/power_sources.py`` from the plan, and from the top's final DEF it gives the same table and
stops if a bump is not on a crossing of its own straps. It stopped as intended on r84's DEF and on
mesh C's.

Still open
----------

- The top has not been rebuilt with mesh B. The floorplan stage changes with it, so the top will be
  placed and routed again and must be judged whole again.
- With the banks' power, mesh B leaves 2.36% on VDD and 2.57% on VSS at the banks' middles. Closing
  that needs the M7 straps or the banks' pins changed, which this work left alone.
- drc was not run on either mesh. M8 straps stand 1.4 um apart, against the deck's wide-metal
  spacing of 1.0 um, and use the via arrays of r84.
- The translation partition's ir run (I5) had not ended when this record was written. Its figure is
  still S4's.

Partitions
----------

The partitions' layouts did not change, so their own drops, which add to the top's at their pins, are
those of S8 and S4. The bank's ir ran again alone on a copy of its build (r81) as run I4.

.. code-block:: text

   I4  PASS  ir           2 of 2 items passed, 2692 s
       drop/VDD 0.35029 % (at most 0.5), 2.45 mV at u_record.u_ram (199.924, 107.952)
       drop/VSS 0.36357 % (at most 0.5), 2.54 mV at u_record.u_ram (199.924, 107.952)

.. list-table::
   :header-rows: 1

   * - level
     - run
     - VDD
     - VSS
   * - ``tmb_bank`` (r81)
     - I4
     - 0.35%
     - 0.36%
   * - ``tmb_xlat`` (r82)
     - S4
     - 0.33%
     - 0.26%

With mesh B and the banks' power, a bank's pins sit 2.36% (VDD) and 2.57% (VSS) down at the top, so
the two levels add up to about 2.7% and 2.9% against the 2.5% that the requirements allow per rail.
The translation partition's pins sit 0.6% (VDD, 4.0 mV) and 0.4% (VSS, 2.8 mV) down in I2, about 0.9%
with its own drop.

Drop with the partitions' power (r113 to r123)
----------------------------------------------

With each partition's power from its own sign-off run in the top's configuration (55.3 mW a bank,
15.1 mW for the translation partition), the ir check on r113 read 3.13% on VDD at ``u_bank1`` and
3.40% on VSS at ``u_bank0`` (record of r113). A bank's 79 mA enter the top's grid along its middle
line, from the middle of each of its 29 M6 pins of a rail. Three places took the drop on mesh B:

- M6: the nearest VSS M7 strap stood 4.9 um from the middle line (VDD 0.5 um), and the pins are
  0.288 um wide.
- M8: the current crossed up to 25 um of M8 to the nearest bump column of its rail. Mesh B has four
  1.6 um straps of a rail in 50 um of height (the bump row's pair, the two beside it and the pair
  between rows); mesh C's pairs every 10 um had five, which is why C gained little.
- M9 and the bump: from the M8 straps, the current runs along the bump column's M9 strap to the
  feed points.

Candidates, each r118's routed top (the same layout as r113) with its supply grid rebuilt by a
candidate ``pdn.tcl``. The rebuild removed the supply wires and pins, ran the script, and put the
routed signal nets back into the DEF; the same steps with the committed script gave r118's grid
byte for byte. Each ran ``signoff run signoff/tmb_top.toml --only ir`` alone, with the partitions'
power above.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD worst
     - VSS worst
   * - r113 (record of r113)
     - mesh B: 1.6 um M8/M9 pairs every 25 um, two more M8 pairs beside each bump row, M7 straps
       alternating every 5.4 um
     - 3.13%, 21.9 mV at ``u_bank1``
     - 3.40%, 23.8 mV at ``u_bank0``
   * - I6
     - M7 in VSS/VDD pairs 1.5 um apart astride each bank's middle line; 2.0 um M8 pairs every
       6.25 um; 2.0 um M9 pairs every 12.5 um; bump columns of mesh B
     - 2.00%, 14.0 mV at ``u_bank3``
     - 1.73%, 12.1 mV at ``u_bank0``
   * - I7
     - as I6, with M9 pairs every 6.25 um and the bump columns moved 6.24 um west
     - 1.84%, 12.9 mV at ``u_bank2``
     - 1.62%, 11.3 mV at ``u_bank1``

.. code-block:: text

   I6  pass drop/VDD: 1.9969 % (at most 2), 14 mV at u_bank3 (322.92, 262.44)
       pass drop/VSS: 1.7317 % (at most 2), 12.1 mV at u_bank0 (106.912, 126.36)
   I7  pass drop/VDD: 1.8437 % (at most 2), 12.9 mV at u_bank2 (106.92, 262.44)
       pass drop/VSS: 1.621 % (at most 2), 11.3 mV at u_bank1 (322.912, 126.36)

The I7 bump columns put each bank's middle line 17 um from the nearest VDD column and 5 or 11 um
from the nearest VSS column; with mesh B's columns bank 1's line stood 23.2 um from a VDD column.
Following the largest currents from ``u_bank3``'s worst VDD pin to its feed point in I7 spends
2.1 mV in 0.75 um of the bank's M6 pin, 1.3 mV on M7, 7.6 mV over 19.1 um of M8 and the rest in
vias, so M8 between the bank's line and the bump column still takes most of the drop. M8 straps
cannot be wider than 2.0 um, and a pitch of 6.25 um leaves 1.25 um between pairs.

I7's grid is the committed one (``flow/tmb_top/pdn.tcl``, ``M7_PAIR_OFFSET``,
``BUMP_COLUMN_OFFSET``), and ``scripts/power_sources.py`` writes the power table for its bumps;
on I7's DEF it gives the same table. The top was built again on it (r123), and the ir figure that
stands is that of the top's whole run (below).
