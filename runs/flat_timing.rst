Flat timing across the hierarchy
================================

The top holds four instances of the bank (``u_bank0`` to ``u_bank3``) and one of the translation
partition (``u_xlat``). Sign-off judges each level alone and times the top through the partitions'
Liberty views, so no run of it sees a path whole where it crosses a partition's edge, nor the
partitions' registers against the top's clock tree. ``scripts/flat_timing.tcl`` times the whole
design flat, and ``make flat-timing`` (``scripts/flat_timing.mk``) runs it once for each corner and
mode and judges the result.

What a session reads
--------------------

Each session runs in the router's own timer, with one corner loaded, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Libraries
     - the LVT standard cells at SS (slow) or FF (fast), and the memories' typical views at both
   * - Netlists
     - ``build/signoff/LEVEL/layout/final.v`` of each level; the top is read first, so that the
       partitions' netlists replace any empty module of the same name in it
   * - Parasitics
     - ``build/signoff/LEVEL/parasitics/SS.spef`` (slow) or ``FF.spef`` (fast); the top's as it
       stands, each partition's once for each of its instances with ``read_spef -path``
   * - Constraints
     - ``constraints/tmb_top.MODE.sdc``, read with the tree marked built and clocks propagated
   * - Own figures
     - ``build/signoff/LEVEL/report.json``, figures ``setup_slack_MODE_CORNER_ns`` and
       ``hold_slack_MODE_CORNER_ns``, with the corner as sign-off names it (SS, FF)

The top's constraints see the partitions only through their views, so two kinds of line in the
partitions' own constraints are taken over as they stand:

- the 10% derates on the memories (``tmb_bank.common.sdc``), which have a typical view only
- the 851 ps bounds between ``clk_core`` and ``clk_pcie``, with hold dropped
  (``tmb_xlat.common.sdc``)

The bounds are set between the clocks for the whole design. We checked on the flat design that
every path between the two clocks ends in ``u_xlat`` (523 endpoints in functional mode, all inside
it). In shift mode two more start at the top's reset pins and end at the translation partition's
own reset synchronizers, where its bound applies anyway.

A session stops, and leaves no figures, when a file is missing, a partition module has no instance
or an instance has no cells, or a driver with a load has no parasitics (tie cells and open memory
outputs have no load and are passed over). The parasitics are read again after the constraints,
since a load set after them can otherwise be timed wrongly. Here this changed no figure.

How paths are split
-------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Paths
   * - inside INSTANCE
     - from and to the cells of one partition instance
   * - crossing
     - through a pin of any partition instance
   * - top
     - from the top's own cells and inputs to its cells and outputs

A path that leaves a partition and comes back counts as inside and as crossing. Each session writes
into ``build/flat/CORNER_MODE/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``figures.txt``
     - setup and hold WNS, TNS and failing endpoints, and the worst slack of each kind
   * - ``setup_paths.txt``, ``hold_paths.txt``
     - the 20 worst endpoints with their kind
   * - ``by_kind.txt`` and ``CHECK_KIND.rpt``
     - the worst path of each kind, in full
   * - ``setup.rpt``, ``hold.rpt``
     - the worst paths of each path group
   * - ``compare.txt``
     - flat against each level's own figure

``build/flat/figures.txt`` and ``build/flat/compare.txt`` join the four sessions. The target fails
when a session fails, a figures file is missing, or a WNS or TNS is not a number. It fails on
negative setup or hold WNS too, unless ``signoff/pending`` lists ``flat_timing``, in which case it
prints ``FLAT TIMING OPEN`` and ends with 0. Otherwise it prints ``FLAT TIMING PASS``.

Partitions alone
----------------

The top is not routed and has no sign-off run, so the flat run of the top has not been made. To
test the reading, we timed each partition alone with the same script (the level as the top, with
no instances).

