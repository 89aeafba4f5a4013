Translation partition clock tree and routing
============================================

The translation partition (placement of r26, 47.52 x 257.04 um, 48,692 placed cells, placed WNS
+0.8 ps) was taken through the clock tree, global route and detailed route with
``make route-tmb_xlat``, with the bank's settings. It has no memories and no registers clocked late
on purpose. Each clock gets a tree of its own.

Result (r49 to r51)
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tree (estimated)
     - global route
     - detailed route (extracted)
   * - WNS / TNS, slow
     - -23.7 ps / -3.85 ns
     - -33.8 ps / -4.92 ns
     - -25.5 ps / -3.00 ns
   * - WNS, fast
     - +67.8 ps
     - +63.9 ps
     - +70.0 ps
   * - hold WNS, slow / fast
     - +17.7 / +2.1 ps
     - +17.8 / +0.8 ps
     - +22.0 / +3.1 ps
   * - ``clk_core`` register arrival, slow (min / mean / max)
     - 289 / 295 / 306 ps
     - 311 / 317 / 333 ps
     - 282 / 289 / 299 ps
   * - ``clk_pcie`` register arrival, slow
     - 193 / 195 / 198 ps
     - 204 / 208 / 213 ps
     - 185 / 189 / 192 ps
   * - cells / cell area
     - 50,663 / 7,667 um2
     - 51,859 / 7,777 um2
     - same
   * - clock buffers / hold buffers
     - 589 / 1,389
     - 589 / 2,452
     - same
   * - overflow / router violations
     - -
     - 0 tracks short (2 gcell edges over the adjusted capacity)
     - 0 (4,748 at the first iteration)
   * - wire length
     - 16,654 um of clock
     - 422,895 um
     - 325,763 um

Run times on 8 threads: the tree step 33 s, global route with repair 25 s, detailed route 7 s, fill
1 s. Global route ended within the floor of -43 ps, so detailed routing followed without an override.

Setup misses
------------

Every failing path starts at ``lk_valid[b]`` and ends in the lookup's input registers
``u_core.in_slot[b]`` and ``u_core.in_key[b]``, whose load enable it is::

   lk_valid[2] (in)     input external delay 638.2 after a late arrival of 309.8
   BUFx6f, BUFx3, AND2x6 to 22 loads, AO32x1, hold buffer 23.4
   u_core.in_slot[2][0]/D     clocked at 267.3 (early), setup 16.9        slack -25.5

The enable fans out to every bit of the lane's input, which takes about 100 ps of this side's quarter
period. The tree then takes another 40 ps, because the launch counts from the reference register's
late arrival and the capture from an early one, 5% either way. The hold buffer on the same pin comes
from the lane's data inputs (``lk_page``, ``lk_pasid``), whose minimum input delay of 0 fails hold
against a capture register clocked after the mean.

The earlier netlist (placement of r22, r40 to r42) failed on the same paths, by -31.6 ps and
-2.83 ns routed.

Open
----

- The input registers could load every cycle with a separate valid flag, or ``lk_valid`` could be
  registered first. Both are RTL changes.
- A minimum input delay nearer a register's clock-to-output would free the data pins of hold
  buffers. That is a change to the constraints.
