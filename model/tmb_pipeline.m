-- SIZES

const
  BANK_COUNT: 2;
  SLOT_COUNT: 1;                  -- slots per bank
  ENTRY_COUNT: 2;
  PAGE_COUNT: 2;
  RETRY_BUDGET: 1;
  LK_DEPTH: 2;                    -- lookups taken and not yet decided
  RX_DEPTH: 2;                    -- clk_pcie to clk_core FIFO
  XM_DEPTH: 2;                    -- xm_ output register and one message behind it
  INV_LIMIT: 2;                   -- invalidations the host may have outstanding
  PROGRESS: true;

-- TYPES

type
  Bank: 0..BANK_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Page: scalarset(PAGE_COUNT);
  Retries: 0..RETRY_BUDGET;
  LkIndex: 0..LK_DEPTH-1;
  LkCount: 0..LK_DEPTH;
  RxIndex: 0..RX_DEPTH-1;
  RxCount: 0..RX_DEPTH;
  XmIndex: 0..XM_DEPTH-1;
  XmCount: 0..XM_DEPTH;
  EntryCount: 0..ENTRY_COUNT;
  InvCount: 0..INV_LIMIT;

  SlotState: enum { FREE, FILLING, LOOKUP_PENDING, LOOKUP_SENT, WAITING,
                    TRANSLATED, ABORTED, SENDING };
  Status: enum { OK, RETRIES_SPENT, TIMED_OUT };
  EntryState: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_STALE };
  TagState: enum { TAG_IDLE, TAG_OUTSTANDING, TAG_LATE };
  -- ghost age of a host answer: retired by the oldest outstanding
  -- invalidation, by the one after it, or dead once a retiring
  -- invalidation has completed
  Age: enum { CURRENT, RETIRED_FIRST, RETIRED_SECOND, DEAD };
  XmKind: enum { XM_JOIN, XM_COMPLETE, XM_INVALIDATE };
  RxKind: enum { RX_COMPLETION, RX_TIMEOUT, RX_RELEASE, RX_INVALIDATE };
  EventKind: enum { EV_NONE, EV_ARRIVE, EV_FILL, EV_PICK, EV_LEAVE, EV_COMPLETE,
                    EV_TIMEOUT, EV_RELEASE, EV_INVALIDATE, EV_CLEAR };

  PageSet: array[Page] of boolean;

  Translation: record
    page: Page;
    age: Age;
  end;

  SlotRecord: record
    state: SlotState;
    page: Page;
    retries: Retries;
    entry: Entry;                 -- WAITING, and FILLING on a shared entry
    status: Status;
    translation: Translation;
    held: boolean;
  end;

  XmMessage: record
    kind: XmKind;
    bank: Bank;                   -- join only
    slot: Slot;
    entry: Entry;
    timed_out: boolean;
    translation: Translation;
    pages: PageSet;
  end;

  RxMessage: record
    kind: RxKind;
    tag: Entry;
    translation: Translation;
    pages: PageSet;
  end;

  Lookup: record
    bank: Bank;
    slot: Slot;
    page: Page;
  end;

  Event: record
    kind: EventKind;
    bank: Bank;
    slot: Slot;
    page: Page;
    wide: boolean;
    tag: Entry;
  end;

  Machine: record
    -- BANKS
    slot: array[Bank] of array[Slot] of SlotRecord;
    lk_valid: array[Bank] of boolean;             -- lk_ output register
    lk_slot: array[Bank] of Slot;
    xm_in: array[Bank] of XmMessage;              -- xm_ input register, kind undefined when empty
    inv_active: array[Bank] of boolean;
    inv_done: array[Bank] of boolean;

    -- TOP
    top_done: array[Bank] of boolean;
    inv_clear: boolean;

    -- TRANSLATION PARTITION
    lk_ready: array[Bank] of boolean;
    grant: Bank;                                  -- last bank granted
    lk_in: array[LkIndex] of Lookup;
    lk_count: LkCount;
    entry: array[Entry] of record state: EntryState; page: Page; end;
    rx: array[RxIndex] of RxMessage;
    rx_count: RxCount;
    xm: array[XmIndex] of XmMessage;              -- xm[0] is on the port
    xm_count: XmCount;
    inv_busy: boolean;
    clear_in: boolean;                            -- inv_clear input register

    -- CLK_PCIE SIDE AND HOST
    tag: array[Entry] of TagState;
    tag_page: array[Entry] of Page;
    tag_age: array[Entry] of Age;                 -- ghost age of the answer to come
    host_invalidations: InvCount;
  end;

