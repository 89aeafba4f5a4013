Interface of Reinosa-TMB
========================

Reinosa-TMB holds transmit requests whose buffer address missed the address
translation cache, translates their page over PCIe ATS and hands them to the
DMA engine with the physical address in place of the virtual one. This note
gives what is seen at the ports of the top (``tmb_top``) and of its two
hardened partitions (``tmb_bank``, four copies, and ``tmb_xlat``), the formats
of every message and the outcome wherever two requests meet on one address
or resource. Field positions are also held in ``rtl/tmb_pkg.sv``.

Bit numbers count from 0 at the least significant bit. A field written as
``[a +: n]`` starts at bit ``a`` and is ``n`` bits wide.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.175 GHz (0.851 ns). Streams, banks and the core side of the
       translation partition.
   * - ``clk_pcie``
     - in
     - 1.0 GHz, asynchronous to ``clk_core``. ATS ports only.
   * - ``rst_core_n``
     - in
     - Active low, asserted asynchronously, released synchronously inside.
   * - ``rst_pcie_n``
     - in
     - Active low, asserted asynchronously, released synchronously inside.

Each reset is synchronized at the top by two flops of its own clock and
reaches every level through two more flops, so all levels leave reset in the
same cycle. Inside, registers reset synchronously. The minimum reset lengths and the effect of each reset
are given under `Resets`_.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ing_valid``
     - in
     - 1
     - A beat is offered.
   * - ``ing_ready``
     - out
     - 1
     - The block takes the beat in this cycle. Driven from a flop, see
       `Ingress hold`_ and `Resets`_.
   * - ``ing_data``
     - in
     - 512
     - Payload beat, or the configuration fields of a configuration beat.
   * - ``ing_hdr``
     - in
     - 104
     - Header, read on the first beat of a message only.
   * - ``ing_last``
     - in
     - 1
     - Last beat of a message.

A beat transfers in a cycle in which ``ing_valid`` and ``ing_ready`` are both
high. A message is one to four beats. The sender sets ``ing_last`` exactly on
beat ``beats`` of the header (counting from 0) and never withdraws a beat
once offered. Other inputs are outside this specification.

.. list-table:: Ingress header ``ing_hdr``
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - kind
     - ``[0 +: 1]``
     - 0 transmit request, 1 configuration
   * - queue
     - ``[1 +: 8]``
     - transmit queue, 0 to 255
   * - beats
     - ``[9 +: 2]``
     - beats of the message minus one
   * - bytes
     - ``[11 +: 6]``
     - valid bytes of the last beat minus one
   * - access
     - ``[17 +: 3]``
     - access asked for beyond read: bit 0 write, bit 1 execute, bit 2
       privileged
   * - pasid
     - ``[20 +: 20]``
     - process address space ID
   * - va
     - ``[40 +: 64]``
     - virtual buffer address; the page is ``va[63:12]``

Ingress hold
~~~~~~~~~~~~

``ing_ready`` comes from a flop behind a two-entry input stage. When a beat
cannot go on, because its bank holds ``in_ready`` low or because a steering
change holds ingress, the block still takes at most two more beats, which
wait in the input stage, and ``ing_ready`` is low from the cycle after the
second. A steering message that moves its queue to another bank counts as
the beat that cannot go on; one that names the queue's present bank does not
hold ingress.

A configuration message is one beat with kind 1 and ``ing_last`` high. Its
fields sit in ``ing_data``. It leaves nothing on egress, and it takes effect
before the next ingress beat is steered.

.. list-table:: Configuration beat, fields in ``ing_data``
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - opcode
     - ``[0 +: 2]``
     - 0 steer a queue, 1 set the retry budget, 2 set the timeout scale,
       3 no effect
   * - queue
     - ``[8 +: 8]``
     - steer: the queue
   * - bank
     - ``[16 +: 2]``
     - steer: its new bank
   * - budget
     - ``[32 +: 4]``
     - retry budget, 0 to 15
   * - scale
     - ``[40 +: 4]``
     - timeout scale ``s``, see `Completion timeout`_

Other bits of ``ing_data`` and every header field but kind are ignored.

Registers
---------

