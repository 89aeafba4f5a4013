-- SIZES

const
  BANK_COUNT: 1;
  SLOT_COUNT: 2;                  -- slots per bank, one queue per bank
  ENTRY_COUNT: 2;                 -- translation entries, one ATS tag each
  PAGE_COUNT: 2;                  -- pages of the one PASID
  ITAG_COUNT: 1;                  -- invalidations the host may have outstanding
  RETRY_BUDGET: 1;
  XM_DEPTH: 2;
  RX_DEPTH: 2;                    -- clk_pcie to clk_core FIFO
  BUFFER_DEPTH: 1;                -- requests in the top buffer of a bank
  RESETS: true;
  FAULTS: true;                   -- partial grants and write access
  PROGRESS: true;

-- TYPES

type
  Bank: scalarset(BANK_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Page: scalarset(PAGE_COUNT);
  Itag: scalarset(ITAG_COUNT);
  Retries: 0..RETRY_BUDGET;
  XmIndex: 0..XM_DEPTH-1;
  XmCount: 0..XM_DEPTH;
  RxIndex: 0..RX_DEPTH-1;
  RxCount: 0..RX_DEPTH;
  SlotIndex: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  ItagIndex: 0..ITAG_COUNT-1;
  ItagCount: 0..ITAG_COUNT;

  Access: enum { READ_ONLY, READ_WRITE };
  Result: enum { GRANT_READ_WRITE, GRANT_READ };
  Status: enum { OK, FAULT, RETRIES_SPENT, TIMED_OUT };
  SlotState: enum { FREE, FILLING, LOOKUP_PENDING, LOOKUP_SENT, WAITING,
                    TRANSLATED, ABORTED, SENDING };
  EntryState: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_STALE };
  TagState: enum { TAG_IDLE, TAG_OUTSTANDING, TAG_LATE };
  HostInvState: enum { INV_IDLE, INV_IN_FLIGHT, INV_DELIVERED };
  Phase: enum { RUNNING, IN_RESET, HANDSHAKE };
  XmKind: enum { XM_JOIN, XM_COMPLETE, XM_INVALIDATE };
  RxKind: enum { RX_COMPLETION, RX_TIMEOUT, RX_RELEASE, RX_INVALIDATE };

  PageSet: array[Page] of boolean;

  -- Ghost copy of one host answer. It is retired when the host sends an
  -- invalidation that covers it and dead once that invalidation's
  -- completion has left the block.
  Translation: record
    page: Page;
    result: Result;
    dead: boolean;
    retired_by: array[Itag] of boolean;
  end;

  Key: record
    page: Page;
    access: Access;
  end;

  SlotRecord: record
    state: SlotState;
    page: Page;
    access: Access;
    retries: Retries;
    entry: Entry;                 -- WAITING, and FILLING on a shared entry
    status: Status;               -- TRANSLATED, ABORTED, SENDING
    translation: Translation;     -- status OK only
    held: boolean;                -- sending when the current invalidation arrived
  end;

  XmMessage: record
    kind: XmKind;
    slot: Slot;
    entry: Entry;
    timed_out: boolean;
    translation: Translation;
    pages: PageSet;
    all: boolean;
  end;

  RxMessage: record
    kind: RxKind;
    tag: Entry;
    translation: Translation;
    pages: PageSet;
    itag: Itag;
  end;

  BufferRecord: record
    status: Status;
    translation: Translation;
    held: boolean;                -- in the buffer at the last inv_done
  end;

  BankRecord: record
    slot: array[Slot] of SlotRecord;
    older: array[Slot] of array[Slot] of boolean;   -- row waits for column
    ahead: array[Slot] of array[Slot] of boolean;   -- ghost: column arrived first, not yet left
    xm: array[XmIndex] of XmMessage;
    xm_count: XmCount;
    send: array[SlotIndex] of Slot;                 -- picked slots in pick order
    send_count: SlotCount;
    inv_active: boolean;
    inv_done: boolean;
    buffer: array[BufferIndex] of BufferRecord;     -- the top buffer of this bank
    buffer_count: BufferCount;
  end;

  InvChannelRecord: record
    itag: Itag;
    pages: PageSet;
  end;