var
  m: Machine;

-- FUNCTIONS

function covered(pages: PageSet; page: Page): boolean;
begin
  return pages[page];
end;

function free_entries(x: Machine): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: Entry do
    if x.entry[e].state = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function lowest_free(x: Machine): Entry;
begin
  for e: Entry do
    if x.entry[e].state = ENTRY_FREE then
      return e;
    end;
  end;
  error "lookup decided with no free entry";
end;

-- An rx message produces a broadcast when it completes or invalidates
function rx_broadcasts(x: Machine): boolean;
begin
  switch x.rx[0].kind
    case RX_COMPLETION, RX_TIMEOUT:
      return x.entry[x.rx[0].tag].state = ENTRY_PENDING;
    case RX_INVALIDATE:
      return true;
    else
      return false;
  end;
end;

function aged(age: Age; page: Page; pages: PageSet; retire: boolean; outstanding: InvCount): Age;
begin
  if retire then
    if age = CURRENT & covered(pages, page) then
      if outstanding = 0 then
        return RETIRED_FIRST;
      else
        return RETIRED_SECOND;
      end;
    end;
  else
    switch age
      case RETIRED_FIRST: return DEAD;
      case RETIRED_SECOND: return RETIRED_FIRST;
    end;
  end;
  return age;
end;

procedure age_copy(var copy: Translation; pages: PageSet; retire: boolean; outstanding: InvCount);
begin
  copy.age := aged(copy.age, copy.page, pages, retire, outstanding);
end;

-- retire covered copies when the host sends an invalidation, or kill the
-- retired ones when its completion leaves
procedure age_all(var x: Machine; pages: PageSet; retire: boolean);
var outstanding: InvCount;
begin
  outstanding := x.host_invalidations;
  for b: Bank do
    for s: Slot do
      if x.slot[b][s].state = TRANSLATED
         | (x.slot[b][s].state = SENDING & x.slot[b][s].status = OK) then
        age_copy(x.slot[b][s].translation, pages, retire, outstanding);
      end;
    end;
    if !isundefined(x.xm_in[b].kind) then
      if x.xm_in[b].kind = XM_COMPLETE & !x.xm_in[b].timed_out then
        age_copy(x.xm_in[b].translation, pages, retire, outstanding);
      end;
    end;
  end;
  for k: XmIndex do
    if k < x.xm_count then
      if x.xm[k].kind = XM_COMPLETE & !x.xm[k].timed_out then
        age_copy(x.xm[k].translation, pages, retire, outstanding);
      end;
    end;
  end;
  for k: RxIndex do
    if k < x.rx_count then
      if x.rx[k].kind = RX_COMPLETION then
        age_copy(x.rx[k].translation, pages, retire, outstanding);
      end;
    end;
  end;
  for t: Entry do
    if x.tag[t] = TAG_OUTSTANDING then
      x.tag_age[t] := aged(x.tag_age[t], x.tag_page[t], pages, retire, outstanding);
    end;
  end;
end;

procedure rx_push(var x: Machine; message: RxMessage);
begin
  assert x.rx_count < RX_DEPTH "rx FIFO overflow";
  x.rx[x.rx_count] := message;
  x.rx_count := x.rx_count + 1;
end;

function applying_invalidation(b: Bank): boolean;
begin
  return !isundefined(m.xm_in[b].kind) & m.xm_in[b].kind = XM_INVALIDATE;
end;

function completing(b: Bank; e: Entry): boolean;
begin
  return !isundefined(m.xm_in[b].kind) & m.xm_in[b].kind = XM_COMPLETE & m.xm_in[b].entry = e;
end;

-- ONE CYCLE
-- Every register's next value is computed from m, the state at the start
-- of the cycle, and written into n.

