Reinosa-TMB integration notes
=============================

Reinosa-TMB is delivered as one hardened block, ``tmb_top``, which contains
four copies of the slot bank ``tmb_bank`` and one translation partition
``tmb_xlat``. The chip uses two instances, one per port pipe. Each abuts the
DMA engine on its south edge and the PCIe ATS interface on its east edge.
Ports, formats and outcomes are given in the Interface of Reinosa-TMB, and
the structure and budgets behind them in the Reinosa-TMB design
specification.

In the frozen revision every level is signed off: ``tmb_bank`` in S29 on
r107's layout, ``tmb_xlat`` in S27 on r133, and ``tmb_top`` in S30 on
r134. In the ECO revision the bank is signed off (S13, S25, S31), and its top
passes the checks of a partial run (S32) but not the frozen check, which
the sign-off command cannot judge on it (see `Open items`_).
Layout figures below come from r104, the clean build of commit b906adb,
unless another run is named; r107 and r108 changed the partitions' port
buffer names, the bank's ``in_ready`` budget, the bank master and the top's
chain ports of bank2 and bank3 (bank2 on the west edge at its scan pins,
bank3 on the north edge), r111 the top's repeaters between the
partitions, with the pins of r108, and r113 the top's last fixes after its
routed ECO, on r112's translation partition, r123 the top's supply grid
and bump sites, r133 the translation partition's tick and entry mends,
and r134 the top on r133. Run ids
are rows of the run table in ``runs/``.

Revisions
---------

Two revisions ship. They have the same outline, pins, macros, clock tree,
constraints and translation partition, and differ only in the rule by which
a bank starts a request:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Revision
     - Start rule in the bank
     - Seen on ``egr_``
   * - frozen
     - a request starts with one credit for the top's buffer, and each
       later beat takes its own credit
     - ``egr_valid`` may drop between two beats of one request
   * - ECO
     - a request starts only when the bank holds credits for all of its
       beats
     - ``egr_valid`` never drops from the first beat of a request to its
       last, so no request splits across a stall

In both revisions the oldest request that is ready is chosen first and the
credit test follows, so a younger request never starts ahead of an older one
that waits for credits. Both keep one beat per cycle on ``egr_`` with the
nine-beat buffers (specification, Credit loop and buffer depth). Every other
port, format, latency and throughput figure is the same.

We pick the frozen revision by default. The ECO revision is for a chip that
uses the DMA engine's write-combining revision, which needs whole requests
on ``egr_``. Both revisions have the same pins by construction, because
the ECO leaves the top untouched. Its targets check found the bank's
floorplan, pins, macros and clock tree unchanged (r110, on r107's frozen
bank), and its bank is signed off (S13, S25, S31); its top is not (see
`Open items`_).

Hand-off files
--------------

``make handoff`` builds both revisions and collects their files under
``build/handoff/``, and ``make handoff HANDOFF_REVISIONS=frozen`` builds and
collects the frozen revision alone. ``make handoff-collect`` collects
without building. The collection stops, and collects nothing, when any file
is missing or empty, and names each one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File under ``REVISION/LEVEL/``
     - Content
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed database after the routed ECO, in the router's own format and
       as DEF
   * - ``LEVEL.gds``
     - GDS, with the partitions merged into the top's and the macros as
       empty cells
   * - ``LEVEL.v``
     - netlist as routed, with the scan chains stitched
   * - ``LEVEL.lef``
     - abstract, with pins and obstructions on every layer used
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of each corner, written without the constraints'
       driving cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics, from the kit's one set of extraction rules, so the three
       differ only in rounding
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.common.sdc``
     - constraints of the functional and shift modes, and the part that
       both source

The corners are the kit's: slow is SS at 0.63 V and 100 C, typical is TT at
0.70 V and 25 C, fast is FF at 0.77 V and 0 C. The shared part of the
constraints sources the sign-off command's port-budget procedures
(``/opt/signoff/sdc.tcl``), which the integrating flow must provide.

``build/handoff/loop_slack.rst`` is the scheduler loop's slack record, which
covers both revisions. ``build/handoff/MANIFEST`` lists every file with its
revision, level, kind, size, SHA-256, the commit that ``make handoff`` ran
at and whether the working tree was clean. A file that both revisions share
is stored once, as a hard link, and the manifest names the first copy.