All registers are written only by configuration messages.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Description
   * - steering table, 256 x 2 bits
     - queue ``q`` to bank ``q mod 4``
     - bank of each queue
   * - retry budget, 4 bits
     - 3
     - invalidation retries a request may take before it is aborted
   * - timeout scale, 4 bits
     - 12
     - sets the completion timeout and the tag lifetime

A new timeout scale takes effect only while no translation is outstanding
and no tag waits for its release. Written while translations are
outstanding, it takes effect once they have all completed or been released.
It is meant to be written once after reset.

Egress stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``egr_valid``
     - out
     - 1
     - A beat is offered. Driven from a flop.
   * - ``egr_ready``
     - in
     - 1
     - The DMA engine takes the beat.
   * - ``egr_data``
     - out
     - 512
     - Payload beat.
   * - ``egr_hdr``
     - out
     - 73
     - Header, valid on the first beat of a request.
   * - ``egr_last``
     - out
     - 1
     - Last beat of a request.

Once ``egr_valid`` is high it stays high, with the same beat, until
``egr_ready`` takes it. Beats of one request leave in order and are never
interleaved with another request's. Between the beats of one request,
``egr_valid`` may drop in the base revision (a stall inside a request); in
the ECO revision it never drops from the first beat of a request to its
last.

.. list-table:: Egress header ``egr_hdr``
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - status
     - ``[0 +: 2]``
     - 0 translated, 1 fault, 2 retry budget spent, 3 completion timed out
   * - queue
     - ``[2 +: 8]``
     - transmit queue
   * - beats
     - ``[10 +: 2]``
     - beats on egress minus one; 0 for any status other than 0
   * - bytes
     - ``[12 +: 6]``
     - the ingress header's bytes field
   * - access
     - ``[18 +: 3]``
     - the ingress header's access field
   * - pa
     - ``[21 +: 52]``
     - physical address ``{ppage, va[11:0]}`` for status 0, else 0

A translated request leaves with as many beats as it arrived with, carrying
the same beats, all 512 bits of each. A request with any other status leaves as a single beat
that carries its first payload beat, with ``egr_last`` high.

ATS ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ats_tx_valid``, ``ats_tx_ready``, ``ats_tx_data``
     - out, in, out
     - 1, 1, 128
     - messages to the host's translation agent, one per transfer
   * - ``ats_rx_valid``, ``ats_rx_ready``, ``ats_rx_data``
     - in, out, in
     - 1, 1, 128
     - messages from the host, one per transfer

Both are valid/ready streams on ``clk_pcie`` with the same rules as ingress.
``ats_rx_ready`` and ``ats_tx_valid`` come from flops. Bits not listed below
are 0 when sent and ignored when received.

.. list-table:: Messages on ``ats_tx_data``
   :header-rows: 1

   * - Message
     - Fields
   * - translation request
     - ``[0 +: 2]`` = 0, tag ``[2 +: 6]``, access ``[8 +: 3]``, pasid
       ``[11 +: 20]``, page ``[31 +: 52]``
   * - invalidation completion
     - ``[0 +: 2]`` = 1, itag ``[2 +: 5]``, requester ``[7 +: 16]``

.. list-table:: Messages on ``ats_rx_data``
   :header-rows: 1

   * - Message
     - Fields
   * - translation completion
     - ``[0 +: 2]`` = 0, tag ``[2 +: 6]``, result ``[8 +: 2]`` (0 success,
       1 unsupported request, 2 completer abort), granted ``[10 +: 4]``
       (bit 0 read, bit 1 write, bit 2 execute, bit 3 privileged), ppage
       ``[14 +: 40]``
   * - invalidation request
     - ``[0 +: 2]`` = 1, itag ``[2 +: 5]``, requester ``[7 +: 16]``,
       pasid valid ``[23]``, pasid ``[24 +: 20]``, page ``[44 +: 52]``,
       span ``[96 +: 6]``

Messages of kind 2 and 3 on ``ats_rx_data`` are taken and dropped.

