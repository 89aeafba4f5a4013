Reinosa-TMB timing constraints
==============================

Reinosa-TMB is timed as three levels, each in two modes. The top
``tmb_top`` holds the chip's pins, and the partitions ``tmb_bank`` (four
copies) and ``tmb_xlat`` connect only inside it. Each level has one SDC file
for each mode in ``constraints/``, and the parts that both modes share stand
in a third file that they source:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Shift mode
     - Shared part
   * - ``tmb_top``
     - ``tmb_top.func.sdc``
     - ``tmb_top.shift.sdc``
     - ``tmb_top.common.sdc``
   * - ``tmb_bank``
     - ``tmb_bank.func.sdc``
     - ``tmb_bank.shift.sdc``
     - ``tmb_bank.common.sdc``
   * - ``tmb_xlat``
     - ``tmb_xlat.func.sdc``
     - ``tmb_xlat.shift.sdc``
     - ``tmb_xlat.common.sdc``

A fourth file per level, ``<level>.flow.sdc``, serves one repair step of
the flow (see `Constraints for the flow`_). Times in the SDC files are in
ps and loads in fF, the units of the ASAP7 libraries. The sign-off
configurations and the design descriptions give times in ns.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Levels
   * - ``clk_core``
     - 851 ps (1.175 GHz)
     - 10 ns
     - all
   * - ``clk_pcie``
     - 1000 ps, asynchronous to ``clk_core``
     - 10 ns, still asynchronous
     - ``tmb_top``, ``tmb_xlat``

Every clock has a setup uncertainty of 25 ps and a hold uncertainty of 8 ps
in both modes. Cells and nets are derated by 5%, early and late. The two
memories of the bank (``fakeram_256x128`` and ``fakeregfile_64x64``) have a
typical view only, which is used at every corner, so their cells are
derated by 10%.

Apart from the periods, the modes differ only in the test controls, which
are held by case analysis:

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Shift
   * - ``scan_en``
     - 0
     - 1: every clock gate is open and the scan flops take their scan input
   * - ``scan_mode``
     - 0
     - 1: the reset synchronizers of the top and the reset input flops of
       the partitions pass the pin resets straight on

Chains belong to one clock. At the top, chains 46, 47 and 60 shift on
``clk_pcie`` and the other 58 on ``clk_core``. In the translation partition,
chains 6 and 7 shift on ``clk_pcie`` and chains 0 to 5 on ``clk_core``.

Top-level ports
---------------

The budgets of the stream and ATS ports are the specification's. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF. Port
delays count from the mean clock arrival at the registers, through the
sign-off procedure ``at_mean_arrival``, which is called after the clocks, the
case analysis and the loads are set.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, max (min 0)
     - Shift mode, max (min 0)
   * - ``ing_*``, ``egr_*``
     - ``clk_core``
     - 340 ps in and out
     - 340 ps in and out
   * - ``ats_*``
     - ``clk_pcie``
     - 500 ps in and out
     - 500 ps in and out
   * - ``rst_core_n``, ``rst_pcie_n``
     - their own
     - asynchronous (see `Exceptions`_)
     - 2.5 ns in
   * - ``scan_in``
     - the chain's
     - 100 ps in
     - 2.5 ns in
   * - ``scan_out``
     - the chain's
     - 100 ps out
     - 2.5 ns out

In shift mode the tester drives the chains and the resets, and a quarter of
the 10 ns period is left to the tester and the package on each side. Outside
shift, ``scan_in`` reaches only the scan inputs of the first flops, which
``scan_en`` keeps out of the registers, and ``scan_out`` carries the last flop
of each chain, which nothing samples. Both get a short budget of 100 ps only
so that no port is left untimed. The
stream and ATS ports keep their functional budgets in shift, where the
10 ns clock leaves them far from binding.

Partition port budgets
----------------------

Every output of a partition is driven from a flop, or from a two-way select
between flops, and every input goes into a flop through at most a gate or two
(Interface of Reinosa-TMB, "Partition ports"). A signal between two
partitions, or between a partition and the top's own logic, therefore crosses
in one cycle that holds the clock-to-output of the launching flop, the route
to the partition's pin, the top-level wire, the route from the far pin and
the setup of the capturing flop. We split the cycle as:

- 30% inside the driving partition (255 ps of 851),
- 40% on the top-level wire (340 ps),
- 30% inside the receiving partition (255 ps).

