Partition timing closure after routing
======================================

The partitions first routed at -94.0 ps (bank, r48) and -25.5 ps (translation partition, r51) at the
slow corner, on input ports that reached logic before a register, and the bank carried 15,473 hold
buffers, a fifth of its cells. This record covers the runs r55 to r67 that took both to positive slack
after a timing ECO on the routed database.

Hold buffers and the scan order
-------------------------------

Most hold buffers sat on scan inputs where a chain stepped from one clock gate's branch to another.
The stitch now runs each band one clock net at a time, so a chain changes branch only at a group's
end. With nothing else changed the bank's hold buffers at global route fell from 15,473 to 8,075
(r47 against r56), and the translation partition's from 2,898 to 1,073 (r57 against r59).

Port paths
----------

Each port path loses 30 to 55 ps of its side's share to the clock alone, because the port delay counts
from the mean register's late arrival and the capture register takes its early arrival. The reports
show it plainly::

   lk_ready (in)      clock network delay 343.8 (reference, late)     input external delay 638.2
   u_lookup.lk_pasid[5]/CLK   288.9 (early)                            slack -43.5 (r56)

We changed the RTL where a late input reached a wide enable, and then the split of the cycle:

.. list-table::
   :header-rows: 1

   * - path
     - cause
     - fix
     - runs
   * - bank ``lk_ready`` into the lookup outputs
     - enable of a clock gate (clocked 110 ps early, 50 ps setup), then of 81 data enables
     - two register sets at the port in turn behind a multiplexer, so ``lk_ready`` reaches only the
       valid flags and six copies of the set select
     - r55, r56, r58, r61
   * - bank ``out_credit`` into the credit counter
     - five levels of logic
     - ``out_credit`` as the last select between two counts formed ahead of it; synthesis rebuilt
       the cone in r61, and the new split covers it
     - r58, r61
   * - translation partition ``lk_valid``
     - enable of each lane's key registers and the round-robin encoder
     - the key registers load on ``lk_ready`` alone, and the pointer follows ``in_taken`` a cycle
       later
     - r57, r59
   * - every partition port
     - the quarter of the period left 130 to 150 ps for logic and wire after the clock's share
     - 30% in each partition and 40% on the top's wire (the constraints notes, partition port
       budgets), and a 25 ps minimum input delay below the driver's fast clock-to-output
     - r62, r63
   * - bank ``lk_`` outputs
     - the set registers settled by the slots, 100 um from the pins (-89.7 ps at global route)
     - an exclusive region at the pins (``tmb_bank/port_fence.tcl``)
     - r62, r64

Clocking the set select one tree buffer early (r60) brought the outputs in but cost the same on the
select's own input from ``lk_ready``, so it was dropped.

ECO on the routed database
--------------------------

The last misses in the bank were internal paths of a few ps (``u_slots.message_valid`` into slot
flags). A first ECO script sized cells with the stock repair and routed the changed nets again (r65),
but the repair then read placement estimates, changed 5,853 cells and left -2.5 ps. The ECO stage now
calls the router's own repair on extracted wires, which kept one round:

.. code-block:: text

   Round 1 kept: setup slack 2.427, total 0.000, hold slack 7.308, pins at or over limits 0.
   check_drc: 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - bank, routed (r64)
     - bank, ECO (r66)
     - translation partition, ECO (r67)
   * - setup WNS / TNS, slow
     - -4.8 ps / -0.05 ns
     - +2.2 ps / 0
     - +51.4 ps / 0
   * - hold WNS, fast
     - +7.3 ps
     - +7.3 ps
     - +10.8 ps
   * - scheduler loop, slow
     - +41.5 ps
     - +41.5 ps
     - -
   * - hold buffers
     - 5,638
     - 5,638
     - 1,004
   * - router violations
     - 0
     - 0
     - 0

Open
----

- The bank's margin after the ECO is 2.2 ps at the slow corner in the flow's own extraction. The
  whole sign-off runs give the figures that stand (runs/signoff.rst).
- The lookup's output multiplexer costs a gate on ``lk_`` outputs; the partition's 30% holds it.