A tag is the index of the translation entry and is never reused while a
completion for it may still arrive (see `Completion timeout`_). An
invalidation covers a request when its pasid is equal (or pasid valid is 0)
and ``page >> span`` equals the request's ``va[63:12] >> span``. Up to 32
invalidations may be outstanding, one per itag. Their completions leave in
the order in which the invalidations arrived.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - shift enable; also opens every clock gate
   * - ``scan_mode``
     - 1
     - test mode: the reset synchronizers pass the pin resets straight on
   * - ``scan_in``, ``scan_out``
     - 61
     - chains: bits 0 to 39 the banks (ten each, bank 0 first), 40 to 45
       the translation partition's ``clk_core`` chains, 46 and 47 its
       ``clk_pcie`` chains, 48 to 59 the top's ``clk_core`` chains, 60 the
       top's ``clk_pcie`` chain

In functional operation ``scan_en`` and ``scan_mode`` are 0.

Ordering and outcomes
---------------------

Normal operation:

- A transmit request takes a slot in the bank that the steering table gives
  for its queue when its first beat arrives. Once its last beat has been
  written, it looks up its (pasid, page, access) in the translation
  partition, which joins it to an outstanding translation of the same key or
  starts a new one. Where a request of the same bank already waits on a
  translation of that key, the bank joins the new request to it without a
  lookup, unless an invalidation or that translation's completion reaches
  the bank before the new request's last beat is written. A request is never
  sent before all of its beats are written.
- The completion translates every request waiting on it. A request leaves
  once it is translated or aborted and every older request of its queue has
  left. Requests of one queue leave on egress in the order in which they
  arrived on ingress, whatever their status.
- Requests of different queues may leave in any order.

Where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - same pasid, page and access, while the first translation is
       outstanding and no invalidation has covered it
     - the later request joins it; one ATS request is sent
   * - same page and pasid, different access
     - separate translations; each request is checked against its own
   * - same queue
     - egress in arrival order
   * - same bank, no free slot
     - ``ing_ready`` stays low, and the whole ingress stream waits
   * - no free translation entry
     - lookups wait in the banks; completions and invalidations go on
   * - invalidation against a request whose lookup is not yet answered
     - the request is translated afresh after the invalidation
   * - invalidation against a waiting or translated request
     - it looks up again with its retry count plus one, or leaves with
       status 2 once the count exceeds the retry budget
   * - invalidation against a request already leaving
     - it leaves with its old address; the invalidation completion leaves
       only after its last beat has been taken on egress
   * - invalidation against a completion for the same entry
     - whichever reaches the ATS receive port first acts first; a
       completion after the invalidation is dropped, and its waiters have
       already been sent back to lookup
   * - completion that fails or grants less than asked
     - every waiter that is not granted read and each asked access leaves
       with status 1
   * - steering change of a queue
     - ingress waits until the old bank holds no request of the queue and
       every beat that left that bank before has been taken on egress; no
       request of the queue overtakes another
   * - two configuration messages
     - applied in arrival order

Every beat that reaches ``egr_data`` for a request with status 0 carries an
address whose translation was not invalidated by an invalidation whose
completion left before that beat was taken.

Completion timeout
------------------

With timeout scale ``s``, a tick lasts ``2^(s+4)`` ``clk_pcie`` cycles in
which ``ats_rx_ready`` is high. Cycles in which ``ats_rx_ready`` is low count
toward none of the times below, for the block and the host alike, since the
host cannot transfer in them. A translation whose completion has not been
taken within four ticks of its request leaving ``ats_tx_`` is completed as a
fault: its waiters leave with status 3. Its tag stays reserved for four more
ticks, or until its late completion is taken and dropped, and only then can
be reused.

Ticks come from one counter shared by all tags, so the timeout falls between
three and four tick lengths after the request left, and the release four tick
lengths after the timeout. A completion's outcome is fixed in the cycle in
which it is taken on ``ats_rx_``, however long it then waits inside: one taken
within three tick lengths is always used, and one taken after four is always
dropped. The host must answer a translation request within seven tick
lengths, the earliest release, or its answer may be taken for a later request
with the same tag. A completion that the host offers within seven tick
lengths of its request is therefore in time however long ``ats_rx_ready``
stays low; of the time that it waits behind the host's earlier messages, only
the cycles in which those are taken count.