The bank's whole sign-off run had written ``layout/final.v``, ``parasitics/SS.spef`` and
``FF.spef`` and finished its timing, though not yet its ``report.json``. On those files the script
gives, against the worst paths in sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Bank alone
     - setup, script
     - setup, sign-off
     - hold, script
     - hold, sign-off
   * - func, SS
     - +6.0 ps
     - +6.8 ps
     - +13.4 ps
     - +14.3 ps
   * - func, FF
     - +93.8 ps
     - +102.1 ps
     - +7.3 ps
     - +7.2 ps
   * - shift, SS
     - +2277.1 ps
     - +2285.3 ps
     - -55.8 ps
     - -54.9 ps
   * - shift, FF
     - +2593.4 ps
     - +2596.2 ps
     - -38.8 ps
     - -38.5 ps

Every hold figure is the same path in both, and they agree within 0.9 ps. The worst setup path in
sign-off's functional SS report (``u_slots.message_kind[1]`` to ``u_slots.g_slot[1].shared``)
reads +6.4 ps here against +6.8 ps, and the worst at FF (``out_credit`` to ``u_master.credit[5]``)
+101.6 ps against +102.1 ps. So the two timers agree to within a picosecond on one path, and the
larger gaps come from port paths that count from another reference register. Sign-off times in
OpenROAD, where ``at_mean_arrival`` measures each register's latency from the timer's paths, and
the router's timer takes the midpoint of ``report_arrival`` instead. The two pick different
registers (``u_slots.g_slot[11].ppage[33]`` against ``u_ingress.g_entry[3].data[91]`` at FF),
and the output budget of ``in_ready`` moves with the difference, to +93.8 ps here.

Sign-off reads a copy of the SEQ library in which the clock arc of each ICG cell has lost its
condition on ENA and SE. The router's timer needs no such copy. With the kit's library all 16,555
of the bank's registers are clocked in shift, where ``scan_en`` holds every gate open, and a copy
with the conditions removed gave the same figures to 0.1 ps.

Before any sign-off run, we had set the script against the flow's routed report
(``flow/common/route_report.tcl``) on the same routed databases, from a netlist and SPEF written
from each. The script equalled the report to 0.1 ps wherever the report had one corner loaded
(bank +13.5 / +105.7 ps setup, +8.9 / +7.4 ps hold, slow / fast; translation +48.1 / +140.5 ps
and +17.6 / +4.6 ps). With both corners loaded, ``at_mean_arrival`` takes the register nearest the
mean at every corner at once, so the port budgets count from another reference. On an earlier
version of the constraints the bank's worst output path (``u_lookup.set_select`` to
``lk_pasid[2]``) read -32.8 ps with both corners loaded and -23.1 ps with one, all of it in the
clock reconvergence credit between the launch register and the reference (14.8 against 25.2 ps).

