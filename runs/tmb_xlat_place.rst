Translation partition placement
===============================

The translation partition was placed once its core module was in (r18), at the slow corner with its
functional constraints. It synthesized to 43,834 cells and 9,983 registers and placed at 48,330 cells.
Its outline was measured at 7,085 um2 of cells and taps after the scan swap; at 60% that is a core of
about 11,800 um2, so the partition is 47.52 x 257.04 um (core 45.36 x 254.88 um), starting at 61.3%.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - target
   * - WNS ``clk_core``
     - -165.8 ps
     - -43 ps
   * - WNS ``clk_pcie``
     - -88.7 ps
     - -50 ps
   * - register to register
     - -62.4 ps (``clk_core``), +16.4 ps (``clk_pcie``)
     -
   * - registers to outputs
     - -4.8 ps (``lk_ready``)
     -
   * - hold, ideal clocks
     - +11.2 ps
     -
   * - chains
     - 2,487, 2,487, 2,487 on ``clk_core``; 2,522 on ``clk_pcie``
     - 2,500 at most

Worst paths
-----------

- ``rst_core_n`` to the core-side registers, -165.8 ps, and ``rst_pcie_n`` to ``u_pcie.u_tags.state``,
  -88.7 ps. Each reset input fans out to every register of its side within a quarter of the period,
  as the bank's did before its reset input register was added. The same register is needed here.
- ``u_core.in_taken`` to ``u_core.decide_match``, -62.4 ps: the lookup's compare against all 64
  entries, through the round-robin choice of the bank, in one cycle.
- ``u_core.entry_state`` to ``u_core.candidate``, -46.4 ps.

The scan outputs first missed by 57 ps, because the chains ended at the west edge while the scan pins
are on the south edge. The stitch now cuts the bands by width for this partition (``SCAN_PIN_EDGE
south``), so each chain runs north and back, and the scan outputs meet.

Chains from the package (r22)
-----------------------------

The ``clk_pcie`` side held 2,522 flops, 22 more than one chain may hold, so the package now gives the
partition six ``clk_core`` and two ``clk_pcie`` chains. The flow takes the counts from the package
(``SCAN_CHAINS`` in ``flow/*/config.mk``), and the partition was placed again on the newer RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r22
   * - WNS ``clk_core`` (``rst_core_n``)
     - -165.8 ps
     - -154.4 ps
   * - WNS ``clk_pcie`` (``rst_pcie_n``)
     - -88.7 ps
     - -104.2 ps
   * - register to register (``u_core.in_taken`` to ``u_core.decide_match``)
     - -62.4 ps
     - -69.1 ps
   * - registers to outputs (``lk_ready``)
     - -4.8 ps
     - -17.4 ps
   * - chains
     - 3 x 2,487 and 2,522
     - 6 x 1,243 or 1,244 and 2 x 1,261
   * - placed cells
     - 48,330
     - 47,583

Open
----

- Both reset inputs still miss; they need a reset input register as the bank has.
- The lookup compare (``in_taken`` to ``decide_match``) misses by 69 ps, beyond the 43 ps target.
