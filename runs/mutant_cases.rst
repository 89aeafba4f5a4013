Directed cases for the mutant survivors
=======================================

The mutant check of the bank (S1) and of the translation partition (S3) left survivors that sit in
one copy of a per-slot, per-entry or per-tag term. The top's bench reached those copies only in
some slots, entries or tags, so we added cases that take every slot, entry or tag through one
event and check the outcome at the ports with the reference model. The bench allows twelve runs,
so every case joins an existing run.

Each case was shown to fail with its mutant on and to pass without it:

- bank: the sign-off's own mutated netlist of ``tmb_bank`` (``mutants/mutated.v`` of the S1 run),
  rebuilt with the new bench and selected with ``+signoff_mutant=N``;
- translation partition: a scratch copy of the RTL with each change written into the source and
  switched on by a plusarg, for one entry or tag at a time where the change sits in one copy of a
  loop.

Both were built with Verilator as the bench's make include builds it. No mutant was run in the
RTL tree itself.

Bank (S1 draw)
--------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - case (run)
     - first failure seen
   * - 2
     - slot 34 covered by an invalidation of any pasid
     - one-bit misses in every slot (invalidate)
     - request 178 ... left with status 2, the test expects 0
   * - 14
     - write queue last flag lost at one place
     - write queue places (drain)
     - write queue places: not drained after 6000 cycles (8 requests parked)
   * - 18
     - page bit 0 left out of slot 41's compare
     - one-bit misses in every slot (invalidate)
     - request 206 ... left with status 2, the test expects 0
   * - 20
     - slot 44 never keeps a shared entry
     - sharing while every entry is pending (capacity)
     - bank 0 sent 2 translation requests for one key, expected 1
   * - 24
     - slot 2 dropped from ``inv_wait`` between invalidations
     - request stalled before its last beat (invalidate)
     - slot 2 of bank 2: the invalidation completed before the covered request's last beat left
   * - 26
     - slot 30 missing from slot 12's same-queue row
     - queue order between slot halves (drain)
     - request 1721 (queue 30, bank 2) left with page offset b35, expected c98
   * - 28
     - one bit of the lookup arbiter's upper mask
     - lookup order in a bank (capacity)
     - translation requests for slots 1, 4, 7, 10, 16, ... 43, 13, expected a rotation of slot order
   * - 95
     - slot 22 never spends its retry budget
     - four kinds of cover (invalidate)
     - request 315 ... left with status 0, the test expects 2
   * - 102
     - slot 1 ignores invalidations of any pasid
     - four kinds of cover (invalidate)
     - request 231 ... left with status 0, the test expects 2
   * - 107
     - bit 0 of slot 13's retry count stuck at 1
     - four kinds of cover (invalidate)
     - left with its retry budget spent after at most 3 covering invalidations, budget 3

Three survivors of the control draw change nothing at the ports, and still pass every run:

- 91, slot 27 writes status 2 at every covering invalidation. The slot then goes back to lookup,
  and every way back to translated or aborted writes the status again (the completion, or a cover
  with the budget spent), while the status is read only at the pick.
- 94 and 106, slots 13 and 44 write the physical page at a completion that is not granted. The
  slot is then aborted, and an aborted request leaves with address 0. A later translated state
  comes only from a granted completion, which writes the page in the same cycle.

Translation partition (S3 draw)
-------------------------------