procedure cycle(event: Event);
var n: Machine;
    message: XmMessage;
    incoming: RxMessage;
    space: 0..XM_DEPTH;
    take_rx: boolean;
    take_lookup: boolean;
    joined: boolean;
    chosen: Entry;
    lookup: Lookup;
    retries: 0..RETRY_BUDGET+1;
    candidate: Bank;
    granted: boolean;
    lost: boolean;
    ended: boolean;
    unused: PageSet;
begin
  n := m;
  lost := false;
  ended := false;

  -- TOP
  n.inv_clear := false;
  for b: Bank do
    if m.inv_done[b] then
      assert !m.top_done[b] "second inv_done for one invalidation";
      n.top_done[b] := true;
    end;
  end;
  if event.kind = EV_CLEAR then
    for b: Bank do
      n.top_done[b] := false;
    end;
    n.inv_clear := true;
  end;

  -- INV_CLEAR INTO THE PARTITION
  n.clear_in := m.inv_clear;
  if m.clear_in then
    assert m.inv_busy "inv_clear with no invalidation in the banks";
    n.inv_busy := false;
  end;

  -- BANKS: MESSAGE, PICK, LEAVE
  for b: Bank do
    n.inv_done[b] := false;
    undefine n.xm_in[b];

    if !isundefined(m.xm_in[b].kind) then
      alias message: m.xm_in[b] do
        switch message.kind
          case XM_JOIN:
            assert m.slot[b][message.slot].state = LOOKUP_SENT "join for a slot that sent no lookup";
            n.slot[b][message.slot].state := WAITING;
            n.slot[b][message.slot].entry := message.entry;
          case XM_COMPLETE:
            for s: Slot do
              if m.slot[b][s].state = FILLING then
                if m.slot[b][s].entry = message.entry then
                  undefine n.slot[b][s].entry;
                  n.slot[b][s].state := LOOKUP_PENDING;
                  lost := true;
                end;
              end;
              if m.slot[b][s].state = WAITING then
                if m.slot[b][s].entry = message.entry then
                  undefine n.slot[b][s].entry;
                  if message.timed_out then
                    n.slot[b][s].state := ABORTED;
                    n.slot[b][s].status := TIMED_OUT;
                  else
                    assert message.translation.page = m.slot[b][s].page "slot takes another page's translation";
                    n.slot[b][s].state := TRANSLATED;
                    n.slot[b][s].status := OK;
                    n.slot[b][s].translation := message.translation;
                  end;
                end;
              end;
            end;
          case XM_INVALIDATE:
            assert !m.inv_active[b] "second invalidation before inv_done";
            for s: Slot do
              -- A slot picked in this cycle leaves with its old address and
              -- holds inv_done, because the pick loop cannot also wait for
              -- the invalidation.
              if event.kind = EV_PICK & event.bank = b & event.slot = s then
                n.slot[b][s].held := true;
                cover "invalidation applied in the pick cycle" true;
              elsif m.slot[b][s].state = SENDING then
                n.slot[b][s].held := true;
              elsif m.slot[b][s].state = FILLING then
                undefine n.slot[b][s].entry;
                n.slot[b][s].state := LOOKUP_PENDING;
              elsif (m.slot[b][s].state = WAITING | m.slot[b][s].state = TRANSLATED)
                    & covered(message.pages, m.slot[b][s].page) then
                undefine n.slot[b][s].entry;
                undefine n.slot[b][s].translation;
                retries := m.slot[b][s].retries + 1;
                if retries > RETRY_BUDGET then
                  n.slot[b][s].state := ABORTED;
                  n.slot[b][s].status := RETRIES_SPENT;
                else
                  n.slot[b][s].state := LOOKUP_PENDING;
                  undefine n.slot[b][s].status;
                  n.slot[b][s].retries := retries;
                end;
              end;
            end;
            n.inv_active[b] := true;
        end;
      end;
    end;

    if event.kind = EV_PICK & event.bank = b then
      n.slot[b][event.slot].state := SENDING;
    end;

    if event.kind = EV_LEAVE & event.bank = b then
      alias slot: m.slot[b][event.slot] do
        if slot.status = OK then
          assert slot.translation.age != DEAD "request leaves after the completion of an invalidation that covered it";
        end;
      end;
      undefine n.slot[b][event.slot];
      n.slot[b][event.slot].state := FREE;
      n.slot[b][event.slot].held := false;
    end;

    if n.inv_active[b] & (forall s: Slot do !n.slot[b][s].held end) then
      n.inv_active[b] := false;
      n.inv_done[b] := true;
    end;

    -- lk_ output register
    if m.lk_valid[b] & m.lk_ready[b] then
      n.lk_valid[b] := false;
      undefine n.lk_slot[b];
    end;
    if !n.lk_valid[b] then
      for s: Slot do
        if !n.lk_valid[b] & m.slot[b][s].state = LOOKUP_PENDING then
          n.lk_valid[b] := true;
          n.lk_slot[b] := s;
          n.slot[b][s].state := LOOKUP_SENT;
        end;
      end;
    end;

    -- The new request is compared with the waiting slots as they stood at
    -- the start of the cycle. An invalidation applied in the same cycle
    -- holds the comparators, and a completion of the shared entry ends
    -- the sharing at once.
    if event.kind = EV_ARRIVE & event.bank = b then
      n.slot[b][event.slot].state := LOOKUP_PENDING;
      n.slot[b][event.slot].page := event.page;
      n.slot[b][event.slot].retries := 0;
      for t: Slot do
        if m.slot[b][t].state = WAITING & m.slot[b][t].page = event.page & !applying_invalidation(b) then
          if !completing(b, m.slot[b][t].entry) then
            n.slot[b][event.slot].state := FILLING;
            n.slot[b][event.slot].entry := m.slot[b][t].entry;
          end;
        end;
      end;
      cover "request shares a waiting slot's entry" SLOT_COUNT = 1 | n.slot[b][event.slot].state = FILLING;
      cover "request meets a completion of the entry it would share" SLOT_COUNT = 1
        | exists t: Slot do m.slot[b][t].state = WAITING & m.slot[b][t].page = event.page
                            & completing(b, m.slot[b][t].entry) end;
    end;

    if event.kind = EV_FILL & event.bank = b then
      if n.slot[b][event.slot].state = FILLING then
        n.slot[b][event.slot].state := WAITING;
      else
        ended := true;
      end;
    end;
  end;

  -- XM_ PORT
  if m.xm_count > 0 then
    for b: Bank do
      if m.xm[0].kind != XM_JOIN | m.xm[0].bank = b then
        n.xm_in[b] := m.xm[0];
      end;
    end;
    for k: XmIndex do
      if k < m.xm_count - 1 then
        n.xm[k] := m.xm[k + 1];
      end;
    end;
    n.xm_count := m.xm_count - 1;
    undefine n.xm[n.xm_count];
  end;
  space := XM_DEPTH - n.xm_count;

  -- DECIDE: one rx message and one lookup, both against the table as it
  -- stood at the start of the cycle. Completions and invalidations go
  -- first, so they never wait behind a lookup.
  take_rx := m.rx_count > 0
             & (m.rx[0].kind != RX_INVALIDATE | !m.inv_busy)
             & (!rx_broadcasts(m) | space >= 1);
  if take_rx & rx_broadcasts(m) then
    space := space - 1;
  end;
  take_lookup := m.lk_count > 0 & space >= 1;

  if take_lookup then
    lookup := m.lk_in[0];
    joined := exists e: Entry do m.entry[e].state = ENTRY_PENDING & m.entry[e].page = lookup.page end;
    if joined then
      for e: Entry do
        if m.entry[e].state = ENTRY_PENDING & m.entry[e].page = lookup.page then
          chosen := e;
        end;
      end;
    else
      chosen := lowest_free(m);
      assert m.tag[chosen] = TAG_IDLE "tag issued while a completion for it may arrive";
      n.entry[chosen].state := ENTRY_PENDING;
      n.entry[chosen].page := lookup.page;
      n.tag[chosen] := TAG_OUTSTANDING;
      n.tag_page[chosen] := lookup.page;
      n.tag_age[chosen] := CURRENT;
    end;
    undefine message;
    message.kind := XM_JOIN;
    message.bank := lookup.bank;
    message.slot := lookup.slot;
    message.entry := chosen;
    n.xm[n.xm_count] := message;
    n.xm_count := n.xm_count + 1;
    for k: LkIndex do
      if k < m.lk_count - 1 then
        n.lk_in[k] := m.lk_in[k + 1];
      end;
    end;
    n.lk_count := m.lk_count - 1;
    undefine n.lk_in[n.lk_count];
  end;

  if take_rx then
    alias head: m.rx[0]; e: m.rx[0].tag do
      undefine message;
      switch head.kind
        case RX_COMPLETION:
          if m.entry[e].state = ENTRY_PENDING then
            message.kind := XM_COMPLETE;
            message.entry := e;
            message.timed_out := false;
            message.translation := head.translation;
            cover "join and completion of one entry in one cycle" take_lookup & joined & chosen = e;
          elsif m.entry[e].state = ENTRY_FREE then
            error "completion of a free entry";
          end;
          n.entry[e].state := ENTRY_FREE;
          undefine n.entry[e].page;
        case RX_TIMEOUT:
          if m.entry[e].state = ENTRY_PENDING then
            message.kind := XM_COMPLETE;
            message.entry := e;
            message.timed_out := true;
            n.entry[e].state := ENTRY_STALE;
          elsif m.entry[e].state = ENTRY_FREE then
            error "timeout of a free entry";
          end;
        case RX_RELEASE:
          assert m.entry[e].state = ENTRY_STALE "release of an entry that is not stale";
          n.entry[e].state := ENTRY_FREE;
          undefine n.entry[e].page;
        case RX_INVALIDATE:
          for f: Entry do
            if m.entry[f].state = ENTRY_PENDING then
              if covered(head.pages, m.entry[f].page) then
                n.entry[f].state := ENTRY_STALE;
              end;
            end;
          end;
          cover "lookup and invalidation of its page in one cycle" take_lookup & covered(head.pages, lookup.page);
          message.kind := XM_INVALIDATE;
          message.pages := head.pages;
          n.inv_busy := true;
      end;
      if !isundefined(message.kind) then
        n.xm[n.xm_count] := message;
        n.xm_count := n.xm_count + 1;
      end;
    end;
    for k: RxIndex do
      if k < m.rx_count - 1 then
        n.rx[k] := m.rx[k + 1];
      end;
    end;
    n.rx_count := m.rx_count - 1;
    undefine n.rx[n.rx_count];
  end;

  -- LK_ INPUT AND READY
  for b: Bank do
    if m.lk_valid[b] & m.lk_ready[b] then
      assert n.lk_count < LK_DEPTH "lookup taken with no room";
      n.lk_in[n.lk_count].bank := b;
      n.lk_in[n.lk_count].slot := m.lk_slot[b];
      n.lk_in[n.lk_count].page := m.slot[b][m.lk_slot[b]].page;
      n.lk_count := n.lk_count + 1;
    end;
    n.lk_ready[b] := false;
  end;
  -- Ready goes to one bank whose lookup is waiting, and only while more
  -- entries are free than lookups already taken, so every lookup taken
  -- finds a free entry when it is decided.
  if n.lk_count < LK_DEPTH & free_entries(n) > n.lk_count then
    candidate := m.grant;
    granted := false;
    for step: Bank do
      candidate := (candidate + 1) % BANK_COUNT;
      if !granted & m.lk_valid[candidate] & !m.lk_ready[candidate] then
        n.lk_ready[candidate] := true;
        n.grant := candidate;
        granted := true;
      end;
    end;
  end;

  -- CLK_PCIE SIDE AND HOST
  undefine incoming;
  switch event.kind
    case EV_COMPLETE:
      incoming.kind := RX_COMPLETION;
      incoming.tag := event.tag;
      incoming.translation.page := m.tag_page[event.tag];
      incoming.translation.age := m.tag_age[event.tag];
      n.tag[event.tag] := TAG_IDLE;
      undefine n.tag_page[event.tag];
      undefine n.tag_age[event.tag];
      rx_push(n, incoming);
    case EV_TIMEOUT:
      incoming.kind := RX_TIMEOUT;
      incoming.tag := event.tag;
      n.tag[event.tag] := TAG_LATE;
      rx_push(n, incoming);
    case EV_RELEASE:
      incoming.kind := RX_RELEASE;
      incoming.tag := event.tag;
      n.tag[event.tag] := TAG_IDLE;
      undefine n.tag_page[event.tag];
      undefine n.tag_age[event.tag];
      rx_push(n, incoming);
    case EV_INVALIDATE:
      incoming.kind := RX_INVALIDATE;
      for p: Page do
        incoming.pages[p] := event.wide | p = event.page;
      end;
      rx_push(n, incoming);
      age_all(n, incoming.pages, true);
      n.host_invalidations := n.host_invalidations + 1;
  end;

  -- The invalidation completion leaves as the partition takes inv_clear
  if m.clear_in then
    assert m.host_invalidations > 0 "invalidation completion the host did not expect";
    for p: Page do
      unused[p] := false;
    end;
    age_all(n, unused, false);
    n.host_invalidations := n.host_invalidations - 1;
  end;

  cover "completion sends a sharing request to lookup" SLOT_COUNT = 1 | lost;
  cover "last beat written as a message ends the sharing" SLOT_COUNT = 1 | ended;
  m := n;