In the ECO revision:

- the bank's files are its own, except the constraints,
- the translation partition's files are the frozen revision's,
- the top's database, DEF, netlist, LEF, parasitics and constraints are the
  frozen top's. Its GDS has the ECO bank merged in (``make eco-top-gds``),
  and its timing models are written from the frozen top's database with the
  ECO bank's models (``make eco-top-views``, which fails if the LEF or
  netlist it writes differ from the frozen top's).

The commit in the manifest holds only when the collection runs through
``make handoff``, whose stages rebuild anything whose inputs changed.
``make handoff-collect`` alone takes the build folders as they are.

Collection check
~~~~~~~~~~~~~~~~

We ran ``make handoff-collect`` at commit 09cfcd8 on r104's frozen files
(commit b906adb, read through links, since no layout was built for this),
without building anything:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - frozen, ``tmb_top_typical.spef`` taken away
     - make exits with 2 after ``missing
       build/tmb_top/views/tmb_top_typical.spef (frozen tmb_top
       spef_typical)`` and ``1 of 43 files missing or empty, nothing
       collected``, and no ``build/handoff/`` is written
   * - frozen, ``tmb_top_typical.spef`` empty
     - as above, with ``empty`` in place of ``missing``
   * - frozen, complete
     - 43 files, 2.7 GB, every SHA-256 of the manifest confirmed by a
       second pass over the copies
   * - both revisions
     - make exits with 2, since the ECO bank's 11 layout files and views and
       the ECO top's GDS and three timing models are missing (15 of 85)

A trial at the same commit with stand-in ECO folders (r104's frozen bank and
top files put where the ECO build writes its own) collected 85 files in
3.7 GB. Of the ECO revision's files, 27 were stored as hard links to the
frozen copies and named in the manifest: the translation partition's 14, the
top's 10 and the bank's three constraint files. ``make handoff`` with its builds, and ``make eco-top-views``, were
not run.

Pins
----

The pins below are read from the LEF of r104's top. Since r108 the chain
ports of bank3 (``scan_in[39:30]``, then ``scan_out[39:30]``) stand on the
north edge on M5, from x = 213.468 to 216.204 um, and those of bank2
(``scan_in[29:20]``, then ``scan_out[29:20]``) on the west edge from y =
258.300 to 261.036 um; r104 had no pins on its north edge. Every bus runs
from its lowest bit upward, west to east on the south and north edges and
south to north on the east and west edges.

