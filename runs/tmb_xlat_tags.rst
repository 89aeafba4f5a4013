Tag timers of the translation partition (r112, S14)
===================================================

Two faults of the ``clk_pcie`` side lost or corrupted transmits with legal input. Both lay in
``tmb_xlat_tags`` and its use in ``tmb_xlat_pcie``. We mended them in the RTL (commit 4741bc8),
added a case for each to the testbench, and built the translation partition again as r112 with the
flow of r107 unchanged. The top followed as r113.

Completions held in the input stage
-----------------------------------

The ``clk_pcie`` side decided a completion (forward, or drop as late) from its tag's state when the
completion left the two-place stage behind ``ats_rx_``. While it waited there for room in the FIFO
toward ``clk_core``, the tag's timer kept counting, so the fourth tick timed the tag out and the
completion was then dropped, although it had been taken within three tick lengths. Invalidations
that wait for their clear behind stopped egress fill that FIFO, so a prompt host meets this often.

The new case in ``+test=faults`` follows that order at scales 1, 2 and 3: request S waits on
``egr_``, 24 to 33 translations are sent, two invalidations are taken, and the completions follow
one per cycle. On the frozen RTL:

.. code-block:: text

   BENCH FAIL request 131 (queue 72, bank 0, pasid 10008, page 5a2b544000081, access 0, 1 beats) left
   with status 3 and page 0000000000, but the completion of tag 8 taken 0.50 tick lengths after its
   request at 4101.889 ns must be used (status 0, page 69a5938410)

Fix: a tag's ticks stop while a completion with its tag is held in the stage, so the completion is
judged by the state the tag had when it was taken. With the fix, 10 completions a scale are taken
within three tick lengths, and every one is used.

Tags after a clk_pcie reset
---------------------------

A ``clk_pcie`` reset started each tag that the core still held as expired with one phase, so it was
released four ticks after the reset ended. Its request may have left just before the reset, and the
host may answer for seven tick lengths, so the tag went to a request of another page while the old
answer could still come, and that request then took the old page.

The new case in ``+test=reset_pcie`` sends request A (pasid 0x1234, page 0x101111) on tag 0, resets
``clk_pcie`` 5 to 15 cycles later, and answers A 6.5 ticks after it left. On the frozen RTL:

.. code-block:: text

   BENCH FAIL tag 0 reused for pasid 1000e page 5a1183c000009 access 0 while its request of 553.889 ns
   for pasid 01234 page 0000000101111 access 0, lost in the clk_pcie reset of 560.765 ns, may still
   be answered until 1008.765 ns (at 865.889 ns)

Fix: such a tag stays expired for two phases, as an outstanding tag already did at a ``clk_core``
reset, and is released eight tick lengths after the reset ends. With the fix, tag 0 comes back 6.67
ticks after the reset began, after A's answer at 6.41.

Bench
-----

The transaction model now requires that a completion taken within three tick lengths is used, where
that translation alone could serve the request and no invalidation or reset could have sent it back,
and that a tag in use at a ``clk_pcie`` reset is not sent for another request within seven tick
lengths of the later of its send and the reset. The cycle model follows the new tag rules.

=================== ============================= ===========================
Bench (Verilator)   frozen RTL                    mended RTL
=================== ============================= ===========================
12 runs             10 pass; faults, reset_pcie   12 pass, 56.6 s
                    fail
``make sim-delayed`` —                            fails on the cycle model, as
                                                  it must
=================== ============================= ===========================

Extra seeds on the mended RTL passed (faults 1 to 8, reset_pcie 1 to 7, stress 3 to 5, invalidate 2
to 4, reset_core 2 to 4, reset_both 2 and 4), except ``+test=faults +seed=3``:

.. code-block:: text

   BENCH FAIL tag 5 reused for pasid 10005 page 5a5b4790000fa access 0 while its request of 9487.667 ns
   for pasid 10003 page 5a0ebd30000df access 1 may still be answered (at 9506.667 ns)