end;

-- START

startstate "reset"
begin
  undefine m;
  for b: Bank do
    for s: Slot do
      m.slot[b][s].state := FREE;
      m.slot[b][s].held := false;
    end;
    m.lk_valid[b] := false;
    m.inv_active[b] := false;
    m.inv_done[b] := false;
    m.top_done[b] := false;
    m.lk_ready[b] := false;
  end;
  m.inv_clear := false;
  m.grant := BANK_COUNT - 1;
  m.lk_count := 0;
  for e: Entry do
    m.entry[e].state := ENTRY_FREE;
    m.tag[e] := TAG_IDLE;
  end;
  m.rx_count := 0;
  m.xm_count := 0;
  m.inv_busy := false;
  m.clear_in := false;
  m.host_invalidations := 0;
end;

-- CYCLES

rule "cycle"
  true
==>
var event: Event;
begin
  undefine event;
  event.kind := EV_NONE;
  cycle(event);
end;

ruleset b: Bank; s: Slot; p: Page do
  rule "cycle with a request arriving"
    m.slot[b][s].state = FREE & (forall t: Slot do t >= s | m.slot[b][t].state != FREE end)
  ==>
  var event: Event;
  begin
    undefine event;
    event.kind := EV_ARRIVE;
    event.bank := b;
    event.slot := s;
    event.page := p;
    cycle(event);
  end;