var
  -- BANKS AND TOP
  bank: array[Bank] of BankRecord;
  top_marked: boolean;

  -- TRANSLATION PARTITION, CLK_CORE SIDE
  entry: array[Entry] of record state: EntryState; key: Key; end;
  rx: array[RxIndex] of RxMessage;
  rx_count: RxCount;
  tx_done: array[ItagIndex] of Itag;
  tx_done_count: ItagCount;
  inv_busy: boolean;
  inv_itag: Itag;
  inv_silent: boolean;
  inv_all_pending: boolean;
  core_mask: array[Entry] of boolean;               -- handed to clk_pcie after its reset

  -- TRANSLATION PARTITION, CLK_PCIE SIDE
  tag: array[Entry] of TagState;
  record_itag: array[ItagIndex] of Itag;            -- pending invalidations in arrival order
  record_count: ItagCount;
  pcie_mask: array[Entry] of boolean;               -- handed to clk_core after its reset

  -- RESETS
  core_phase: Phase;
  pcie_phase: Phase;

  -- HOST AND PCIE LINK
  host_request: array[Entry] of Key;                -- taken by the host, not answered
  host_completion: array[Entry] of Translation;     -- on the link toward the block
  inv_channel: array[ItagIndex] of InvChannelRecord;
  inv_channel_count: ItagCount;
  host_inv: array[Itag] of HostInvState;
  host_order: array[ItagIndex] of Itag;             -- delivered invalidations, oldest first
  host_order_count: ItagCount;

  -- PROGRESS
  quiet: boolean;                                   -- no more traffic, invalidations or resets

-- FUNCTIONS

function covers(pages: PageSet; all: boolean; page: Page): boolean;
begin
  return all | pages[page];
end;

function granted(result: Result; access: Access): boolean;
begin
  return result = GRANT_READ_WRITE | (result = GRANT_READ & access = READ_ONLY);
end;

function xm_room(): boolean;
begin
  return forall b: Bank do bank[b].xm_count < XM_DEPTH end;
end;

procedure xm_push(b: Bank; message: XmMessage);
begin
  assert bank[b].xm_count < XM_DEPTH "xm channel overflow";
  bank[b].xm[bank[b].xm_count] := message;
  bank[b].xm_count := bank[b].xm_count + 1;
end;

procedure broadcast(message: XmMessage);
begin
  for b: Bank do
    xm_push(b, message);
  end;
end;

procedure xm_pop(b: Bank);
begin
  for i: XmIndex do
    if i < bank[b].xm_count - 1 then
      bank[b].xm[i] := bank[b].xm[i + 1];
    end;
  end;
  bank[b].xm_count := bank[b].xm_count - 1;
  undefine bank[b].xm[bank[b].xm_count];
end;

procedure rx_push(message: RxMessage);
begin
  assert rx_count < RX_DEPTH "rx FIFO overflow";
  rx[rx_count] := message;
  rx_count := rx_count + 1;
end;

