Slots per bank and the egress goal
==================================

The workload run (``+test=workload``) sends random one-beat and mixed requests over 32 queues
spread on all four banks, with an 80 to 88 ns ATS round trip, and must keep ``egr_`` at one beat
per cycle (601.0 Gb/s, a locked goal). We ran it on the RTL and on copies of the RTL that differ only
in ``BANK_SLOTS``.

.. list-table::
   :header-rows: 1

   * - RTL
     - SLOTS
     - one-beat part
     - mixed part
   * - before the in-bank join
     - 48
     - 393.43 Gb/s, ingress held in 34.6% of cycles
     - 601.20 Gb/s
   * - in-bank join, one queued write may pass a start
     - 44
     - 600.32 Gb/s
     - 601.50 Gb/s
   * - lk_ready from the registered lk_valid
     - 44
     - 600.69 Gb/s (8,179 of 8,192 beats)
     - 601.35 Gb/s
   * - same, scratch copy
     - 46
     - 601.20 Gb/s (8,186 beats)
     - 601.35 Gb/s
   * - same, scratch copy
     - 48
     - 601.42 Gb/s (8,189 beats)
     - 601.35 Gb/s

The first row's cause was the message channel to the banks: every lookup cost a join message,
and with about a third of one-beat requests needing a new translation the channel had more than one
message per cycle to carry, so the translation partition held ``lk_ready`` low and slots waited in
lookup pending until the banks filled. A new request now takes the entry of a waiting slot with the
same key inside the bank. What remained is slot capacity: a slot is held for the whole ATS round
trip, and the bank that takes about 31% of the beats fills now and then and holds the single ingress
stream. We set ``SLOTS`` to 46, the fewest that meet the goal; the margin is three beats in 8,192.
The sign-off command's bench check on the committed RTL then gave bench_egress_gbps = 601.2.