end;

ruleset b: Bank; s: Slot do
  rule "cycle with the last beat of a sharing request"
    m.slot[b][s].state = FILLING
  ==>
  var event: Event;
  begin
    undefine event;
    event.kind := EV_FILL;
    event.bank := b;
    event.slot := s;
    cycle(event);
  end;
end;

ruleset b: Bank; s: Slot do
  rule "cycle with a pick"
    m.slot[b][s].state = TRANSLATED | m.slot[b][s].state = ABORTED
  ==>
  var event: Event;
  begin
    undefine event;
    event.kind := EV_PICK;
    event.bank := b;
    event.slot := s;
    cycle(event);
  end;
end;

ruleset b: Bank; s: Slot do
  rule "cycle with a last beat leaving"
    m.slot[b][s].state = SENDING
  ==>
  var event: Event;
  begin
    undefine event;
    event.kind := EV_LEAVE;
    event.bank := b;
    event.slot := s;
    cycle(event);
  end;
end;

ruleset t: Entry; kind: EventKind do
  rule "cycle with a message from clk_pcie"
    m.rx_count < RX_DEPTH
    & ((kind = EV_COMPLETE & m.tag[t] = TAG_OUTSTANDING)
       | (kind = EV_TIMEOUT & m.tag[t] = TAG_OUTSTANDING)
       | (kind = EV_RELEASE & m.tag[t] = TAG_LATE))
  ==>
  var event: Event;
  begin
    undefine event;
    event.kind := kind;
    event.tag := t;
    cycle(event);
  end;