procedure rx_pop();
begin
  for i: RxIndex do
    if i < rx_count - 1 then
      rx[i] := rx[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx[rx_count];
end;

procedure rx_empty();
begin
  for i: RxIndex do
    undefine rx[i];
  end;
  rx_count := 0;
end;

procedure tx_empty();
begin
  for i: ItagIndex do
    undefine tx_done[i];
  end;
  tx_done_count := 0;
end;

-- Ghost bookkeeping over every copy of a host answer
procedure retire_copy(var copy: Translation; pages: PageSet; all: boolean; i: Itag);
begin
  if covers(pages, all, copy.page) & !copy.dead then
    copy.retired_by[i] := true;
  end;
end;

procedure kill_copy(var copy: Translation; i: Itag);
begin
  if copy.retired_by[i] then
    copy.dead := true;
    for j: Itag do
      copy.retired_by[j] := false;
    end;
  end;
end;

procedure forget_copy(var copy: Translation; i: Itag);
begin
  copy.retired_by[i] := false;
end;

-- operation 0 retires, 1 kills, 2 forgets
procedure every_copy(operation: 0..2; pages: PageSet; all: boolean; i: Itag);
begin
  for t: Entry do
    if !isundefined(host_completion[t].dead) then
      switch operation
        case 0: retire_copy(host_completion[t], pages, all, i);
        case 1: kill_copy(host_completion[t], i);
        else forget_copy(host_completion[t], i);
      end;
    end;
  end;
  for k: RxIndex do
    if k < rx_count then
      if rx[k].kind = RX_COMPLETION then
        switch operation
          case 0: retire_copy(rx[k].translation, pages, all, i);
          case 1: kill_copy(rx[k].translation, i);
          else forget_copy(rx[k].translation, i);
        end;
      end;
    end;
  end;
  for b: Bank do
    for k: XmIndex do
      if k < bank[b].xm_count then
        if bank[b].xm[k].kind = XM_COMPLETE then
          if !bank[b].xm[k].timed_out then
            switch operation
              case 0: retire_copy(bank[b].xm[k].translation, pages, all, i);
              case 1: kill_copy(bank[b].xm[k].translation, i);
              else forget_copy(bank[b].xm[k].translation, i);
            end;
          end;
        end;
      end;
    end;
    for s: Slot do
      if !isundefined(bank[b].slot[s].translation.dead) then
        switch operation
          case 0: retire_copy(bank[b].slot[s].translation, pages, all, i);
          case 1: kill_copy(bank[b].slot[s].translation, i);
          else forget_copy(bank[b].slot[s].translation, i);
        end;
      end;
    end;
    for k: BufferIndex do
      if k < bank[b].buffer_count then
        if bank[b].buffer[k].status = OK then
          switch operation
            case 0: retire_copy(bank[b].buffer[k].translation, pages, all, i);
            case 1: kill_copy(bank[b].buffer[k].translation, i);
            else forget_copy(bank[b].buffer[k].translation, i);
          end;
        end;
      end;
    end;
  end;
end;

-- The host takes an invalidation completion
procedure host_inv_complete(i: Itag);
var unused: PageSet;
begin
  for p: Page do
    unused[p] := false;
  end;
  assert host_inv[i] = INV_DELIVERED "invalidation completion the host did not expect";
  assert host_order_count > 0 & host_order[0] = i "invalidation completions out of order";
  for k: ItagIndex do
    if k < host_order_count - 1 then
      host_order[k] := host_order[k + 1];
    end;
  end;
  host_order_count := host_order_count - 1;
  undefine host_order[host_order_count];
  host_inv[i] := INV_IDLE;
  every_copy(1, unused, false, i);
end;

procedure slot_free(b: Bank; s: Slot);
begin
  undefine bank[b].slot[s];
  bank[b].slot[s].state := FREE;
  bank[b].slot[s].held := false;
end;

procedure bank_reset(b: Bank);
begin
  undefine bank[b];
  for s: Slot do
    slot_free(b, s);
    for t: Slot do
      bank[b].older[s][t] := false;
      bank[b].ahead[s][t] := false;
    end;
  end;
  bank[b].xm_count := 0;
  bank[b].send_count := 0;
  bank[b].buffer_count := 0;
  bank[b].inv_active := false;
  bank[b].inv_done := false;
end;

procedure core_clear();
begin
  for b: Bank do
    bank_reset(b);
  end;
  top_marked := false;
  for e: Entry do
    entry[e].state := ENTRY_FREE;
    undefine entry[e].key;
    core_mask[e] := false;
  end;
  rx_empty();
  tx_empty();
  inv_busy := false;
  undefine inv_itag;
  inv_silent := false;
  inv_all_pending := false;
end;

procedure pcie_clear();
var unused: PageSet;
begin
  for e: Entry do
    tag[e] := TAG_IDLE;
    pcie_mask[e] := false;
  end;
  -- Invalidations the block had taken are lost. The host gives them up
  -- and may reuse their ITags.
  for p: Page do
    unused[p] := false;
  end;
  for k: ItagIndex do
    if k < record_count then
      host_inv[record_itag[k]] := INV_IDLE;
      every_copy(2, unused, false, record_itag[k]);
    end;
    undefine record_itag[k];
    undefine host_order[k];
  end;
  record_count := 0;
  host_order_count := 0;
end;

-- A reset of both domains together is taken as a reset of the function,
-- after which the host returns no completion for an earlier request.
procedure host_flush();
begin
  for t: Entry do
    undefine host_request[t];
    undefine host_completion[t];
  end;
end;

procedure host_inv_clear();
begin
  for i: Itag do
    host_inv[i] := INV_IDLE;
  end;
  for k: ItagIndex do
    undefine inv_channel[k];
    undefine host_order[k];
  end;
  inv_channel_count := 0;
  host_order_count := 0;
end;

function slot_covered(b: Bank; s: Slot): boolean;
begin
  for k: XmIndex do
    if k < bank[b].xm_count then
      if bank[b].xm[k].kind = XM_INVALIDATE then
        if covers(bank[b].xm[k].pages, bank[b].xm[k].all, bank[b].slot[s].page) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function completion_queued(b: Bank; e: Entry): boolean;
begin
  return exists k: XmIndex do
    k < bank[b].xm_count & bank[b].xm[k].kind = XM_COMPLETE & bank[b].xm[k].entry = e
  end;
end;

function tag_in_use(t: Entry): boolean;
begin
  return !isundefined(host_request[t].page)
       | !isundefined(host_completion[t].dead)
       | exists k: RxIndex do
           k < rx_count & (rx[k].kind = RX_COMPLETION | rx[k].kind = RX_TIMEOUT | rx[k].kind = RX_RELEASE)
           & rx[k].tag = t
         end;
end;

-- START

startstate "both resets"
begin
  record_count := 0;
  core_clear();
  pcie_clear();
  host_flush();
  host_inv_clear();
  core_phase := RUNNING;
  pcie_phase := RUNNING;
  quiet := false;
end;

-- INGRESS

ruleset b: Bank; s: Slot; p: Page; a: Access do
  rule "request arrives"
    core_phase = RUNNING & !quiet & bank[b].slot[s].state = FREE
    & (FAULTS | a = READ_ONLY)
  ==>
  begin
    -- A new request shares the entry of a waiting slot with its key and
    -- skips the lookup, unless a message meets it while it fills.
    alias slot: bank[b].slot[s] do
      slot.state := LOOKUP_PENDING;
      slot.page := p;
      slot.access := a;
      slot.retries := 0;
      for t: Slot do
        if bank[b].slot[t].state = WAITING then
          if bank[b].slot[t].page = p & bank[b].slot[t].access = a then
            slot.state := FILLING;
            slot.entry := bank[b].slot[t].entry;
          end;
        end;
      end;
      cover "request shares a waiting slot's entry" SLOT_COUNT = 1 | slot.state = FILLING;
    end;
    for t: Slot do
      assert !bank[b].older[t][s] "stale age bit on a free slot";
      bank[b].older[s][t] := t != s & bank[b].slot[t].state != FREE & bank[b].slot[t].state != SENDING;
      bank[b].ahead[s][t] := t != s & bank[b].slot[t].state != FREE;
    end;
  end;
end;

ruleset b: Bank; s: Slot do
  rule "last beat of a sharing request written"
    core_phase = RUNNING & bank[b].slot[s].state = FILLING
  ==>
  begin
    bank[b].slot[s].state := WAITING;
  end;
end;

-- TRANSLATION PARTITION, CLK_CORE SIDE

function joinable(e: Entry; key: Key): boolean;
begin
  return entry[e].state = ENTRY_PENDING & entry[e].key = key;
end;

function slot_key(b: Bank; s: Slot): Key;
var key: Key;
begin
  key.page := bank[b].slot[s].page;
  key.access := bank[b].slot[s].access;
  return key;
end;

-- The lk_ register is left out. A slot whose lookup waits there is
-- treated like one still pending by every message, and the answer is
-- its join on xm_. lk_ready is low while no entry is free and while
-- either reset handshake is open. The entry e is the one joined, or the
-- free one allocated, whose request goes straight onto ats_tx.
ruleset b: Bank; s: Slot; e: Entry do
  rule "lookup decided"
    core_phase = RUNNING & pcie_phase = RUNNING
    & bank[b].slot[s].state = LOOKUP_PENDING
    & (exists f: Entry do entry[f].state = ENTRY_FREE end)
    & bank[b].xm_count < XM_DEPTH
    & (joinable(e, slot_key(b, s))
       | (entry[e].state = ENTRY_FREE & !exists f: Entry do joinable(f, slot_key(b, s)) end))
  ==>
  var message: XmMessage;
  begin
    cover "lookup joins an outstanding translation" SLOT_COUNT = 1 | ENTRY_COUNT = 1 | entry[e].state = ENTRY_PENDING;
    if entry[e].state != ENTRY_PENDING then
      assert !tag_in_use(e) & tag[e] = TAG_IDLE "tag issued while a completion for it may arrive";
      entry[e].state := ENTRY_PENDING;
      entry[e].key := slot_key(b, s);
      tag[e] := TAG_OUTSTANDING;
      host_request[e] := slot_key(b, s);
    end;
    bank[b].slot[s].state := LOOKUP_SENT;
    undefine message;
    message.kind := XM_JOIN;
    message.slot := s;
    message.entry := e;
    xm_push(b, message);
  end;
end;

-- The rx FIFO waits while the pcie reset's invalidation is still to be
-- sent, because an entry freed before it reaches the banks can be reused
-- while a slot still waits on it.
rule "completion or release decided"
  core_phase = RUNNING & rx_count > 0 & rx[0].kind != RX_INVALIDATE & xm_room()
  & !inv_all_pending
==>
var message: XmMessage;
begin
  alias head: rx[0]; e: rx[0].tag do
    switch head.kind
      case RX_COMPLETION:
        if entry[e].state = ENTRY_PENDING then
          undefine message;
          message.kind := XM_COMPLETE;
          message.entry := e;
          message.timed_out := false;
          message.translation := head.translation;
          broadcast(message);
        elsif entry[e].state = ENTRY_STALE then
          cover "completion of a stale entry dropped" true;
        else
          error "completion of a free entry";
        end;
        entry[e].state := ENTRY_FREE;
        undefine entry[e].key;
      case RX_TIMEOUT:
        if entry[e].state = ENTRY_PENDING then
          undefine message;
          message.kind := XM_COMPLETE;
          message.entry := e;
          message.timed_out := true;
          broadcast(message);
          entry[e].state := ENTRY_STALE;
        elsif entry[e].state = ENTRY_FREE then
          error "timeout of a free entry";
        end;
      case RX_RELEASE:
        assert entry[e].state = ENTRY_STALE "release of an entry that is not stale";
        entry[e].state := ENTRY_FREE;
        undefine entry[e].key;
    end;
  end;
  rx_pop();
end;

rule "invalidation decided"
  core_phase = RUNNING & rx_count > 0 & rx[0].kind = RX_INVALIDATE
  & !inv_busy & !inv_all_pending & xm_room()
==>
var message: XmMessage;
begin
  for e: Entry do
    if entry[e].state = ENTRY_PENDING then
      if rx[0].pages[entry[e].key.page] then
        entry[e].state := ENTRY_STALE;
      end;
    end;
  end;
  undefine message;
  message.kind := XM_INVALIDATE;
  message.pages := rx[0].pages;
  message.all := false;
  broadcast(message);
  inv_busy := true;
  inv_itag := rx[0].itag;
  inv_silent := false;
  rx_pop();
end;

rule "pcie reset sent to the banks"
  core_phase = RUNNING & inv_all_pending & !inv_busy & xm_room()
==>
var message: XmMessage;
begin
  undefine message;
  message.kind := XM_INVALIDATE;
  for p: Page do
    message.pages[p] := true;
  end;
  message.all := true;
  broadcast(message);
  inv_busy := true;
  inv_silent := true;
  inv_all_pending := false;
end;

-- BANK MESSAGE HANDLING

ruleset b: Bank do
  rule "bank applies xm message"
    core_phase = RUNNING & bank[b].xm_count > 0
  ==>
  var retries: 0..RETRY_BUDGET+1;
      lost: boolean;
  begin
    lost := false;
    alias message: bank[b].xm[0] do
      switch message.kind
        case XM_JOIN:
          assert bank[b].slot[message.slot].state = LOOKUP_SENT "join for a slot that sent no lookup";
          bank[b].slot[message.slot].state := WAITING;
          bank[b].slot[message.slot].entry := message.entry;
        case XM_COMPLETE:
          for s: Slot do
            alias slot: bank[b].slot[s] do
              if slot.state = FILLING then
                if slot.entry = message.entry then
                  undefine slot.entry;
                  slot.state := LOOKUP_PENDING;
                  lost := true;
                end;
              end;
              if slot.state = WAITING then
                if slot.entry = message.entry then
                  undefine slot.entry;
                  if message.timed_out then
                    slot.state := ABORTED;
                    slot.status := TIMED_OUT;
                    cover "waiter timed out" true;
                  elsif granted(message.translation.result, slot.access) then
                    slot.state := TRANSLATED;
                    slot.status := OK;
                    slot.translation := message.translation;
                    undefine slot.translation.result;
                  else
                    slot.state := ABORTED;
                    slot.status := FAULT;
                  end;
                end;
              end;
            end;
          end;
        case XM_INVALIDATE:
          assert !bank[b].inv_active "second invalidation before inv_done";
          for s: Slot do
            alias slot: bank[b].slot[s] do
              if (slot.state = WAITING | slot.state = TRANSLATED) & covers(message.pages, message.all, slot.page) then
                undefine slot.entry;
                undefine slot.translation;
                retries := slot.retries + 1;
                if retries > RETRY_BUDGET then
                  slot.state := ABORTED;
                  slot.status := RETRIES_SPENT;
                  cover "retry budget spent" true;
                else
                  slot.state := LOOKUP_PENDING;
                  undefine slot.status;
                  slot.retries := retries;
                end;
              end;
              if slot.state = FILLING then
                undefine slot.entry;
                slot.state := LOOKUP_PENDING;
              end;
              if slot.state = SENDING then
                slot.held := true;
                cover "invalidation while a request is leaving" true;
              end;
            end;
          end;
          bank[b].inv_active := true;
      end;
    end;
    cover "completion sends a sharing request to lookup" SLOT_COUNT = 1 | lost;
    xm_pop(b);
  end;
end;

-- BANK SCHEDULER AND EGRESS

ruleset b: Bank; s: Slot do
  rule "bank picks oldest"
    core_phase = RUNNING
    & (bank[b].slot[s].state = TRANSLATED | bank[b].slot[s].state = ABORTED)
    & (forall t: Slot do !bank[b].older[s][t] end)
  ==>
  begin
    bank[b].slot[s].state := SENDING;
    bank[b].send[bank[b].send_count] := s;
    bank[b].send_count := bank[b].send_count + 1;
    for t: Slot do
      bank[b].older[t][s] := false;
    end;
  end;
end;

ruleset b: Bank do
  rule "last beat read from the bank"
    core_phase = RUNNING & bank[b].send_count > 0 & bank[b].buffer_count < BUFFER_DEPTH
  ==>
  var s: Slot;
  begin
    s := bank[b].send[0];
    alias slot: bank[b].slot[s]; buffer: bank[b].buffer[bank[b].buffer_count] do
      assert forall t: Slot do !bank[b].ahead[s][t] end "queue left out of arrival order";
      if slot.status = OK then
        assert slot.translation.page = slot.page "request leaves with another page's translation";
      end;
      buffer.status := slot.status;
      buffer.held := false;
      if slot.status = OK then
        buffer.translation := slot.translation;
      else
        undefine buffer.translation;
      end;
    end;
    bank[b].buffer_count := bank[b].buffer_count + 1;
    for t: Slot do
      bank[b].ahead[t][s] := false;
    end;
    for k: SlotIndex do
      if k < bank[b].send_count - 1 then
        bank[b].send[k] := bank[b].send[k + 1];
      end;
    end;
    bank[b].send_count := bank[b].send_count - 1;
    undefine bank[b].send[bank[b].send_count];
    slot_free(b, s);
  end;
end;

ruleset b: Bank do
  rule "bank raises inv_done"
    core_phase = RUNNING & bank[b].inv_active
    & (forall s: Slot do !bank[b].slot[s].held end)
  ==>
  begin
    bank[b].inv_active := false;
    bank[b].inv_done := true;
  end;
end;

ruleset b: Bank do
  rule "beat taken on egress"
    core_phase = RUNNING & bank[b].buffer_count > 0
  ==>
  begin
    if bank[b].buffer[0].status = OK then
      assert !bank[b].buffer[0].translation.dead "request leaves after the completion of an invalidation that covered it";
    end;
    for k: BufferIndex do
      if k < bank[b].buffer_count - 1 then
        bank[b].buffer[k] := bank[b].buffer[k + 1];
      end;
    end;
    bank[b].buffer_count := bank[b].buffer_count - 1;
    undefine bank[b].buffer[bank[b].buffer_count];
  end;
end;

rule "top takes the last inv_done"
  core_phase = RUNNING & !top_marked & (forall b: Bank do bank[b].inv_done end)
==>
begin
  for b: Bank do
    bank[b].inv_done := false;
    for k: BufferIndex do
      if k < bank[b].buffer_count then
        bank[b].buffer[k].held := true;
      end;
    end;
  end;
  top_marked := true;
end;

rule "top raises inv_clear"
  core_phase = RUNNING & top_marked
  & (forall b: Bank do forall k: BufferIndex do k >= bank[b].buffer_count | !bank[b].buffer[k].held end end)
  & tx_done_count < ITAG_COUNT
==>
begin
  assert inv_busy "inv_clear with no invalidation outstanding";
  top_marked := false;
  if !inv_silent then
    tx_done[tx_done_count] := inv_itag;
    tx_done_count := tx_done_count + 1;
  end;
  inv_busy := false;
  inv_silent := false;
  undefine inv_itag;
end;

-- TRANSLATION PARTITION, CLK_PCIE SIDE

function rx_open(): boolean;
begin
  return pcie_phase = RUNNING & core_phase != HANDSHAKE & rx_count < RX_DEPTH;
end;

rule "invalidation completion leaves on ats_tx"
  pcie_phase = RUNNING & core_phase = RUNNING & tx_done_count > 0
==>
var i: Itag;
begin
  i := tx_done[0];
  assert record_count > 0 & record_itag[0] = i "invalidation completion without its record";
  for k: ItagIndex do
    if k < record_count - 1 then
      record_itag[k] := record_itag[k + 1];
    end;
    if k < tx_done_count - 1 then
      tx_done[k] := tx_done[k + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine record_itag[record_count];
  tx_done_count := tx_done_count - 1;
  undefine tx_done[tx_done_count];
  host_inv_complete(i);
end;

ruleset t: Entry do
  rule "completion arrives on ats_rx"
    rx_open() & !isundefined(host_completion[t].dead)
  ==>
  var message: RxMessage;
  begin
    undefine message;
    message.tag := t;
    switch tag[t]
      case TAG_OUTSTANDING:
        message.kind := RX_COMPLETION;
        message.translation := host_completion[t];
        tag[t] := TAG_IDLE;
      case TAG_LATE:
        message.kind := RX_RELEASE;
        tag[t] := TAG_IDLE;
        cover "late completion of a timed-out tag" true;
      else
        error "completion of an idle tag";
    end;
    rx_push(message);
    undefine host_completion[t];
  end;
end;

rule "invalidation arrives on ats_rx"
  pcie_phase = RUNNING & inv_channel_count > 0 & record_count < ITAG_COUNT
  & (core_phase = HANDSHAKE | rx_count < RX_DEPTH)
==>
var message: RxMessage;
    i: Itag;
begin
  i := inv_channel[0].itag;
  assert host_inv[i] = INV_IN_FLIGHT "invalidation the host did not send";
  host_inv[i] := INV_DELIVERED;
  host_order[host_order_count] := i;
  host_order_count := host_order_count + 1;
  record_itag[record_count] := i;
  record_count := record_count + 1;
  cover "invalidation answered by the clk_pcie side during a core reset" !RESETS | core_phase = HANDSHAKE;
  if core_phase = HANDSHAKE then
    -- the core is in reset, so the clk_pcie side answers at once
    record_count := record_count - 1;
    undefine record_itag[record_count];
    host_inv_complete(i);
  else
    undefine message;
    message.kind := RX_INVALIDATE;
    message.pages := inv_channel[0].pages;
    message.itag := i;
    rx_push(message);
  end;
  for k: ItagIndex do
    if k < inv_channel_count - 1 then
      inv_channel[k] := inv_channel[k + 1];
    end;
  end;
  inv_channel_count := inv_channel_count - 1;
  undefine inv_channel[inv_channel_count];
end;

ruleset t: Entry do
  rule "completion timeout"
    rx_open() & tag[t] = TAG_OUTSTANDING
  ==>
  var message: RxMessage;
  begin
    undefine message;
    message.kind := RX_TIMEOUT;
    message.tag := t;
    rx_push(message);
    tag[t] := TAG_LATE;
    cover "completion timed out" true;
  end;
end;

-- The tag lifetime bounds the host: a completion that has not arrived
-- within it never arrives, so expiry waits until the host holds none.
ruleset t: Entry do
  rule "tag lifetime ends"
    rx_open() & tag[t] = TAG_LATE
    & isundefined(host_request[t].page) & isundefined(host_completion[t].dead)
  ==>
  var message: RxMessage;
  begin
    undefine message;
    message.kind := RX_RELEASE;
    message.tag := t;
    rx_push(message);
    tag[t] := TAG_IDLE;
  end;
end;

-- HOST

ruleset t: Entry; result: Result do
  rule "host answers"
    !isundefined(host_request[t].page) & (FAULTS | result = GRANT_READ_WRITE)
  ==>
  begin
    assert isundefined(host_completion[t].dead) "two completions for one tag";
    host_completion[t].page := host_request[t].page;
    host_completion[t].result := result;
    host_completion[t].dead := false;
    for i: Itag do
      host_completion[t].retired_by[i] := false;
    end;
    undefine host_request[t];
  end;
end;

ruleset t: Entry do
  rule "host loses a request"
    !isundefined(host_request[t].page)
  ==>
  begin
    undefine host_request[t];
  end;
end;

ruleset i: Itag; p: Page; wide: boolean do
  rule "host sends invalidation"
    !quiet & host_inv[i] = INV_IDLE & inv_channel_count < ITAG_COUNT
  ==>
  var pages: PageSet;
  begin
    for q: Page do
      pages[q] := wide | q = p;
    end;
    every_copy(0, pages, false, i);
    host_inv[i] := INV_IN_FLIGHT;
    inv_channel[inv_channel_count].itag := i;
    inv_channel[inv_channel_count].pages := pages;
    inv_channel_count := inv_channel_count + 1;
  end;
end;

-- RESETS

rule "rst_core_n asserted"
  RESETS & !quiet & core_phase = RUNNING
==>
begin
  if pcie_phase != RUNNING then
    host_flush();
  end;
  core_clear();
  core_phase := IN_RESET;
end;

rule "clk_pcie side takes the core reset"
  core_phase = IN_RESET
==>
begin
  rx_empty();
  tx_empty();
  for e: Entry do
    if tag[e] = TAG_OUTSTANDING then
      tag[e] := TAG_LATE;
    end;
    pcie_mask[e] := tag[e] != TAG_IDLE;
  end;
  -- answer every invalidation the core had taken
  while record_count > 0 do
    host_inv_complete(record_itag[0]);
    for k: ItagIndex do
      if k < record_count - 1 then
        record_itag[k] := record_itag[k + 1];
      end;
    end;
    record_count := record_count - 1;
    undefine record_itag[record_count];
  end;
  core_phase := HANDSHAKE;
end;

rule "rst_core_n handshake ends"
  core_phase = HANDSHAKE
==>
begin
  for e: Entry do
    if pcie_mask[e] then
      entry[e].state := ENTRY_STALE;
    end;
    pcie_mask[e] := false;
  end;
  core_phase := RUNNING;
end;

rule "rst_pcie_n asserted"
  RESETS & !quiet & pcie_phase = RUNNING
==>
begin
  if core_phase != RUNNING then
    host_flush();
  end;
  pcie_clear();
  pcie_phase := IN_RESET;
end;

rule "clk_core side takes the pcie reset"
  pcie_phase = IN_RESET
==>
begin
  rx_empty();
  tx_empty();
  for e: Entry do
    if entry[e].state = ENTRY_PENDING then
      entry[e].state := ENTRY_STALE;
    end;
    core_mask[e] := entry[e].state != ENTRY_FREE;
  end;
  if inv_busy then
    inv_silent := true;
  end;
  inv_all_pending := true;
  pcie_phase := HANDSHAKE;
end;

rule "rst_pcie_n handshake ends"
  pcie_phase = HANDSHAKE
==>
begin
  for e: Entry do
    if core_mask[e] then
      tag[e] := TAG_LATE;
    end;
    core_mask[e] := false;
  end;
  pcie_phase := RUNNING;
end;

-- PROGRESS

rule "traffic stops"
  PROGRESS & RESETS & !quiet
==>
begin
  quiet := true;
end;

-- PROPERTIES

invariant "a tag has at most one completion that may arrive"
  forall t: Entry do
    !(!isundefined(host_request[t].page) & !isundefined(host_completion[t].dead))
  end;

invariant "a waiting slot's entry is pending or its answer is queued"
  core_phase != RUNNING
  | forall b: Bank do forall s: Slot do
      bank[b].slot[s].state != WAITING
      | entry[bank[b].slot[s].entry].state = ENTRY_PENDING
      | completion_queued(b, bank[b].slot[s].entry)
      | slot_covered(b, s)
      | inv_all_pending
    end end;

invariant "a sharing request's entry is pending or a message for it is queued"
  core_phase != RUNNING
  | forall b: Bank do forall s: Slot do
      bank[b].slot[s].state != FILLING
      | entry[bank[b].slot[s].entry].state = ENTRY_PENDING
      | completion_queued(b, bank[b].slot[s].entry)
      | (exists k: XmIndex do k < bank[b].xm_count & bank[b].xm[k].kind = XM_INVALIDATE end)
      | inv_all_pending
    end end;

invariant "waiting slots of one key wait on one entry"
  forall b: Bank do forall s: Slot do forall t: Slot do
    bank[b].slot[s].state != WAITING | bank[b].slot[t].state != WAITING
    | bank[b].slot[s].page != bank[b].slot[t].page
    | bank[b].slot[s].access != bank[b].slot[t].access
    | bank[b].slot[s].entry = bank[b].slot[t].entry
  end end end;

invariant "a free entry has nothing outstanding"
  core_phase != RUNNING | pcie_phase != RUNNING
  | forall t: Entry do entry[t].state != ENTRY_FREE | (tag[t] = TAG_IDLE & !tag_in_use(t)) end;

invariant "one outstanding invalidation in the banks"
  forall b: Bank do !(bank[b].inv_active & bank[b].inv_done) end;

liveness "every parked request leaves and every invalidation completes"
  !PROGRESS
  | (RESETS & !quiet)
  | ((forall b: Bank do
        bank[b].buffer_count = 0 & forall s: Slot do bank[b].slot[s].state = FREE end
      end)
     & (forall i: Itag do host_inv[i] = INV_IDLE end)
     & (forall e: Entry do entry[e].state = ENTRY_FREE end));

cover "table full while a lookup waits"
  (exists b: Bank do exists s: Slot do bank[b].slot[s].state = LOOKUP_PENDING end end)
  & (forall e: Entry do entry[e].state != ENTRY_FREE end);

cover "invalidation passes a completion"
  exists t: Entry do
    !isundefined(host_completion[t].dead)
    & (exists i: Itag do host_completion[t].retired_by[i] & host_inv[i] = INV_DELIVERED end)
  end;

cover "waiter faulted"
  !FAULTS | exists b: Bank do exists s: Slot do
    bank[b].slot[s].state = ABORTED & bank[b].slot[s].status = FAULT
  end end;

cover "core reset with a translation outstanding"
  !RESETS | (core_phase = IN_RESET & exists t: Entry do tag[t] = TAG_OUTSTANDING end);

cover "pcie reset while an invalidation is in the banks"
  !RESETS | (pcie_phase = IN_RESET & inv_busy);

cover "old completion after a pcie reset"
  !RESETS | (pcie_phase = RUNNING & exists t: Entry do tag[t] = TAG_LATE & !isundefined(host_completion[t].dead) end
             & exists b: Bank do exists s: Slot do bank[b].slot[s].state != FREE end end);