With the partitions inside the top, each instance's inside figure equals that partition's worst
register-to-register path timed alone, in both modes, at both corners, for setup and hold
(16 figures, bank +13.5 / +22.5 ps slow and +373.6 / +7.4 ps fast in functional mode, on the
routed database before sign-off's). The top's clock, wires and drivers change only the paths that
cross.

Without the translation partition's bounds, its crossings are timed as paths of one clock, and its
inside figures fall to -1067.9 ps setup (``core_reset_q`` into the ``clk_pcie`` reset synchronizer)
and -376.4 ps hold (``u_pcie.tag_mask`` into ``u_tag_mask_sync``) at the slow corner.

Timed alone in shift mode, both partitions miss, and sign-off shows the bank's miss too
(``hold/shift/SS`` -54.9 ps):

- translation, setup -7035 ps slow: ``rst_core_n`` into the ``clk_pcie`` reset synchronizer
  (``u_link.u_core_reset_sync.stage1``), where the 7.0 ns input delay of shift meets the 851 ps
  bound between the clocks
- bank and translation hold, -55.8 and -51.1 ps slow: from ``scan_in`` pins with a minimum input
  delay of 0 into the first flop of a chain

A preview
---------

To exercise the split on the whole design, we ran ``make flat-timing`` on the partitions above and
a scratch top: the placed top with a trial clock tree, balanced to the partitions' older abstracts,
and wire estimates from placement in place of a SPEF. Its figures are no result. They show only
that every kind is found and classed, and the kind of miss that flat timing is there to find: the
worst hold path (-589.7 ps slow) runs from ``u_bank1/u_egress.out_data`` to the top's buffer
``u_buffer1``, whose registers that trial tree clocks well after the bank's. Each session took 15 to
20 s and about 2.4 GB on 4 threads for about 650,000 instances, fill and tap cells included.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the translation partition's slow SPEF pointed at a missing file
       (``make flat-timing-spoiled``)
     - ``flat timing slow/func: missing build/flat/spoiled/absent.spef``, both slow sessions fail,
       ``FLAT TIMING FAIL: session failed: slow/func slow/shift``, exit 1
   * - the translation partition's netlist replaced by a module with its ports alone
     - ``u_xlat (tmb_xlat) holds no cells``, every session fails, ``FLAT TIMING FAIL``, exit 1
   * - the preview's negative slack with an empty pending list (``FLAT_PENDING=/dev/null``)
     - ``FLAT TIMING FAIL: negative slack at slow/func setup -549.0 ps; ...``, exit 1
   * - the same with ``flat_timing`` in ``signoff/pending``
     - ``FLAT TIMING OPEN: ...``, exit 0

First flat run of the routed hierarchy
--------------------------------------

Run F1 read each level's netlist and parasitics from its own views (``build/LEVEL/views/``, the
ECO databases of r75, r76 and r80), not from whole sign-off runs, since those of the translation
partition and the top were not recorded. The net names of the buffered scan inputs
(``scan_in[0]_buffered``) carry brackets, which the parasitics reader takes for bus bits, so 48
loaded drivers had no parasitics and the script stopped. Both files were copied under
``build/flat/renamed/`` with those names written as ``scan_in_0_buffered``; nothing else was changed.
The stitch should name the nets without brackets.

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS / TNS
     - hold WNS / TNS
     - the worst by kind
   * - slow, func
     - -155.4 ps / -2.17 ns (38 endpoints)
     - -5.2 ps / -9.2 ps
     - setup: inside the banks +5.6, inside the xlat +46.2, crossing -155.4, top -10.4 ps
   * - slow, shift
     - +6,209.6 ps
     - -5.2 ps
     - hold at the top's own flops
   * - fast, func
     - +198.9 ps
     - -22.4 ps / -3.85 ns (384 endpoints)
     - hold: inside +6.1, crossing -8.3, top -22.4 ps
   * - fast, shift
     - +6,770.6 ps
     - -22.4 ps
     - as fast, func