end;

ruleset p: Page; wide: boolean do
  rule "cycle with an invalidation arriving"
    m.rx_count < RX_DEPTH & m.host_invalidations < INV_LIMIT
  ==>
  var event: Event;
  begin
    undefine event;
    event.kind := EV_INVALIDATE;
    event.page := p;
    event.wide := wide;
    cycle(event);
  end;
end;

rule "cycle with inv_clear"
  forall b: Bank do m.top_done[b] end
==>
var event: Event;
begin
  undefine event;
  event.kind := EV_CLEAR;
  cycle(event);
end;

-- PROPERTIES

function answer_queued(b: Bank; e: Entry; page: Page): boolean;
begin
  if !isundefined(m.xm_in[b].kind) then
    if (m.xm_in[b].kind = XM_COMPLETE & m.xm_in[b].entry = e)
       | (m.xm_in[b].kind = XM_INVALIDATE & covered(m.xm_in[b].pages, page)) then
      return true;
    end;
  end;
  return exists k: XmIndex do
    k < m.xm_count
    & ((m.xm[k].kind = XM_COMPLETE & m.xm[k].entry = e)
       | (m.xm[k].kind = XM_INVALIDATE & covered(m.xm[k].pages, page)))
  end;
end;

invariant "a waiting slot's entry is pending or its answer is queued"
  forall b: Bank do forall s: Slot do
    m.slot[b][s].state != WAITING
    | (!isundefined(m.slot[b][s].entry)
       & (m.entry[m.slot[b][s].entry].state = ENTRY_PENDING
          | answer_queued(b, m.slot[b][s].entry, m.slot[b][s].page)))
  end end;