Each partition thus sees 70% of the period outside it, on inputs and on
outputs alike. The plan's first split gave each partition a quarter and the
top half. After routing, the partitions' port paths lost 30 to 55 ps of their
quarter to the clock alone (the launch counts from the mean register arrival
with the late derate, the capture from an early register with the early
derate), and the bank's lookup and credit paths missed by 20 to 45 ps, while
the top's runs need far less than half a cycle. The longest top-level runs
come from the floorplan (die 490 x 322 um, banks 205 x 123 um in two rows
above a 60 um stream strip, the translation partition 50 x 257 um at the east
edge):

.. list-table::
   :header-rows: 1

   * - Ports
     - Route at the top
     - Longest run
   * - ``xm_*`` (out of the xlat, into every bank), ``lk_*``
     - from the xlat's west edge to the banks' east edges
     - about 450 um, to the far bank of the west column
   * - ``in_*``, ``out_*``, ``out_credit``
     - from the stream strip to each bank's south edge, over the lower row
       on M7 for the upper banks
     - about 190 um
   * - ``cfg_*``, ``qry_*``, ``inv_done``, ``inv_clear``, ``rst_*``
     - from the strip logic and the reset distribution flops
     - under 450 um

The worst run, ``xm_*`` to the far bank, gets the 340 ps of the top's share
less the 25 ps uncertainty, or about 0.7 ps per um of repeated wire. The
top-level timing with the partitions' views holds each of these paths to
the whole cycle, so a share that one side does not use stays available to
the other, and flat timing across the levels checks the split.

One port has a tighter share. The bank's ``in_ready`` enables the top's
ingress clock gates, whose clock pins see the clock about 130 ps before the
top's registers, so the bank keeps 20% of the cycle for it (an output delay
of 80%).

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Budget, in and out
     - Functional
     - Shift
   * - ``tmb_bank``
     - every port but the clock and ``scan_en``, ``scan_mode``
     - 70% of the period
     - 596 ps
     - 7.0 ns
   * - ``tmb_xlat``
     - ``clk_core`` ports
     - 70% of the period
     - 596 ps
     - 7.0 ns
   * - ``tmb_xlat``
     - ``rst_pcie_n`` and the ``clk_pcie`` chain
     - 70% of the period
     - 700 ps
     - 7.0 ns
   * - ``tmb_xlat``
     - ``ats_*``
     - 55% of the period
     - 550 ps
     - 5.5 ns

The ATS ports of the partition run straight to the top's east pins. The
chip's 500 ps outside and about 50 ps of top-level wire, from the east edge
across a channel of at most 12 um to the partition's east edge, count as
outside, which leaves 450 ps inside the partition for its port registers.

The minimum delay of the partitions' ``clk_core`` inputs is 25 ps, because
each is driven by a flop on the other side, whose clock-to-output at the fast
corner is about 27 ps with the early derate. Every other minimum delay is 0,
so that side holds its own hold time without credit from the other. Flat
timing checks the credit.

The drivers and loads of the partitions are those of the top:
``BUFx2_ASAP7_75t_L`` on every input and 5 fF on every output. The
partitions' timing views are written without the driving cells, because the
writer counts the clock port's driver into every arc: the constraints skip
``set_driving_cell`` where ``timing_view`` is set.

Clock crossings
---------------

``clk_pcie`` and ``clk_core`` meet only inside the translation partition.
The top's own ``clk_pcie`` logic (the reset synchronizer of ``rst_pcie_n``
and its distribution flop) feeds only ``u_xlat``. Inside the partition every
crossing is one of these, each listed as a ``[[crossing]]`` entry of the
partition's sign-off configuration:

.. list-table::
   :header-rows: 1

   * - From
     - Into
     - Scheme
     - Why it is safe
   * - Gray pointers ``write_gray``, ``read_gray`` of ``u_rx_fifo`` and
       ``u_tx_fifo``
     - ``tmb_sync`` of the reading side
     - synchroniser
     - one bit changes per write or read, and each bit passes two flops of
       the reading clock
   * - FIFO words ``storage`` of both FIFOs
     - the reading side's registers, through the read multiplexer
     - qualified
     - a word is written before the write pointer passes it and is read
       only once the synchronized pointer shows it
   * - ``core_reset_q``, ``pcie_reset_q``, the partition's input flops of
       ``rst_core_n`` and ``rst_pcie_n``
     - ``u_link.u_core_reset_sync``, ``u_link.u_pcie_reset_sync``
     - reset
     - a level that lasts at least 16 cycles of its clock
   * - ``rst_core_n``, ``rst_pcie_n`` pins, into the same two synchronizers
       only
     - as above
     - reset
     - the test-mode bypass around the input flops is a glitch-free mux,
       whose consensus term joins the pin to the synchronizer
   * - ``u_core.core_mask``, ``u_pcie.tag_mask``
     - the other side's mask ``tmb_sync`` (64 bits)
     - synchroniser
     - read by the other side only at the end of a reset, long after it
       last changed
   * - ``u_link.core_acknowledge``, ``u_link.pcie_acknowledge``
     - the other side's acknowledgement ``tmb_sync``
     - synchroniser
     - a level of the reset handshake, held until the other side's reset
       has ended
   * - ``scale``, the partition's register of ``cfg_scale``
     - ``u_pcie.u_tags.u_scale_sync`` (four bits)
     - synchroniser
     - written once after reset, and taken on ``clk_pcie`` only once two
       samples agree and no tag is in use