The level's own figures: the bank +0.1 ps setup and +6.7 ps fast hold (r75), the translation
partition +30.7 and +8.6 ps (r76), the top -2.0 and +7.7 ps with the partitions as views (r80).
Inside each partition flat timing equals its own figures (+5.6 ps and +6.7 ps in the bank against
the flow's report, whose reference register differs by a few ps). The misses are on crossings and
at the top's own flops, and come from the clock: the worst path runs from ``u_bank2``'s
``qry_busy`` flop, clocked at 501.5 ps, to the top's ingress hold state, clocked at 386.3 ps::

   u_bank2/u_slots.qry_busy/CLK      501.5 (clock network delay)
   ... 12 buffers from the upper row to the strip ...
   u_ingress.hold_state[1]/D          1354.1 arrival, 1198.8 required     slack -155.4

The partitions' registers arrive 60 to 115 ps after the top's own, which the own check of clock
arrival across levels also reports (79.4 ps between the means at the slow corner). The top's tree
balances the partitions' clock pins by the insertion delay in their timing models, and timed with
those models the top reads -2.0 ps; flat, the difference shows. Hold at the fast corner misses by
up to 22.4 ps on the top's own flops and by 8.3 ps on crossings.

Second flat run
---------------

Run F2 read the views of r81 (bank), r82 (translation partition) and r84 (top), in which the
partitions' clock pins have a trunk of their own and the scan-input nets carry no brackets, so every
loaded driver has parasitics (155 tie-cell outputs have none and no load). Only the translation
partition's own figures came from a whole run (S4); the bank's and the top's were not compared.

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS (F1 / F2)
     - hold WNS (F1 / F2)
     - the worst by kind, F2
   * - slow, func
     - -155.4 / -87.8 ps (35 endpoints)
     - -5.2 / +16.9 ps
     - setup: inside +12.0, crossing -87.8, top +31.6 ps
   * - slow, shift
     - +6,209.6 / +6,027.7 ps
     - -5.2 / -0.9 ps
     - hold: ``rst_pcie_n`` into its synchronizer
   * - fast, func
     - +198.9 / +214.9 ps
     - -22.4 / +6.1 ps
     - hold: inside +6.1, crossing +15.7, top +8.5 ps
   * - fast, shift
     - +6,770.6 / +6,649.4 ps
     - -22.4 / -2.0 ps
     - hold: ``rst_pcie_n`` into its synchronizer

Hold at the fast corner now passes in functional mode. The worst setup path runs from a register of
the translation partition's last chain to ``scan_out[44]``, whose functional output budget counts
from the mean clock arrival at the registers. Flat, that mean takes in the partitions' registers,
which arrive earlier at the slow corner than the top's (``u_bank3`` register at 507.6 ps against the
launch at 559.0 ps). The crossings from the banks into the top's ingress follow (-53.7 ps,
``u_bank0/u_egress.out_valid`` to ``u_ingress.hold_count[2]``). Timed through the partitions'
views, the top's ECO read +2.1 ps on the same layout. In shift, ``rst_pcie_n`` still misses hold
into its synchronizer by 0.9 and 2.0 ps, after two held buffers that took it from -7.6 ps.

Third flat run
--------------

Run F3 read the whole runs' netlists and parasitics: S5 for the top, S4 for the translation
partition, and for the bank a run of the parasitics check alone on r81 (the bank's whole run S1 was
on r75). It gave setup -82.9 ps at the slow corner in functional mode (33 endpoints), hold +12.6 ps
slow and +7.6 ps fast in functional mode, and -2.4 and -2.5 ps of hold in shift from ``rst_pcie_n``
into its synchronizer. The setup misses are chain outputs of the partitions to ``scan_out`` pins
(-82.9 ps from ``u_xlat``, -62.9 ps from ``u_bank3``) and ``u_bank3``'s ``in_ready`` into the
ingress clock gate's enable (-52.8 ps). Inside the translation partition flat timing reads
+54.3 ps setup against its own +32.0 ps, and +24.5 ps hold against +16.5 ps. Sign-off of the top
through the views read +10.0 ps setup and +6.2 ps hold on the same layout; the difference lies in
the paths that cross.

Fourth flat run
---------------

