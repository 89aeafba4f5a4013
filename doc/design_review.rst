Reinosa-TMB design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only the faults they could show. R1 to R10 are that review's
findings. S1 to S6 come from a second review of the revised plan. Every fix
is now part of the design specification, and testbench runs are named by
their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Ingress writes won the single payload port, so a bank filled before
       it started anything, and a four-beat queue in one bank with a
       one-beat queue in another reached 0.625 beat per cycle.
     - high
     - Reads of a started request win the port and ingress to that bank
       waits, so a backlog drains at one beat per cycle. The bound
       ``R <= 1/(2 s_max)`` follows from the required memories and is
       recorded as a limit (300.8 Gb/s for one queue alone). The slots add
       a second limit on one-beat traffic (specification, Payload port and
       bandwidth).
     - ``+test=drain`` (one start per cycle, half-rate bound for one busy
       queue), ``+test=workload`` (601.2 Gb/s over four banks on its listed draw)
   * - R2
     - ECO revision: ingress writes to a bank took the port in the middle
       of a started four-beat request, and ``egr_valid`` dropped inside it.
     - high
     - As R1, a started request keeps the port until its last beat.
     - ``+test=drain`` with ingress to the same bank, in both revisions,
       with the ``+eco`` assertion that ``egr_valid`` stays high inside a
       request
   * - R3
     - A picked slot had no state. It was picked twice, or freed and
       overwritten before its beats were read, or left an age bit that
       blocked a newer request for ever. An invalidation sent a leaving
       request back to lookup, so it left twice.
     - high
     - Sending state, entered in the pick cycle, never eligible, never
       reallocated, left out of new rows, freed after its last beat is read.
       Invalidations skip it and hold ``inv_done`` until it has left.
     - bench check that every request leaves exactly once,
       ``+test=invalidate`` (an invalidation in each cycle of a send)
   * - R4
     - 65 parked requests to 65 pages: the last lookup found no entry and
       either blocked the completions that would free one or was dropped.
     - high
     - ``lk_ready`` is low while no entry is free. Completions and
       invalidations never wait behind a lookup.
     - ``+test=capacity`` (more pages than entries), protocol model with
       one entry and two pages
   * - R5
     - A queue moved to another bank while its last request was still in
       the old bank, between the top and that bank, or in its buffer, so a
       later request overtook it.
     - high
     - A steering change holds ingress until the old bank holds no request
       of the queue, nothing for it is in flight from the top and every
       beat it had sent has left.
     - ``+test=steer`` with the last request in each place, under ``egr_``
       back-pressure
   * - R6
     - A reset of one domain cleared only one side of an ATS FIFO (old
       requests sent again, pointers jumping several codes), and a core
       reset reissued tags still outstanding at the host.
     - high
     - Each reset crosses into the other domain and empties both sides of
       both FIFOs, with ``ready`` low until the handshake ends. The tags in
       use are handed across the handshake as a mask, and after a core reset
       only their entries stay reserved (stale) until each tag's late
       completion or release. This replaces the first fix, which held every
       allocation until no old tag was outstanding. A completion timeout ends
       a lost translation.
     - ``+test=reset_core``, ``+test=reset_pcie`` and ``+test=reset_both``
       (at the minimum length, mid-traffic, in each cycle of a transfer,
       from a random state, with an access in the first cycle after), with
       an old tag's completion after a core reset
   * - R7
     - A core reset lost the record of a pending invalidation, so its
       completion never left. After a pcie reset the core sent an old
       completion, which the host took for a new invalidation with the same
       itag.
     - high
     - The pending-invalidation record is on the ``clk_pcie`` side, which
       answers invalidations itself while the core is in reset. A pcie reset
       drops the pending invalidation, and each invalidation carries the
       reset epoch.
     - the three reset runs, with an invalidation pending and one arriving
       during each reset
   * - R8
     - A failed or partly granted completion let every waiter leave with an
       address the host never granted.
     - high
     - Each waiter's access is checked against the grant, and a waiter not
       granted leaves as one beat with status 1. The table's key includes
       the access, so no lookup joins an entry that asked for less.
     - ``+test=faults`` (failed and partial grants, mixed access on one
       page)
   * - R9
     - ECO revision: with six beats of buffer, back-to-back four-beat
       requests from one bank reached 0.667 beat per cycle, and the top is
       frozen at the ECO.
     - medium
     - The buffer is the credit loop plus three beats, derived cycle by cycle
       for both revisions. The RTL's loop is six cycles (the pick is
       registered before the macro address), so the buffer is nine beats.
     - ``+test=drain`` with four-beat requests in both revisions
   * - R10
     - 1,200 crossing signals in a 40 um strip took 82% of the M4 and M6
       tracks, beside 35,000 cells, and 1,800 without an east pre-merge.
     - medium
     - The east buffers are merged before they cross, and the strip is
       60 um from M4 and M6 at 55% use, with the die about 470 x 320 um.
     - the top's global route with no overflow, its congestion map and the
       strip's track use in ``runs/``
   * - S1
     - A completion that arrived before a request's last beat was written
       made the slot eligible, and it was sent with rows left by an earlier
       request.
     - high
     - Filling state. A slot looks up only after its last beat is written.
     - a case with a slow last beat and a fast completion in
       ``+test=latency``
   * - S2
     - A completion arriving after a timeout or a pcie reset matched the
       tag after it had been reused and delivered another request's page.
     - high
     - A tag stays reserved (its entry stale) until its completion arrives
       or its lifetime passes. After a pcie reset the tags of the entries
       the core holds start expired for two phases, so each is released
       eight tick lengths after the reset ends.
     - ``+test=faults`` (timeout with a late completion),
       ``+test=reset_pcie``
   * - S3
     - The invalidation and steering drains counted only the buffers and
       missed beats held in the merge and egress registers.
     - high
     - A beat counts as gone only when it is taken on ``egr_``.
     - ``+test=invalidate`` and ``+test=steer`` under ``egr_``
       back-pressure
   * - S4
     - A core reset with one completion lost at the host stopped
       translation for ever, because the pcie side's record of that tag
       never expired.
     - high
     - The ``clk_pcie`` timers of every tag keep running through a core
       reset and release old tags, and only their entries wait, so a lost
       completion holds one entry and stops nothing else. A tag that was
       outstanding at the reset stays reserved for two phases, so it is
       never released before its completion could still arrive.
     - ``+test=reset_core`` with a dropped completion
   * - S5
     - ECO revision: younger one-beat requests took every credit that came
       back, so an older four-beat request of the same bank could wait
       without limit.
     - high
     - The credit term is applied after the oldest-first pick, so a younger
       request never starts while an older eligible request of the bank
       waits for credits. With a loop of six cycles and nine beats a pick
       sees 9 - 5 = 4 free credits, which keeps one beat per cycle. Four
       credits for every start would also end the starvation and, at six
       cycles, keep one-beat drains at one per cycle with no credit to
       spare. One more cycle of loop would bring them to 0.857, where the
       chosen rule, which needs one credit for a one-beat request, keeps
       one per cycle (see the specification, ECO revision).
     - ECO bench case (planned, ``+test=drain +eco``): one four-beat
       request behind one-beat requests of other queues, under ``egr_``
       back-pressure
   * - S6
     - With random steering, collisions on the payload port between ingress
       writes and egress reads stalled the single ingress stream, near 0.8
       beat per cycle (481 Gb/s).
     - high
     - A write queue in each bank covers one four-beat read and the
       pipeline delay. No new request starts while it holds more than the
       one beat written in the start's cycle, and a started request still
       finishes without a break. The workload run then showed two more
       limits, each fixed: the message channel to the banks (a new request
       now joins a waiting slot's entry inside the bank) and slot capacity
       over the ATS round trip (``SLOTS`` is 46).
     - ``+test=workload`` with random steering: 601.2 Gb/s

Cases that held up
------------------

The first review also worked these cases through and found no fault:

- an invalidation racing a lookup in flight, and an invalidation passing a
  completion
- a join and a completion decided in one cycle
- a full bank holding ingress
- the retry budget running out or being lowered
- the completion latency, 13.2 to 14.2 of 16 cycles
- the south-edge pin count and the M7 use over banks 0 and 1
- the load of the ``lk_`` and ``xm_`` channels
- the port budgets, with registers at the pins
- the ECO's size, about 128 of 150 gates, which leaves little margin