function any_invalidation_queued(b: Bank): boolean;
begin
  return applying_invalidation(b)
         | exists k: XmIndex do k < m.xm_count & m.xm[k].kind = XM_INVALIDATE end;
end;

function completion_queued(b: Bank; e: Entry): boolean;
begin
  return completing(b, e)
         | exists k: XmIndex do k < m.xm_count & m.xm[k].kind = XM_COMPLETE & m.xm[k].entry = e end;
end;

invariant "a sharing request's entry is pending or a message for it is queued"
  forall b: Bank do forall s: Slot do
    m.slot[b][s].state != FILLING
    | m.entry[m.slot[b][s].entry].state = ENTRY_PENDING
    | completion_queued(b, m.slot[b][s].entry)
    | any_invalidation_queued(b)
  end end;

invariant "waiting slots of one key wait on one entry"
  forall b: Bank do forall s: Slot do forall t: Slot do
    m.slot[b][s].state != WAITING | m.slot[b][t].state != WAITING
    | m.slot[b][s].page != m.slot[b][t].page
    | m.slot[b][s].entry = m.slot[b][t].entry
  end end end;

invariant "a free entry has nothing outstanding"
  forall e: Entry do m.entry[e].state != ENTRY_FREE | m.tag[e] = TAG_IDLE end;

invariant "a pending entry's tag is outstanding or its answer is on its way"
  forall e: Entry do
    m.entry[e].state != ENTRY_PENDING
    | m.tag[e] != TAG_IDLE
    | exists k: RxIndex do k < m.rx_count & m.rx[k].kind != RX_INVALIDATE & m.rx[k].tag = e end
  end;

liveness "every parked request leaves and every invalidation completes"
  !PROGRESS
  | ((forall b: Bank do forall s: Slot do m.slot[b][s].state = FREE end end)
  & m.host_invalidations = 0
  & (forall e: Entry do m.entry[e].state = ENTRY_FREE end));

cover "table full with a lookup waiting in a bank"
  (exists b: Bank do m.lk_valid[b] end) & free_entries(m) = 0;

cover "lookups from both banks in the partition"
  BANK_COUNT = 1 | (m.lk_count > 0 & (exists b: Bank do m.lk_valid[b] & m.lk_ready[b] end));

cover "second invalidation waits for inv_clear"
  INV_LIMIT = 1 | m.inv_busy & m.rx_count > 0 & m.rx[0].kind = RX_INVALIDATE;

cover "lookup waits for xm_ room"
  m.lk_count > 0 & m.xm_count = XM_DEPTH;