Run F4 read S10's bank and S11's translation partition (both signed off on r107) and, for the top,
the netlist and parasitics of the sign-off command's own run of slack, electrical and ir on r108.
The comparison lines (flat against each level's own run, ps):

.. code-block:: text

   slow/func
   tmb_bank  setup   u_bank0             17.5         6.7        10.8
   tmb_xlat  setup   u_xlat              56.6        44.4        12.2
   tmb_top   setup   top+crossing       -90.9       -91.3         0.5
   tmb_top   hold    top+crossing        -6.7         5.5       -12.2
   fast/func
   tmb_top   hold    top+crossing       -10.4         5.1       -15.5

The setup miss is the top's own, ``xm_kind[0]`` into bank0, read the same flat and through the views.
Inside, both partitions pass with more margin flat than alone. Hold misses by 6.7 ps slow and
10.4 ps fast, in both modes, on one path of the top's own chains, ``u_egress_stage.spare_data[15]``
to ``scan_out[55]``, whose output budget counts from the mean register arrival; flat, that mean takes
in the partitions' registers, which arrive up to 51 ps before the top's at the slow corner (clock
arrival record, r108). F4 has not been repeated on r111.

Fifth flat run
--------------

Run F5 read r111's top from the sign-off command's run of slack, electrical and ir on it, with the
partitions of S10 and S11 as in F4:

.. code-block:: text

   flat slow/func: setup_wns -28.3 setup_tns -64.0 hold_wns 4.4 hold_tns 0.0
   flat slow/shift: setup_wns 6074.8 setup_tns 0.0 hold_wns -6.7 hold_tns -6.7
   flat fast/func: setup_wns 201.8 setup_tns 0.0 hold_wns -11.8 hold_tns -1114.0
   flat fast/shift: setup_wns 6667.0 setup_tns 0.0 hold_wns -11.8 hold_tns -1118.2

Setup misses by 28.3 ps on the top's own ingress clock-gate enable (its own run reads -24.2 ps), and
no crossing misses. Hold misses by 11.8 ps at the fast corner on the top's chain outputs
(``u_buffer0.g_entry[1].stored[28]`` to ``scan_out[53]``; the top's own run +5.3 ps), and by 6.7 ps
in shift at the slow corner from ``rst_pcie_n`` into its synchronizer (own run -4.3 ps at FF).

Sixth flat run
--------------

Run F6 read r113's top after its last fixes from the sign-off command's run of slack and electrical
on it, the bank from S15 and the translation partition of r112 from a run of the parasitics check
alone (S14's folder had been reused). Every session passes:

.. code-block:: text

   flat slow/func: setup_wns 9.2 setup_tns 0.0 hold_wns 4.3 hold_tns 0.0
   flat slow/shift: setup_wns 5925.9 setup_tns 0.0 hold_wns 4.3 hold_tns 0.0
   flat fast/func: setup_wns 201.7 setup_tns 0.0 hold_wns 4.9 hold_tns 0.0
   flat fast/shift: setup_wns 6589.1 setup_tns 0.0 hold_wns 4.9 hold_tns 0.0
   FLAT TIMING PASS

The top's own paths and its crossings read +9.2 ps of setup flat against +6.1 ps in its own run, and
hold +4.3 ps against +6.4 ps at the slow corner. The translation partition's run had no slack
figures to compare (``none`` in ``compare.txt``).

Seventh flat run
----------------

Run F7 read the three levels from their whole runs: r123's top from S20, the bank from S18 and the
translation partition of r112 from S19. Setup passes; hold fails in every session:

.. code-block:: text

   flat slow/func: setup_wns 11.7 setup_tns 0.0 hold_wns -7.5 hold_tns -12.8
   flat slow/shift: setup_wns 5882.7 setup_tns 0.0 hold_wns -7.5 hold_tns -12.8
   flat fast/func: setup_wns 206.6 setup_tns 0.0 hold_wns -15.6 hold_tns -2433.5
   flat fast/shift: setup_wns 6567.4 setup_tns 0.0 hold_wns -15.6 hold_tns -2433.5
   FLAT TIMING FAIL: negative slack at slow/func hold -7.5 ps; slow/shift hold -7.5 ps; fast/func
   hold -15.6 ps; fast/shift hold -15.6 ps

The twenty worst hold paths of each session that the run lists are all ports of the top; the
others behind the fast corner's total were not read. At the fast corner the egress outputs miss (``egr_data[297]`` from
``u_egress_stage.main_data[297]``, -15.6 ps), and at the slow corner an ingress input
(``ing_data[0]`` into ``u_ingress.u_pins.spare_data[0]``, -7.5 ps). Their budgets are held against a
register clock inside the banks; flat, that is ``u_bank0/u_slots.g_slot[21].page[15]`` at 393.3 ps
at the fast corner, where the launching register's clock comes at 330.9 ps. The top's own run, which
times the banks by their views, reads +1.3 ps of hold at the fast corner. The crossings and the
paths inside each partition pass (hold at least +4.2 ps at the fast corner). The misses follow the
spread of clock arrival across the levels, which grew on r123 (76.7 ps at the slow corner and
50.8 ps at the fast one, against 64.4 and 45.7 ps on r113); F6 on r113 passed with +4.9 ps.

Eighth flat run
---------------

Run F8 read r131's top from its partial sign-off run S22, the bank from S18 and the translation
partition of r130 from S21:

.. code-block:: text

   flat slow/func: setup_wns -7.9 setup_tns -10.0 hold_wns 8.0 hold_tns 0.0
   flat slow/shift: setup_wns 6019.6 setup_tns 0.0 hold_wns 8.0 hold_tns 0.0
   flat fast/func: setup_wns 193.0 setup_tns 0.0 hold_wns -19.8 hold_tns -3451.8
   flat fast/shift: setup_wns 6653.1 setup_tns 0.0 hold_wns -19.8 hold_tns -3451.8

Setup misses at the slow corner on the enable of the ingress west clock gate
(``u_ingress.bank_valid[2]`` to ``u_ingress.u_west_gate.u_icg``, -7.9 ps), the end that the top's
own run S22 reads at -3.9 ps. Hold misses at the fast corner on the egress outputs (``egr_data``,
-19.8 ps), which the top's own run reads at +4.9 ps, for the cause given under F7: the ports'
budgets are held against a register clock inside a bank. The paths inside each partition and the
crossings pass (hold at least +8.5 ps in the banks and +10.7 ps in the translation partition at the
fast corner, where the partition's own run reads +4.1 ps). The slow corner's hold, -7.5 ps on F7,
passes at +8.0 ps.

Ninth flat run
--------------

Run F9 read r132's top from its whole run S24, the bank from S23 and the translation partition of
r130 from S21 (``make flat-timing FLAT_THREADS=5``):

.. code-block:: text

   flat slow/func: setup_wns 17.5 setup_tns 0.0 hold_wns 8.0 hold_tns 0.0
   flat slow/shift: setup_wns 6022.6 setup_tns 0.0 hold_wns 8.0 hold_tns 0.0
   flat fast/func: setup_wns 190.5 setup_tns 0.0 hold_wns -19.0 hold_tns -3190.0
   flat fast/shift: setup_wns 6653.7 setup_tns 0.0 hold_wns -19.0 hold_tns -3190.0

Setup passes in every session: the ingress west clock gate enable, -7.9 ps on F8, is gone with the
moved enable gate, and the worst setup path is now inside a bank (+17.5 ps, against +6.7 ps in the
bank's own run). Hold still misses at the fast corner on the egress outputs only (all twenty listed
paths end on ``egr_data``, worst ``u_egress_stage.main_data[204]`` to ``egr_data[204]``, -19.0 ps),
where the top's own run S24 reads +4.9 ps. As on F7 and F8, the output budget is held against a
register inside a bank (``u_bank0/u_ingress.g_entry[1].data[42]``), whose clock flat timing puts at
388.8 ps at FF, while the launching register's comes at 324.0 ps. Delaying the egress registers' clock by the 20 to 30 ps
that the ports need would move the miss to their inputs: in the flow's extraction of r132 the data
inputs of ``u_egress_stage.main_data`` keep +14.8 ps of hold at FF and their scan inputs +7.0 ps.
The crossings keep +5.6 ps of hold and the paths inside each partition at least +8.5 ps.

Tenth flat run: the ECO revision
--------------------------------

Run F10 read the ECO revision's levels: the ECO bank of r110 from its whole run S25 (its netlist and
parasitics in place of the frozen bank's), the translation partition from S21 and r132's top from
S24, whose layout the ECO top shares (``make flat-timing FLAT_THREADS=3 FLAT_DIR=build/flat_eco``
with ``FLAT_NETLIST.tmb_bank``, ``FLAT_SPEF.tmb_bank.slow``, ``FLAT_SPEF.tmb_bank.fast`` and
``FLAT_OWN_REPORTS`` pointed at S25):

.. code-block:: text

   flat slow/func: setup_wns 11.8 setup_tns 0.0 hold_wns 8.6 hold_tns 0.0
   flat slow/shift: setup_wns 6019.4 setup_tns 0.0 hold_wns 8.6 hold_tns 0.0
   flat fast/func: setup_wns 189.7 setup_tns 0.0 hold_wns 4.9 hold_tns 0.0
   flat fast/shift: setup_wns 6653.0 setup_tns 0.0 hold_wns 4.9 hold_tns 0.0
   FLAT TIMING PASS

The same egress path, ``u_egress_stage.main_data[204]`` to ``egr_data[204]``, holds by +4.9 ps
here. With the ECO bank's netlist (145 cells added), the register that the budget counts from,
the one nearest the mean clock arrival at both corners, is a top register, ``u_buffer1.g_entry[6].stored[40]``, whose clock comes at
389.5 ps at FF, about as late as F9's bank register (388.8 ps). Its clock path shares the top's
tree with the launching register's, which gives back 24.6 ps of reconvergence pessimism; the bank
register's shares only the root. The frozen revision's miss in F9 thus rests on which register the
budget counts from, within the spread of clock arrival across the levels. ``make flat-timing``
judges the frozen revision, so the ``flat_timing`` row stands.


F11 and F12: r134
-----------------

F11 read r134 from S28's extraction (the layout that S30 judged again after the bank's S29; S30's
netlist is the same file and its parasitics differ only in the SPEF's date line), the
bank from S29 and the translation partition from S27 (``make flat-timing FLAT_THREADS=3`` with
``FLAT_RUNS`` pointing at those three run folders). F12 read the ECO revision's levels on the same
top and partition, the ECO bank's netlist and parasitics from S25 (r110, unchanged since):

.. code-block:: text

   F11 flat fast/func: setup_wns 187.7 setup_tns 0.0 hold_wns -22.6 hold_tns -4903.6
   F11 flat slow/func: setup_wns 12.8 setup_tns 0.0 hold_wns 4.4 hold_tns 0.0
   F11 FLAT TIMING OPEN: negative slack at fast/func hold -22.6 ps; fast/shift hold -22.6 ps
   F12 flat fast/func: setup_wns 187.9 setup_tns 0.0 hold_wns -22.5 hold_tns -4843.3
   F12 flat slow/func: setup_wns 11.8 setup_tns 0.0 hold_wns 5.0 hold_tns 0.0

Every partition's own paths match its run (hold inside the bank 8.5 ps, inside the partition 7.0
ps). The miss is F9's: ``u_egress_stage.main_data[396]`` to ``egr_data[396]``, launched at 318.0
ps at FF and judged against a bank register's clock (``u_bank0/u_slots.g_slot[31].pasid[16]`` at
387.0 ps in F11, ``u_bank0/u_ingress.g_entry[7].data[260]`` at 394.9 ps in F12), the registers
nearest the mean arrival at both corners, whose clocks share only the root with the launching
register's. On r134 both revisions count from a bank register, so F12 misses where F10 passed. The
clock arrival across the levels spreads 72.5 / 53.0 ps on r134 against 69.3 / 51.5 ps on r132, and
the miss grew by 3.6 ps.

Open
----

- F11 fails on the top's port hold at the fast corner by 22.6 ps (row ``flat_timing``), and F12,
  the ECO revision's levels on the same top, by 22.5 ps.