A reset changes which tags stay reserved:

- After a ``clk_pcie`` reset alone, the tags of the translations that were
  outstanding or timed out stay reserved, and each is released eight tick
  lengths after the reset ends, or when its late completion arrives. The
  other tags can be used at once.
- After a ``clk_core`` reset alone, each tag that was still outstanding is
  released seven to eight tick lengths after the reset reaches the
  ``clk_pcie`` side, and one that had already timed out keeps its release,
  or either when its late completion arrives. Translations start again at
  once on the other tags.
- In both cases the request may have left just before the reset, so the
  release is never earlier than the host's seven tick lengths.
- After both resets together no tag is reserved, and the host must return no
  completion for a request sent before them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 16 ``clk_core`` cycles
     - every request and translation entry is lost. The ``clk_pcie`` side
       answers invalidations itself until the core is back, and holds
       completions until then. Completions of tags sent before the reset
       are dropped. Only the tags that were in use stay reserved (see
       `Completion timeout`_).
   * - ``rst_pcie_n`` alone
     - 16 ``clk_pcie`` cycles
     - every outstanding translation and invalidation is lost. It reaches
       the banks as an invalidation of every page once the invalidation then
       in the banks has finished, and every request then waiting or
       translated, one that looked up after the reset included, looks up
       again or leaves with status 2 at the retry budget. No completion of an invalidation that
       arrived before the reset is sent. The tags of translations that were
       outstanding or timed out stay reserved (see `Completion timeout`_).
   * - both
     - each its own minimum
     - the block starts empty

The minimum lengths hold at the rated clocks. At other frequencies each
reset lasts at least 16 cycles of the slower clock.