That seed runs the case's random part at scale 2 (a tick of 64 cycles, so the host's seven tick
lengths are 448 cycles), with egress stalls of up to 400 cycles and an invalidation every 33
``clk_pcie`` cycles. ``ats_rx_ready`` then stays low behind invalidations that wait for their clear
for longer than seven tick lengths, so a prompt host cannot deliver its answer in time. The tag is
released and sent again, and the old answer is taken for the new request. This is a third hazard,
not covered by either fix: the interface bounds the host's answer time without counting the time in
which the block itself refuses ``ats_rx_``. It was mended with r128 (section "Answers held behind a
refusing ats_rx_" below), and the seed is now a listed run.

Layout and sign-off
-------------------

r112 rebuilt the partition with the mended RTL and r107's flow. It routed clean, and S14, its whole
run, passed every check (SIGNOFF PASS). The project's floorplan and scan check fails it on one net:

.. code-block:: text

   FAIL a scan enable net drives 65 loads, more than 64

Placement's repair had built a leaf of the scan enable tree with 64 flops and then hung one more
buffer of the tree on it. A placement step that moved the surplus loads of such a net behind one more
buffer (commit 1995779) passed the check on r114 and r116. r114 gave the new buffer and its net one
name, which the netlist reader refuses, and S16 failed every check that reads the netlist (sign-off
record). r116 named them apart. The top built after them did not route: r115 and r117 held about
10,700 router violations, 10,055 of them M7 shorts over the partitions, after 28 minutes of the first
detailed-routing pass, where r113 had routed clean in 14 minutes. Both were stopped and the step was
taken back. The top then placed on r112's rebuilt partition exactly as r115 had (+87.6 ps) while its
build folder still held the earlier runs' files, and as r113 (+67.0 ps) once the folder was emptied
(r118), which was first read as the cause. The split was therefore tried again (r119, the same
figures as r116), and tops built on it from an empty folder stalled the same way: r121 (r113's grid)
held 10,082 M7 shorts after the third iteration, and r120 (the new grid) 12,767 after the sixth, from
about 52 pairs of nets on one M7 track over the lower banks. r123, the same new grid on r112's
partition, also held 5,431 M7 shorts after the third iteration, but 483 violations after the fourth,
and routed clean in 21 minutes. The split was taken back a second time. It changes only the
partition's netlist and timing views, which the top's placement reads; how that keeps the top's
pairs is not traced. r112 stands, with the 65 loads
listed as an open miss (``floorplan_check``). The bank and the top have no such net.

=============================== ================== ================== ==================
Translation partition           r107 (frozen RTL)  r112 (mended)      r116 (dropped)
=============================== ================== ================== ==================
cells after the routed ECO      50,365             50,613             50,979
hold buffers                    1,058              1,122              1,563
flow setup / hold (SS, FF)      +42.1 / +6.8 ps    +46.2 / +6.5 ps    +43.0 / +10.8 ps
sign-off setup / hold           +44.4 / +6.7 ps    +46.7 / +7.4 ps    +43.2 / +10.4 ps (S16, r114)
power on the workload           14.9 mW            15.1 mW            —
floorplan and scan check        pass               fail (65 loads)    pass
whole run                       S11, SIGNOFF PASS  S14, SIGNOFF PASS  S16 failed on r114's names;
                                                                      S17 stopped
=============================== ================== ================== ==================

S14 ran with ``--record`` on eight cores:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1678 s
   figures: bench_egress_gbps=601.2 bench_completion_latency_cycles=15 synth_cells=45345 ...
            power_mw=15.137 period_ns=0.851 setup_slack_ns=0.04668 hold_slack_ns=0.007411
   SIGNOFF PASS tmb_xlat: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

The lock check had nothing to compare in S14, since the working copy that it ran in had no locked
files beside it. ``signoff lock`` run afterwards in a working copy that has them found the project's
copies equal.

Answers held behind a refusing ats_rx_ (r128)
----------------------------------------------

A host that had its answer ready at once could still have it taken for a later request. The tag
timers counted ticks in every ``clk_pcie`` cycle, also while the block held ``ats_rx_ready`` low
behind invalidations that waited for their clear, so a tag timed out and was released while its
answer waited at the host. The answer was then taken while the tag was idle, and since the outcome
was decided only when the completion left the two-place stage, it was passed on as the completion of
the tag's next request, whose waiters took another page's physical page. Traffic of 48 keys at scale 2,
with an invalidation about every 33 ``clk_pcie`` cycles and egress stalls of up to 400 cycles, did this
in about 3 runs of 16.

Fix (commits b8ad838 and 562186e):

- The tick chain, and the tags' use of its tick, move only in cycles in which ``ats_rx_ready`` is
  high. The interface's Completion timeout now counts every time in those cycles only, for the block
  and the host alike.
- A completion is judged by its tag's state in the cycle in which it is taken on ``ats_rx_``: passed
  on (outstanding), dropped with a release (expired), or dropped (idle, or a notice due). The outcome
  travels with the message through the two places, and a used completion's tag is answered, with no
  ticks, until the completion leaves. This replaces the stopped timer of r112.
- The record takes a send a cycle after the transfer on ``ats_tx_``. The first version judged a
  completion taken in that cycle against an idle tag and dropped it, which the testbench showed with a
  host that answers at once; such a completion is now used. In the first version the tick chain's
  pulses also ran on through its registers while ``ats_rx_ready`` was low, so a tick could land up to
  ``s + 5`` counted cycles early. Both were mended before layout r128.