A change inside a loop over entries or tags was written for one index, and the case was run for
the indexes in the table.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - case (run)
     - first failure seen
   * - 3
     - a tag's age kept through a ``clk_pcie`` reset (tags 0, 37, 63)
     - every tag across a ``clk_pcie`` reset (reset_pcie)
     - tag 37 reused ... while its request of 7955.889 ns ... may still be answered
   * - 10
     - pasid bit 14 of entry 11's key stuck at 0
     - every key joined from another bank (capacity)
     - second translation request (tag 0) ... while tag 11 asked at 4891.889 ns is outstanding
   * - 16
     - no second hold phase after a ``clk_core`` reset (tags 0, 37, 63)
     - every tag across a ``clk_core`` reset (reset_core)
     - tag 37 reused ... while its request of 2595.889 ns ... may still be answered
   * - 21
     - pasid bit 9 of entry 12 inverted in the invalidation compare
     - every key invalidated while pending (capacity)
     - no fresh translation request for key 13 while its first was held
   * - 25
     - page bit 10 of entry 59's key stuck at 0
     - every key joined from another bank (capacity)
     - second translation request (tag 0) ... while tag 59 asked at 4939.889 ns is outstanding
   * - 29
     - the stale marking of entry 35 reads the state of entry 39 (sign-off's mutated netlist)
     - every key invalidated while pending, bit 2 of the tag set first (capacity)
     - keys 32 to 63: no fresh translation request for key 34 while its first was held
   * - 26
     - any completion frees the tag (tags 12, 20, 40, 63)
     - held timeouts, every later tag (faults)
     - timeouts behind held messages, every later tag: not drained after 8000 cycles
   * - 91
     - a completion never frees the tag (scratch RTL, tags 20, 50)
     - new scale after every tag (faults)
     - request 450 ... left with status 3, the test expects 0

The mutant check of the partition was run once more on the bench with these cases (``signoff run
signoff/tmb_xlat.toml --only mutants -j 3``, 1,000 s). It caught 26 of 30 over all modules and
16 of 20 in control logic, and left 4, 11, 20 and 29 and the control mutants 91, 97, 100 and 107.
Its mutated netlist showed where three of them sit, and we checked them on that netlist:

- 29 is the stale marking of an invalidation or a ``clk_pcie`` reset, not the release. The case
  above now invalidates the keys one by one, and catches it.
- 11 turns tag 9 outstanding instead of expired at a ``clk_core`` reset, so the tag is released
  four ticks late. The case across a ``clk_core`` reset now bounds the releases at eight tick
  lengths, but it counts translation requests, and the new requests are answered and free their
  tags again, so the late tag goes unseen. Holding the new pages until 64 requests are out is the
  next step. Still open.
- 91 lets a lower write of tag 44's state through in the cycle of its completion, which matters
  only where a tick or a notice of that tag falls in the same cycle. Still open. Our scratch
  version of 91 (a completion that never frees the tag) is caught by the new scale case.

Mutant 26 is caught only for tags 12 to 63. The lost requests that fill the way to ``clk_core``
must time out first, so they take the lowest tags, and a completion of those tags never meets a
held timeout.

Three survivors change no port behaviour within the specified operation, and still pass:

- 4, ``core_cleared`` also cleared late in a ``clk_core`` reset. At the specified periods the other
  side's acknowledgement is back before the six-cycle history fills (Coverage of the RTL over the bench runs, Exclusions), so
  ``core_zero`` holds from then on and the flop ends each reset of at least 16 cycles as it should.
- 20 and 97 (control), ``pcie_port_hold`` stuck at 0, and the same term of the completion load.
  The flop is high for one ``clk_pcie`` cycle at the start of a ``clk_core`` reset, after
  ``ats_rx_ready`` and ``ats_tx_valid`` have already fallen. Without it an invalidation at the head
  is recorded, and an answered one loaded toward ``ats_tx_``, one cycle earlier. Completions still
  wait on the FIFO hold, and the interface gives no cycle for the answer.

Mutant 100 (control, an expired tag not freed by its late completion, tag 30) was not caught by
the faults run. Mutant 107 (control, the scale not taken during a ``clk_pcie`` reset) was not run.

The Interface of Reinosa-TMB (Completion timeout) and the Reinosa-TMB design specification
(Completion timeout and tag lifetime) say that a tag outstanding at a ``clk_core`` reset is held
for two phases, seven to eight tick lengths after the reset, as the RTL does (earlier revisions of both
said three to four). The model and mutant 16's case hold it to the host's bound of seven tick
lengths after the request.

Translation partition (S27 draw)
--------------------------------

The RTL of r133 adds the scale's take signal to the partition, so the sign-off command drew again.
S27 caught 27 of 30 (90%, at least 85) and 18 of 20 control mutants (90%, at least 70) and passes
its bars. The survivors were not given new cases in this work:

- 4, ``core_reset_history[5]`` stuck at 0 where ``core_cleared`` is cleared, the same change as the
  S3 draw's 4 above.
- 14, ``!rst_pcie_n`` stuck at 0 in ``scale_take``: during a ``clk_pcie`` reset the scale is then
  taken only while every tag is idle, so a scale written just before a reset that leaves tags
  expired waits for their release. No case writes the scale around a reset.
- 26, ``state[i] == TAG_ANSWERED`` inverted where a used completion leaves the input stage: an
  answered tag then stays answered until it is sent again, which the send's branch allows, so only
  the scale's take (every tag idle) and the ``clk_pcie`` reset's mask see it. Not traced to a port.
- 103 and 108 (control), as listed for earlier draws (README, known weaknesses).

Top (tmb_top draw)
------------------

The top's mutant check left control mutant 109, ``rst_pcie_n`` stuck at 1 in the reset of the tag
states in ``tmb_xlat_tags``. A tag that the core still holds then keeps its state through a
``clk_pcie`` reset instead of starting expired for two phases. The case of a tag lost in a
``clk_pcie`` reset resets the link within 15 cycles of the request, and the tag is then freed by
the host's late answer with or without the mutant.

The new case resets the link two to three tick lengths after request A left on tag 0, and A is
never answered. Requests of other pages keep the lower tags busy for a while each, so tag 0 goes
out again at the first lookup after its release. The case fails unless that falls between seven
tick lengths after the reset began and eight tick lengths plus 150 ns after it ended. The
transaction model holds the lower bound as well. On the RTL the tag went out again 8.35 tick
lengths after the reset ended (seed 1, reset 2.76 tick lengths after A left).

We wrote the mutant into a scratch copy of the RTL in two forms and ran reset_pcie on each:

- the whole reset branch of the tag records skipped, so the tag also keeps its tick count, times
  out four ticks after its own send and is freed four ticks later;
- the state alone kept, since the check places its mutant in the logic of ``state``. The tick
  count and the two-phase hold are still reset, so the tag times out four ticks after the reset
  and is freed twelve tick lengths after it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - case (run)
     - first failure seen
   * - 109
     - reset branch of the tag records never taken
     - tag lost late in its lifetime in a ``clk_pcie`` reset (reset_pcie)
     - cycle model: clk_pcie edge 3641: ats_tx_data is ...07800, expected ...07814
   * - 109
     - tag state not reset by ``rst_pcie_n`` (age and hold flag reset)
     - tag lost late in its lifetime in a ``clk_pcie`` reset (reset_pcie)
     - cycle model: clk_pcie edge 3825: ats_tx_data is ...07810, expected ...07800

The cycle model sees the other tag first in both. With the run continued past its first error
(``+verilator+error+limit+50``), the first form also fails the model's rule (tag 0 reused ...
while its request of 3095.889 ns ..., lost in the ``clk_pcie`` reset of 3274.221 ns, may still be
answered until 3722.221 ns) and the case's own check (tag 0 sent again 5.74 tick lengths after the
reset began). The second form fails the case's check (tag 0 still held 662 ns after the reset
ended).