No port accepts a transfer while the logic behind it is in reset or has not
finished the handshake between the two sides. ``ing_ready`` and
``egr_valid`` are low from the ninth ``clk_core`` edge after ``rst_core_n``
is asserted, and ``ats_rx_ready`` and ``ats_tx_valid`` from the ninth
``clk_pcie`` edge after ``rst_pcie_n`` is asserted, until the handshake has
ended. At earlier edges a transfer may still take place. In the RTL the
port flops are reset at the fifth edge (two synchronizer flops, two
distribution flops, then the port's own flop), so three edges are spare for
a longer reset tree. During a ``clk_core`` reset alone the ATS ports stay
open, so that invalidations are answered. They close for the cycles of the
handshake, and ``ats_rx_ready`` also falls once two held completions wait
for the core.

Partition ports
---------------

The partitions' ports connect only inside the top. Every output of a
partition is driven from a flop, or from a two-way select between flops whose
select is a flop, and every input is taken into a flop before it reaches more
than one gate, so each crossing between levels has a whole cycle of wire.
Two inputs of the bank are the exceptions, and the top drives both from a
flop:

- ``lk_ready`` goes into the bank's lookup valid flags and set select, as the
  ready of a valid/ready transfer. The bank keeps two register sets for the
  lookup and drives ``lk_pasid``, ``lk_page``, ``lk_access`` and ``lk_slot``
  from the set that the select names, so ``lk_ready`` never enables the wide
  key registers.
- ``out_credit`` selects between the two next counts of the bank's credit
  counter, which keeps the credit loop at six cycles.

Each partition also registers its reset input once, in a flop for each
clock, and the top counts that flop in its reset distribution.

.. list-table:: Bank ``tmb_bank`` (clock ``clk_core``)
   :header-rows: 1

   * - Ports
     - Rule
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_hdr``, ``in_last``
     - valid/ready beats from the top; ``in_hdr`` is ``ing_hdr`` without the
       kind bit, read on the first beat. ``in_ready`` comes from a flop and is
       low while no slot is free, while the bank's write queue is full, and
       in reset.
   * - ``out_valid``, ``out_data``, ``out_hdr``, ``out_last``
     - one beat per cycle at most, with no back-pressure; ``out_hdr`` on the
       first beat of a request. A beat is sent only against a credit.
   * - ``out_credit``
     - one-cycle pulse from the top for each beat that has left the top's
       buffer for this bank. The bank holds nine credits after reset
       (``BUFFER_BEATS``).
   * - ``cfg_budget``
     - retry budget, a level from the top's register.
   * - ``qry_queue``, ``qry_busy``
     - ``qry_busy`` in cycle ``t`` is high when, in cycle ``t-1``, a slot
       that is not free held the queue that ``qry_queue`` gave in cycle
       ``t-2``. Sending slots count.
   * - ``lk_valid``, ``lk_ready``, ``lk_pasid``, ``lk_page``, ``lk_access``,
       ``lk_slot``
     - valid/ready lookup of one slot; the payload is held until taken.
   * - ``xm_valid`` and the ``xm_`` fields
     - one message per cycle at most, with no back-pressure. ``xm_kind`` 0
       join (``xm_slot`` of this bank joins ``xm_entry``), 1 completion of
       ``xm_entry`` (``xm_status`` 0 ok, 1 fault, 3 timeout; ``xm_ppage``,
       ``xm_grant`` as bits 1 to 3 of granted with bit 0 read folded into
       the status), 2 invalidation (``xm_pasid``, ``xm_page``, ``xm_span``,
       ``xm_any_pasid``, or ``xm_all`` for every translation).
   * - ``inv_done``
     - one-cycle pulse for each invalidation message, once it has been
       applied and every slot that was sending when it arrived has sent its
       last beat on ``out_``.

.. list-table:: Translation partition ``tmb_xlat``
   :header-rows: 1

   * - Ports
     - Rule
   * - ``lk_*`` (four banks, bank ``b`` in slice ``b``)
     - one lookup taken per cycle over the four banks, in round-robin order.
       ``lk_ready`` is a flop, high for one bank at a time, and only while
       more entries are free than lookups already taken. It is low in reset
       and while either side's reset handshake is open.
   * - ``xm_valid[b]`` and the ``xm_`` fields
     - a join raises only its bank's bit; completions and invalidations
       raise all four. Messages leave in the order of the partition's
       pipeline. A join and a completion decided in the same cycle leave as
       the join first.
   * - ``inv_clear``
     - one-cycle pulse from the top once all four ``inv_done`` pulses of the
       current invalidation have arrived and every beat that was held in the
       top at the fourth has been taken on ``egr_``. Only one invalidation
       message is outstanding at a time.
   * - ``cfg_scale``
     - timeout scale, a level from the top's register.
   * - ``ats_*``
     - the top's ATS ports, wired straight through the top.

Credit timing. While ``egr_`` is free, the top raises ``out_credit`` two
cycles after the beat's cycle on ``out_`` (the beat leaves the buffer in the
next cycle, and the pulse follows from a flop). The bank adds the pulse to
its credit counter at the end of the pulse's cycle, so the credit can be
taken in the next cycle, and a bank that waits only for a credit puts the
beat on ``out_`` four cycles after the ``out_credit`` pulse that allows it.
A credit is taken again six cycles after it was taken.

The credit term is applied after the oldest-first choice. The oldest slot
that is translated or aborted and at the head of its queue is chosen, and it
starts only if the bank holds its credits, so a younger request never starts
ahead of an older one that waits for credits. In the base revision a start
needs one credit. In the ECO revision it needs as many as the request has
beats. Each later beat takes one credit one cycle before its read. For
back-to-back four-beat requests from one bank in the ECO revision, with the
egress free:

===== ============= ===================== ==============================
Cycle credits held  bank takes one credit a credit is back, taken in
===== ============= ===================== ==============================
0     9             start A
1     8             A beat 1
2     7             A beat 2
3     6             A beat 3
4     5             start B
5     4             B beat 1
6     4             B beat 2              cycle 0 (pulse in cycle 5)
7     4             B beat 3              cycle 1
8     4             start C               cycle 2
9     4             C beat 1              cycle 3
===== ============= ===================== ==============================

A credit counts as held from the cycle after its pulse. Every start after
the second sees 9 - 5 = 4 credits, so the nine-beat buffer keeps one beat
per cycle in both revisions.

The pcie reset is sent to the banks as an invalidation with ``xm_all`` set,
which waits for ``inv_clear`` like any other and sends no completion.