Clock groups would remove every bound on these paths, so they are not used.
Instead each direction gets a ``set_max_delay -ignore_clock_latency`` of
851 ps, the shorter of the two periods, and a ``set_false_path -hold``. The
bound keeps the bits of a Gray pointer within one period of the sending
clock, so that the reader never sees two codes mixed, and keeps the wire into
a first stage short, so that it has most of a cycle to settle before the
second stage samples it. A FIFO word is read through the read multiplexer in
the cycle that uses it, so its bound works as one cycle of ``clk_core`` from
the storage flop to the register that takes it, and as a cycle less 149 ps
toward ``clk_pcie``. In shift mode the flops take only their chain inputs,
and the bound is the shift period of 10 ns, which the tester's reset input
can meet with 7 ns of it spent outside the partition.

Exceptions
----------

These are all the exceptions of the six files. Each has its reason beside it
in the SDC.

.. list-table::
   :header-rows: 1

   * - Levels and modes
     - Exception
     - Reason
   * - all, functional
     - ``set_case_analysis 0`` on ``scan_en``, ``scan_mode``
     - test controls are low outside test
   * - all, shift
     - ``set_case_analysis 1`` on ``scan_en``, ``scan_mode``
     - shift opens the clock gates, selects the chains and bypasses the
       reset synchronizers
   * - ``tmb_top``, functional
     - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` to the
       first stage of ``u_core_reset_sync``, 851 ps, and from ``rst_pcie_n``
       to the first stage of ``u_pcie_reset_sync``, 1000 ps
     - the pin resets are asserted asynchronously and reach only their
       synchronizers, so only that wire is bounded, to a period of the
       sampling clock
   * - ``tmb_top``, functional
     - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_pcie_n``
     - hold has no meaning for an input with no clock
   * - ``tmb_xlat``, both
     - ``set_max_delay -ignore_clock_latency`` from ``clk_pcie`` to
       ``clk_core`` and back, 851 ps in functional mode and 10 ns (the shift
       period) in shift
     - see `Clock crossings`_
   * - ``tmb_xlat``, both
     - ``set_false_path -hold`` between the clocks, both ways
     - the clocks are asynchronous

The reset bound names the synchronizer's first stage rather than all paths
from the pin. Synthesis treats the pin as asynchronous and builds the
test-mode bypass of the reset synchronizers and of the distribution muxes
glitch-free, with a consensus term. The timer still traces the pin through
that term while ``scan_mode`` is held at 0, although the logic does not
depend on it there, and a bound on every path would hold the whole reset
tree to one cycle from the pin.

In shift mode the pin resets are ordinary inputs of their clocks, since
``scan_mode`` hands them to the registers directly. The crossing check
searches the functional mode only, so the reset's crossing entry is limited
to that mode.

Constraints for the flow
------------------------

Synthesis, placement, the clock tree, routing and the timing repair of the
routed ECO read the functional file (``<level>.func.sdc`` with the shared
part); from the tree on, with the tree marked as built. Under its case
analysis ``scan_en`` is a constant, so no repair sees the slew of the scan
enable tree. The partitions' ECO therefore first reads ``<level>.flow.sdc``
for a design-rule repair: the functional clocks, the shared part, and the
test ports timed at the functional period, with ``scan_en`` and
``scan_mode`` left free, so that the scan enable nets carry slew. The
partitions' test ports take ``core_budget`` (70% of the period) there, and the top's the
stream budget of 340 ps. The top skips that repair, which buffered its
long wires anew and left routing violations, and reads its flow file in no
step. Sign-off never reads these files.

Names that follow the netlist
-----------------------------

The SDC files name ports, clocks and library cells, and one pattern of the
netlist: the first stage of the top's reset synchronizers,
``u_core_reset_sync*stage1*`` and ``u_pcie_reset_sync*stage1*``. The
crossing entries in ``signoff/tmb_xlat.toml`` name registers of the
translation partition as synthesis writes them. Both must be checked again
whenever the flow renames registers, for example in the scan swap.