Both forms also fail the reset_pcie run of the bench before the case, on the cycle model after
the earlier case had passed (clk_pcie edges 4811 and 3326). Neither scratch form therefore shows
why the check kept the mutant. The top's mutant check, run again with the case in place (on six
cores, 1330 s), passes its bars but still keeps 109, as well as 8 (``pcie_cleared`` held at 1 in
the link) and 19 (a bank reset mux's ``scan_mode`` pin at 0). The check names the logic of
``state`` without a tag. If its mutant sits in one tag's copy of the loop, as the bank's and the
partition's earlier survivors did, a case must take every tag through a ``clk_pcie`` reset late in
its lifetime; that case is not written, and 109 stays open.

All twelve runs pass on the RTL with the case in place (60.3 s wall for the list, reset_pcie
6.7 s and 29 us simulated).

Translation partition, later draw
---------------------------------

The partition's mutant check in S21 (r130) left 4 (above), 25, 103 and the control mutants 108 and
111. A partial run after S21 with the case below in the bench (``--only bench,coverage,mutants``,
eight cores, 697 s for the mutants) left the same five.

Mutant 25 inverts the state test in the branch of ``tmb_xlat_tags`` that frees an answered tag
when its completion leaves the input stage. A tag whose completion waited a cycle or more in that
stage then stays answered, and so busy, until it is sent again or ``clk_pcie`` is reset. The runs
most likely missed it because the core hands out the lowest free tag, so an answered tag soon goes
out again, and no ``clk_core`` reset or scale change came while one was still answered. After a ``clk_core``
reset the ``clk_pcie`` side reports such a tag in use, the core keeps its entry stale, and since an
answered tag has no ticks no release ever comes. The entry is lost.

The new case in reset_core (answers held in the input stage before a ``clk_core`` reset) parks a
translated request S at a stopped egress and holds 64 translations at the host, one on every tag,
at scale 4. Two invalidations follow. The first waits for S to leave, the second waits behind it in
the core, and the 64 answers are then released, so they back up through the FIFO into the input
stage. The case fails unless ``ats_rx_ready`` stays low for at least 100 cycles at a time, so the
answers did wait. Egress resumes after 600 ns, the block drains, and ``clk_core`` is reset. The
count of the earlier case then follows (every entry back after the reset): 72 held pages must give
exactly 64 translation requests while the host holds its answers.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - case (run)
     - first failure seen
   * - 25
     - ``state[i] == TAG_ANSWERED`` inverted where a passed completion frees its tag (all tags)
     - answers held in the input stage before a ``clk_core`` reset (reset_core)
     - every entry back after the ``clk_core`` reset that followed answers held in the input stage: 62 translation requests outstanding, expected 64

We built the bench on a scratch copy of the RTL with the change written in, and ran reset_core
with ``+verilator+error+limit+50``. The cycle model fails first, at the first request after the
reset (clk_pcie edge 11036: ``ats_tx_data`` is ...028, expected ...020, so tag 10 went out where
tag 8 was free), and the case's own count follows at 11289 ns. Two entries were lost. Without the
mutant the case passes, with ``ats_rx_ready`` low for up to 599 cycles while egress was stopped.
All twelve runs pass on the RTL with the case in place (65.4 s wall for the list). reset_core now
simulates 16 us, against 12 us in the run time table below, and took 3.4 s.

The sign-off command writes its mutant 25 for one tag index, and that form still survives the case
in the partial run. Which tag it touches was not traced in its mutated netlist, so the case does not
yet reach it; it stays open.

Control mutant 108 holds ``spare_use`` at 1 where the second place's outcome is kept, so a completion
that was judged dropped (an idle tag, or a notice due) and waits more than a cycle in the second place
is then used. Where its tag's timeout notice is still due, the core would take it as a completion of
a pending entry. No case holds a late completion in the second place at that moment; it stays open.
Control mutant 111 is the earlier 107 (the scale not taken during a ``clk_pcie`` reset), not run.

Control mutant 103 ties ``spare_late_now`` in ``tmb_xlat_pcie`` to 0, so a completion judged late
(its tag expired) while it sits in the second place of the input stage goes to ``clk_core`` as a
completion instead of a release. It changes no port behaviour, and no case can catch it:

- ``head_use`` and the ``passed`` input of the tag records do not depend on it, so the tag record
  moves as before. The message is written in the same cycle (``head_write`` holds for both
  kinds), and only its kind and its page field differ.
- At ``clk_core`` the head takes the same cycles for both kinds. A completion and a release of a
  stale entry both free it with nothing sent to the banks, and of a free entry both do nothing.
  They differ only for a pending entry, where a completion frees it and sends the page.
- An expired tag's entry is never pending when that message is read. A tag expires in three ways.
  After its timeout the notice was written ahead of the completion, so the core has already made
  the entry stale. After a ``clk_pcie`` reset the tag expires only if the core reported the entry
  in use, and the ``clk_pcie`` side writes nothing until the core has acknowledged that reset, by
  which time every pending entry is stale. After a ``clk_core`` reset the tag is busy, so the
  handover marks the entry stale. Where the two resets overlap, the ``clk_core`` reset lasts at
  least 16 cycles, so either the core's mask reaches the ``clk_pcie`` side empty and the tag starts
  idle, or the ``clk_pcie`` side's mask reaches the core before its reset ends and the entry starts
  stale.
- A stale entry is freed only by a completion or release of its tag, which only this message can
  bring while the tag is expired, or by a ``clk_core`` reset, which keeps it stale since the tag is
  busy. So the entry cannot be freed and allocated again before the message arrives.

We did not build the bench on mutant 103.

The bank's own check, run again
-------------------------------

The bank's mutant check was run alone on the current bench and RTL (``signoff run
signoff/tmb_bank.toml --only mutants -j 3``, 1,646 s, tree of commit ddd7041). It caught 30 of
30 over all modules (at least 85% needed; 7 set aside by the
command's rule as changing only a RAM's idle pins, unused reads or word order, or scan mode) and
17 of 20 in control logic (at least 70%). Its three survivors are 91, 94 and 106, the three control
survivors above that change nothing at the ports. The run failed only on the pending row that
still listed the bank's mutants, which has since been removed.