.. list-table:: South edge, M5, 0.144 um pitch (x from the die's west edge)
   :header-rows: 1
   :widths: 50 25 25

   * - Pins in order
     - Count
     - x (um)
   * - ``ing_data[7:0]``, ``egr_data[7:0]``, ``ing_data[15:8]``,
       ``egr_data[15:8]`` and so on, ingress and egress alternating by byte
       lane, to ``egr_data[511:504]``
     - 1,024
     - 10.332 to 157.644
   * - ``ing_hdr[103:0]``
     - 104
     - 157.788 to 172.620
   * - ``egr_hdr[72:0]``
     - 73
     - 172.764 to 183.132
   * - ``ing_valid``, ``ing_ready``, ``ing_last``, ``egr_valid``,
       ``egr_ready``, ``egr_last``
     - 6
     - 183.276 to 183.996
   * - ``clk_core``
     - 1
     - 245.148
   * - ``rst_core_n``
     - 1
     - 247.164

.. list-table:: East edge, M4, 0.144 um pitch (y from the die's south edge)
   :header-rows: 1
   :widths: 50 25 25

   * - Pins in order
     - Count
     - y (um)
   * - ``ats_rx_data[127:0]``, ``ats_rx_ready``, ``ats_rx_valid``
     - 130
     - 3.996 to 22.572
   * - ``ats_tx_data[127:0]``, ``ats_tx_ready``, ``ats_tx_valid``
     - 130
     - 22.716 to 41.292
   * - ``clk_pcie``, ``rst_pcie_n``
     - 2
     - 41.436, 41.724
   * - ``scan_in`` bits 40 to 47 and 60
     - 9
     - 41.868 to 43.020
   * - ``scan_out`` bits 40 to 47 and 60
     - 9
     - 43.164 to 44.316

.. list-table:: West edge, M4, 0.144 um pitch (y from the die's south edge)
   :header-rows: 1
   :widths: 50 25 25

   * - Pins in order
     - Count
     - y (um)
   * - ``scan_en``, ``scan_mode``
     - 2
     - 19.980, 20.124
   * - ``scan_in`` bits 0 to 39 and 48 to 59
     - 52
     - 20.268 to 27.612
   * - ``scan_out`` bits 0 to 39 and 48 to 59
     - 52
     - 27.756 to 35.100

The south-edge order is generated from the package into the table
``flow/pins/south_edge.csv`` (``make pins-table``), which the floorplan
reads. The DMA engine's pins must follow the same table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Enters
     - Insertion delay, slow / typical / fast (ps)
   * - ``clk_core``
     - 851 ps (1.175 GHz)
     - 10 ns
     - middle of the south edge
     - 445 to 563 / 347 to 432 / 286 to 358
   * - ``clk_pcie``
     - 1,000 ps, asynchronous to ``clk_core``
     - 10 ns
     - east edge
     - 230 to 249 / 175 to 186 / 143 to 153

The insertion delays are the shortest and longest clock paths in r104's
timing models of the top, for a rising edge with no input slew.
Both clocks take 25 ps of setup and 8 ps of hold uncertainty, and cells and
nets are derated by 5%. The two clocks meet only inside the translation
partition, through synchronizers and Gray-pointer FIFOs.

Every stream and ATS port is registered at the pins. The budgets count from
the mean clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver and load
   * - ``ing_*``, ``egr_*``
     - ``clk_core``
     - 340 ps max, 0 min
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``ats_*``
     - ``clk_pcie``
     - 500 ps max, 0 min
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``scan_in``, ``scan_out``
     - the chain's
     - 2.5 ns in shift, 100 ps in function
     - as above
   * - ``rst_core_n``, ``rst_pcie_n``
     - their own
     - asynchronous in function, 2.5 ns in shift
     - as above

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 16 ``clk_core`` cycles
     - every parked request and translation entry is lost
   * - ``rst_pcie_n`` alone
     - 16 ``clk_pcie`` cycles
     - every outstanding translation and invalidation is lost, and parked
       requests look up again
   * - both
     - each its own minimum
     - the block starts empty

Both resets are active low, asserted asynchronously and may be released at
any time. Both clocks must run while either reset is asserted, because every
register resets synchronously. ``ing_ready`` and ``egr_valid`` are low from
the ninth ``clk_core`` edge after ``rst_core_n`` is asserted, and
``ats_rx_ready`` and ``ats_tx_valid`` from the ninth ``clk_pcie`` edge after
``rst_pcie_n``, until the reset handshake between the two sides has ended.
The effects in full are in the interface (Resets).

The timeout scale can be written at any time. A new value takes effect once
no translation is outstanding and no tag waits for its release, so a scale
written under load may wait for a lull. The host must answer every
translation request within seven tick lengths of the scale in force, 459 us
at the reset value, where cycles in which ``ats_rx_ready`` is low do not
count (interface, Completion timeout).

Scan
----

The block has full scan with 61 chains on ``scan_in[60:0]`` and
``scan_out[60:0]``. ``scan_en`` is the shift enable and also opens every
clock gate, and ``scan_mode`` passes the pin resets past every reset flop.
Both are 0 in function. Chains shift at 100 MHz, and each holds flops of one
clock only.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Clock
     - Flops per chain (r104)
   * - 0 to 39
     - ``u_bank0`` to ``u_bank3``, ten each, bank 0 first
     - ``clk_core``
     - 1,655
   * - 40 to 45
     - ``u_xlat``
     - ``clk_core``
     - 1,244 or 1,245
   * - 46, 47
     - ``u_xlat``
     - ``clk_pcie``
     - 1,293
   * - 48 to 59
     - ``tmb_top``
     - ``clk_core``
     - 2,219 or 2,220
   * - 60
     - ``tmb_top``
     - ``clk_pcie``
     - 3

The ECO revision adds no flop and keeps the frozen bank's chains. The shift
simulation passed every chain of the ECO bank's netlist (r110: 10 chains,
16,596 flops).

Power
-----

The block routes signals up to M7 and carries power on M8 and M9, so the
chip routes no signals over it. It is fed at 16 um bump pads on a 50 um
pitch for each rail. Both rails share the bump rows, and along a row VSS and
VDD alternate every 25 um. From the die's south-west corner there are 70 VSS
sites at (11.92 + 50 i, 11.08 + 50 j) um, i from 0 to 9, and 63 VDD sites at
(39.92 + 50 i, 14.08 + 50 j) um, i from 0 to 8, with j from 0 to 6 for both.
Each pad lies over a crossing of its own rail's M8 and M9 straps, which are
2.0 um wide and come in VSS and VDD pairs every 6.25 um on both layers.

Of the 2.5% static drop per rail, 2.0% is spent in the top's grid and 0.5% in
each partition's, since a partition's drop adds to the top's at its pins.
Power is taken on the testbench's workload. The macros are counted at 3 mW
per 256x128 and 1.5 mW per 64x64 macro, estimates from their typical-only
models.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Drop share
     - Drop, VDD / VSS
   * - ``tmb_bank``, each of four
     - 55.3 mW (S15, r107)
     - 0.5%
     - 0.49% / 0.36% (S15, r107)
   * - ``tmb_xlat``
     - 15.2 mW (S27, r133)
     - 0.5%
     - 0.33% / 0.23% (S27, r133)
   * - ``tmb_top``, with each partition at its own power
     - not judged alone
     - 2.0%
     - 1.84% / 1.62% (S30, r134)

The top's sign-off configuration states each partition's power from its own
sign-off run. With it, the top's grid drops 1.84% on VDD and 1.62% on VSS
(r134, the same as r123 and r132), so a bank's cells see about 2.3% and 2.0% in all,
within the 2.5% per rail. The ECO bank draws 55.3 mW on the workload and
drops 0.497% on VDD and 0.364% on VSS (S13, S25, S31); the ECO top reads the same 1.84% and 1.62% on r134
(S32).

Outline
-------

The die is 490.32 x 326.16 um (159,923 um²), the outline of the
specification (Proposed outline). The partitions stand R0 at these origins
in r104's DEF, the same in both revisions:

.. list-table::
   :header-rows: 1

   * - Instance
     - Size (um)
     - Origin (um)
   * - ``u_bank0``, ``u_bank1``
     - 205.2 x 123.12
     - (4.32, 64.8), (220.32, 64.8)
   * - ``u_bank2``, ``u_bank3``
     - 205.2 x 123.12
     - (4.32, 198.72), (220.32, 198.72)
   * - ``u_xlat``
     - 49.68 x 257.04
     - (436.32, 64.8)

The stream strip below the lower row holds the top's own cells. The
partitions route M2 to M6 and the top M2 to M7.

Open items
----------

The full list with figures is ``signoff/pending``. For integration:

- Flat timing across the levels (F11, r134) passes setup and misses hold on
  ``egr_data`` at FF by up to 22.6 ps against a bank register's clock,
  where the top's own run, which counts the budget from the mean clock
  arrival of the top's own registers, reads +3.5 ps. The ECO revision's
  levels miss the same way (F12, 22.5 ps).
- Clock arrival across the levels spreads 72.5 ps at SS and 53.0 ps at FF
  against our own 25 ps (r134; r132 read 69.3 and 51.5 ps).
- The required 601 Gb/s holds on the workload run's listed draw of its
  queues; over twelve draws the egress rate is 595.4 to 601.6 Gb/s
  (specification, Payload port and bandwidth).
- The ECO revision's bank (r110) is signed off (S13, S25, S31). Its top on
  r134 passes slack, electrical, ir and levels in a partial run (S32), and
  its whole run on r132 (S26) passed every check but two; the frozen check,
  and the two goals that read its figures, cannot be judged by the sign-off
  command on a top that the ECO leaves unchanged, so the ECO revision is
  not signed off. Its LEF and netlist equal the frozen top's byte for byte.
  Flat timing across its levels misses hold on ``egr_data`` at FF by
  22.5 ps (F12).