Run time
--------

Both benches were built as the make include builds them and run one run at a time on a shared
machine, so the processor times of unchanged runs moved by up to 15% between the two lists. The
simulated time is exact. Only six runs changed. The processor times after were read before the last
change to the capacity and reset_core cases, whose simulated times are those of the final list. On
the final list all twelve runs pass in 76.6 s of processor time.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated after
     - processor time before
     - processor time after
   * - capacity
     - 4 us
     - 7 us
     - 1.5 s
     - 2.2 s
   * - drain
     - 3 us
     - 11 us
     - 1.0 s
     - 3.7 s
   * - faults
     - 11 us
     - 15 us
     - 3.3 s
     - 4.8 s
   * - invalidate
     - 22 us
     - 28 us
     - 7.9 s
     - 9.6 s
   * - reset_core
     - 10 us
     - 12 us
     - 3.3 s
     - 4.3 s
   * - reset_pcie
     - 16 us
     - 18 us
     - 5.8 s
     - 7.2 s
   * - all twelve runs
     - 162 us
     - 188 us
     - 76.0 s wall
     - 79.1 s wall

The cases add 26 us of simulated time, about 9 s of processor time. The list was already above
the 40 s that the sign-off command advises for its gate-level and mutant checks before them, and
the drain cases (write queue places and queue order, 8 us) are the largest share.
