// Core side of the translation partition: the entry table and the pipeline that orders its decisions.
module tmb_xlat_core
  import tmb_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           hold,          // FIFO halves closed
  input  logic                           pcie_reset,    // clk_pcie reset seen here
  input  logic                           scan_en,

  // LOOKUPS FROM THE BANKS
  input  logic [BANKS-1:0]               lk_valid,
  output logic [BANKS-1:0]               lk_ready,
  input  logic [BANKS*PASID_BITS-1:0]    lk_pasid,
  input  logic [BANKS*VPAGE_BITS-1:0]    lk_page,
  input  logic [BANKS*ACCESS_BITS-1:0]   lk_access,
  input  logic [BANKS*SLOT_BITS-1:0]     lk_slot,

  // TRANSLATION MESSAGES TO THE BANKS
  output logic [BANKS-1:0]               xm_valid,
  output logic [1:0]                     xm_kind,
  output logic [SLOT_BITS-1:0]           xm_slot,
  output logic [ENTRY_BITS-1:0]          xm_entry,
  output logic [1:0]                     xm_status,
  output logic [PPAGE_BITS-1:0]          xm_ppage,
  output logic [ACCESS_BITS-1:0]         xm_grant,
  output logic [PASID_BITS-1:0]          xm_pasid,
  output logic [VPAGE_BITS-1:0]          xm_page,
  output logic [SPAN_BITS-1:0]           xm_span,
  output logic                           xm_any_pasid,
  output logic                           xm_all,
  input  logic                           inv_clear,

  // MESSAGES FROM CLK_PCIE
  output logic                           rx_read,
  input  logic                           rx_empty,
  input  logic [1:0]                     rx_kind,
  input  logic [ENTRY_BITS-1:0]          rx_tag,
  input  logic                           rx_fault,
  input  logic [ACCESS_BITS-1:0]         rx_grant,
  input  logic                           rx_any_pasid,
  input  logic [PASID_BITS-1:0]          rx_pasid,
  input  logic [VPAGE_BITS-1:0]          rx_page,       // physical page in the low bits for a completion
  input  logic [SPAN_BITS-1:0]           rx_span,

  // MESSAGES TO CLK_PCIE
  output logic                           tx_write,
  input  logic                           tx_full,
  input  logic [3:0]                     tx_level,      // request FIFO entries held
  output logic                           tx_done,       // 1 invalidation applied, 0 translation request
  output logic [ENTRY_BITS-1:0]          tx_tag,
  output logic [ACCESS_BITS-1:0]         tx_access,
  output logic [PASID_BITS-1:0]          tx_pasid,
  output logic [VPAGE_BITS-1:0]          tx_page,

  // RESET HANDOVER
  input  logic [ENTRIES-1:0]             pcie_mask,     // tags in use at clk_pcie, synchronized
  output logic [ENTRIES-1:0]             core_mask      // entries in use here
);

  localparam int TX_DEPTH = 8;
  localparam int BANK_BITS = 2;
  localparam int XM_QUEUE_BITS = 3;
  localparam int XM_QUEUE_DEPTH = 1 << XM_QUEUE_BITS;
  localparam int PAYLOAD_BITS = PASID_BITS + VPAGE_BITS + SPAN_BITS + 2;
  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = ENTRIES / GROUPS;
  localparam int GROUP_COUNT_BITS = 5;

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_STALE = 2'd2;

  localparam logic [1:0] RX_COMPLETION = 2'd0;
  localparam logic [1:0] RX_INVALIDATE = 2'd1;
  localparam logic [1:0] RX_TIMEOUT = 2'd2;
  localparam logic [1:0] RX_RELEASE = 2'd3;

  typedef struct packed {
    logic [PASID_BITS-1:0]  pasid;
    logic [VPAGE_BITS-1:0]  page;
    logic [ACCESS_BITS-1:0] access;
  } key_t;

  // One xm message. The payload holds the slot of a join, the status,
  // physical page and grant of a completion, or the fields of an
  // invalidation, from bit 0 up.
  typedef struct packed {
    logic [BANKS-1:0]        banks;
    logic [1:0]              kind;
    logic [ENTRY_BITS-1:0]   entry;
    logic [PAYLOAD_BITS-1:0] payload;
  } message_t;

  // LOOKUP INPUT REGISTERS
  logic [BANKS-1:0]          taken;
  key_t                      in_key [BANKS];
  logic [SLOT_BITS-1:0]      in_slot [BANKS];
  logic [BANKS-1:0]          in_taken;
  logic [BANKS-1:0]          lk_valid_q;
  logic [BANK_BITS-1:0]      round_last;
  logic [BANK_BITS-1:0]      round_served;               // last bank served, up to this cycle
  logic [BANKS-1:0]          ready_pick;
  logic                      ready_allowed;

  // COMPARE STAGE
  logic                      compare_valid;
  key_t                      compare_key;
  logic [SLOT_BITS-1:0]      compare_slot;
  logic [BANK_BITS-1:0]      compare_bank;
  logic [ENTRIES-1:0]        compare_match;

  // DECIDE STAGE
  logic                      decide_valid;
  key_t                      decide_key;
  logic [SLOT_BITS-1:0]      decide_slot;
  logic [BANK_BITS-1:0]      decide_bank;
  logic [ENTRIES-1:0]        decide_match;
  logic                      decide_same_ahead;         // same key as the lookup decided in the cycle before
  logic [ENTRIES-1:0]        match_now;
  logic                      forward;
  logic                      hit;
  logic                      allocate;
  logic                      allocate_stale;
  logic                      allocate_closed;
  logic [ENTRY_BITS-1:0]     join_entry;
  logic [ENTRY_BITS-1:0]     allocate_entry;
  logic [ENTRY_BITS-1:0]     decide_entry;
  logic [ENTRIES-1:0]        allocate_select;
  logic                      ahead_valid;
  logic                      ahead_allocate;
  logic [ENTRY_BITS-1:0]     ahead_entry;
  logic                      decide_history [2];        // lookups decided one and two cycles before

  // FREE ENTRIES
  logic [ENTRIES-1:0]        entry_free;
  logic [ENTRIES-1:0]        entry_pending;
  logic [ENTRY_BITS-1:0]     first_free;
  logic [ENTRY_BITS-1:0]     second_free;
  logic [ENTRY_BITS-1:0]     candidate [2];
  logic [GROUP_COUNT_BITS-1:0] group_free [GROUPS];
  logic [COUNT_BITS-1:0]     free_count;                // free entries two cycles ago
  logic [3:0]                lookups_ahead;

  // ENTRY TABLE
  logic [1:0]                entry_state [ENTRIES];
  logic [1:0]                entry_state_next [ENTRIES];
  key_t                      entry_key [ENTRIES];
  logic [ENTRIES-1:0]        key_clk;

  // MESSAGES FROM CLK_PCIE
  logic                      head_valid;
  logic [1:0]                head_kind;
  logic [ENTRY_BITS-1:0]     head_tag;
  logic                      head_fault;
  logic [ACCESS_BITS-1:0]    head_grant;
  logic                      head_any_pasid;
  logic [PASID_BITS-1:0]     head_pasid;
  logic [VPAGE_BITS-1:0]     head_page;
  logic [VPAGE_BITS-1:0]     head_care;                 // page bits that an invalidation compares
  logic [SPAN_BITS-1:0]      head_span;
  logic [1:0]                head_entry_state;
  logic                      head_open;
  logic                      head_entry_go;
  logic                      head_load;

  // INVALIDATIONS
  logic                      inv_checked;               // the coverage below is for the current head
  logic [ENTRIES-1:0]        inv_covered;
  logic                      inv_covers_next;           // covers the key in the decide stage next
  logic                      inv_covers_ahead;          // covers the key decided in the cycle before
  logic [ENTRIES-1:0]        inv_stale;
  logic                      inv_go;
  logic                      all_go;
  logic                      inv_busy;
  logic                      inv_silent;
  logic                      inv_all_pending;
  logic                      inv_clear_seen;
  logic                      core_fresh;                // in reset since the pcie reset began
  logic                      done_pending;
  logic                      done_write;
  logic                      request_write;

  // XM QUEUE
  message_t                  queue [XM_QUEUE_DEPTH];
  logic [XM_QUEUE_BITS-1:0]     queue_head;
  logic [XM_QUEUE_BITS:0]       queue_count;
  logic [XM_QUEUE_BITS:0]       queue_count_next;
  message_t                  join_message;
  message_t                  head_message;
  logic                      head_message_valid;
  message_t                  first_message;
  message_t                  out_message;
  logic                      out_load;
  logic [1:0]                new_count;
  logic                      push_first;
  logic                      push_second;
  logic [XM_QUEUE_BITS-1:0]     push_index;

  // An invalidation covers every access of a page.
  function automatic logic covers(logic [PASID_BITS-1:0] key_pasid, logic [VPAGE_BITS-1:0] key_page);
    return (head_any_pasid || key_pasid == head_pasid) && ((key_page ^ head_page) & head_care) == '0;
  endfunction

  // LOOKUP INPUT REGISTERS
  // lk_valid arrives late in the cycle, so a lane's key registers load on lk_ready alone and
  // in_taken marks whether they hold a lookup.
  assign taken = lk_valid & lk_ready;

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (lk_ready[b]) begin
        in_key[b].pasid <= lk_pasid[b*PASID_BITS +: PASID_BITS];
        in_key[b].page <= lk_page[b*VPAGE_BITS +: VPAGE_BITS];
        in_key[b].access <= lk_access[b*ACCESS_BITS +: ACCESS_BITS];
        in_slot[b] <= lk_slot[b*SLOT_BITS +: SLOT_BITS];
      end
    end
  end

  // ROUND ROBIN
  // lk_valid arrives late in the cycle, so ready is chosen from the valid
  // seen a cycle earlier. A bank that showed a lookup and was not served
  // then still holds it now. Ready goes to the next such bank after the last
  // one served. While no other bank waits it stays on a bank that was served
  // or showed a lookup a cycle earlier (so one busy bank can send a lookup
  // every cycle), and otherwise visits the banks in turn.
  always_comb begin
    logic [BANKS-1:0]     waiting;
    logic [BANK_BITS-1:0] bank;
    logic                 found;
    waiting = lk_valid_q & ~in_taken & ~lk_ready;
    ready_pick = '0;
    found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      bank = round_served + BANK_BITS'(step);
      if (waiting[bank] && !found) begin
        ready_pick[bank] = 1'b1;
        found = 1'b1;
      end
    end
    if (!found && |(lk_ready & (in_taken | lk_valid_q))) begin
      ready_pick = lk_ready;
    end else if (!found && lk_ready == '0) begin
      ready_pick[round_served + BANK_BITS'(1)] = 1'b1;
    end else if (!found) begin
      ready_pick = {lk_ready[BANKS-2:0], lk_ready[BANKS-1]};
    end
  end

  // A lookup is taken only when every lookup in flight, and this one, is
  // sure of a free entry, a place in the request FIFO and room in the xm
  // queue. Decisions never stall, so these checks are made at ready, and a
  // ready bank counts as taken whether or not it shows a lookup.
  // Lookups also wait while the pcie reset's invalidation waits, because
  // completions are not taken then and a new translation could time out.
  assign lookups_ahead = 4'(decide_history[1]) + 4'(decide_history[0]) + 4'(decide_valid)
                       + 4'(compare_valid) + 4'(|lk_ready) + 4'd1;

  assign ready_allowed = !hold && !pcie_reset && !done_pending && !inv_all_pending
                      && free_count >= COUNT_BITS'(lookups_ahead)
                      && 5'(tx_level) + 5'(decide_valid) + 5'(compare_valid) + 5'(|lk_ready) + 5'd1 <= 5'(TX_DEPTH)
                      && queue_count <= (XM_QUEUE_BITS + 1)'(1);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lk_ready <= '0;
      round_last <= '0;
      in_taken <= '0;
      lk_valid_q <= '0;
    end else begin
      lk_ready <= ready_allowed ? ready_pick : '0;
      in_taken <= taken;
      lk_valid_q <= lk_valid;
      round_last <= round_served;
    end
  end

  // The bank served last is taken from in_taken a cycle later, since lk_valid arrives too late
  // in the cycle to reach a register through the encoder.
  always_comb begin
    round_served = round_last;
    for (int b = 0; b < BANKS; b++) begin
      if (in_taken[b]) begin
        round_served = BANK_BITS'(b);
      end
    end
  end

  // COMPARE STAGE
  always_comb begin
    compare_valid = |in_taken;
    compare_key = '0;
    compare_slot = '0;
    compare_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (in_taken[b]) begin
        compare_key = compare_key | in_key[b];
        compare_slot = compare_slot | in_slot[b];
        compare_bank = compare_bank | BANK_BITS'(b);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      compare_match[e] = entry_pending[e] && entry_key[e] == compare_key;
    end
  end

  // An entry allocated by the lookup now in the decide stage is written
  // only at the end of this cycle, so the key is compared with that
  // lookup's key as well and the join is forwarded.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      decide_valid <= 1'b0;
      decide_history[0] <= 1'b0;
      decide_history[1] <= 1'b0;
    end else begin
      decide_valid <= compare_valid;
      decide_history[0] <= decide_valid;
      decide_history[1] <= decide_history[0];
    end
    decide_key <= compare_key;
    decide_slot <= compare_slot;
    decide_bank <= compare_bank;
    decide_match <= compare_match;
    decide_same_ahead <= decide_valid && decide_key == compare_key;
  end

  // DECIDE STAGE
  // Matches are taken again against the pending entries of this cycle, so
  // an entry freed or made stale by a decision ahead is never joined.
  assign match_now = decide_match & entry_pending;
  assign forward = decide_same_ahead && ahead_valid && entry_pending[ahead_entry];
  assign hit = (|match_now) || forward;
  assign allocate = decide_valid && !hit;

  always_comb begin
    join_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match_now[e]) begin
        join_entry = join_entry | ENTRY_BITS'(e);
      end
    end
    if (forward) begin
      join_entry = ahead_entry;
    end
  end

  // The candidates were found a cycle ago, so the first one may have gone
  // to the lookup decided then.
  assign allocate_entry = (ahead_allocate && candidate[0] == ahead_entry) ? candidate[1] : candidate[0];
  assign decide_entry = hit ? join_entry : allocate_entry;
  // An entry allocated while an invalidation covering its key is decided is
  // written stale, and its translation request is still sent, so that its
  // tag's completion or release frees it. One allocated while the FIFO
  // halves are closed (in the first cycles of a pcie reset, by the lookups
  // then in flight) sends none: it reaches the clk_pcie side in the mask that
  // its reset takes, and the release of that tag frees it.
  assign allocate_closed = pcie_reset || hold;
  assign allocate_stale = allocate_closed || (inv_go && inv_covers_next);

  always_comb begin
    allocate_select = '0;
    if (allocate) begin
      allocate_select[allocate_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ahead_valid <= 1'b0;
      ahead_allocate <= 1'b0;
    end else begin
      ahead_valid <= decide_valid;
      ahead_allocate <= allocate;
    end
    ahead_entry <= decide_entry;
  end

  // FREE ENTRIES
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_free[e] = entry_state[e] == ENTRY_FREE;
      entry_pending[e] = entry_state[e] == ENTRY_PENDING;
    end
  end

  // Lowest and second lowest free entry, by prefix ORs to keep the depth
  // logarithmic.
  always_comb begin
    logic [ENTRIES-1:0] below;
    logic [ENTRIES-1:0] first_select;
    logic [ENTRIES-1:0] rest;
    logic [ENTRIES-1:0] rest_below;
    logic [ENTRIES-1:0] second_select;
    below = entry_free << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    first_select = entry_free & ~below;
    rest = entry_free & ~first_select;
    rest_below = rest << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      rest_below = rest_below | (rest_below << step);
    end
    second_select = rest & ~rest_below;
    first_free = '0;
    second_free = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_select[e]) begin
        first_free = first_free | ENTRY_BITS'(e);
      end
      if (second_select[e]) begin
        second_free = second_free | ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    candidate[0] <= first_free;
    candidate[1] <= second_free;
  end

  // The free count is added up over two cycles, so it lags the table by
  // two; ready allows for the lookups decided meanwhile.
  always_ff @(posedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_COUNT_BITS-1:0] sum;
      sum = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        sum = sum + GROUP_COUNT_BITS'(entry_free[g*GROUP_SIZE + i]);
      end
      group_free[g] <= sum;
    end
    if (!rst_core_n) begin
      free_count <= '0;
    end else begin
      free_count <= COUNT_BITS'(group_free[0]) + COUNT_BITS'(group_free[1])
                  + COUNT_BITS'(group_free[2]) + COUNT_BITS'(group_free[3]);
    end
  end

  // ENTRY TABLE
  // During a core reset the table takes the tags still in use at clk_pcie
  // as stale entries, so no tag is reused while its completion may come.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_state_next[e] = entry_state[e];
      if (allocate_select[e]) begin
        entry_state_next[e] = allocate_stale ? ENTRY_STALE : ENTRY_PENDING;
      end
      if (head_entry_go && head_tag == ENTRY_BITS'(e)) begin
        case (head_kind)
          RX_COMPLETION: begin
            if (entry_state[e] != ENTRY_FREE) begin
              entry_state_next[e] = ENTRY_FREE;
            end
          end
          RX_TIMEOUT: begin
            if (entry_state[e] == ENTRY_PENDING) begin
              entry_state_next[e] = ENTRY_STALE;
            end
          end
          RX_RELEASE: begin
            if (entry_state[e] == ENTRY_STALE) begin
              entry_state_next[e] = ENTRY_FREE;
            end
          end
          default: begin
          end
        endcase
      end
      if (entry_state[e] == ENTRY_PENDING && (pcie_reset || (inv_go && inv_stale[e]))) begin
        entry_state_next[e] = ENTRY_STALE;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_core_n) begin
        entry_state[e] <= pcie_mask[e] ? ENTRY_STALE : ENTRY_FREE;
      end else begin
        entry_state[e] <= entry_state_next[e];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_mask <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        core_mask[e] <= entry_state[e] != ENTRY_FREE;
      end
    end
  end

  // ENTRY KEYS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_key
    tmb_clock_gate u_key_gate (
      .clk         (clk_core),
      .enable      (allocate_select[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk[e])
    );

    key_t key;

    always_ff @(posedge key_clk[e]) begin
      key <= decide_key;
    end

    assign entry_key[e] = key;
  end

  // MESSAGES FROM CLK_PCIE
  // The head of the FIFO is taken into a register before any decision.
  // Messages behind an invalidation wait until it can be broadcast, and
  // nothing is taken while the pcie reset's invalidation waits.
  assign head_entry_state = entry_state[head_tag];
  assign head_open = head_valid && !hold && !pcie_reset && !inv_all_pending
                  && queue_count <= (XM_QUEUE_BITS + 1)'(XM_QUEUE_DEPTH - 2);
  assign head_entry_go = head_open && head_kind != RX_INVALIDATE;
  assign inv_go = head_open && head_kind == RX_INVALIDATE && !inv_busy && !done_pending && inv_checked;
  assign head_load = !rx_empty && !hold && !pcie_reset && (!head_valid || head_entry_go || inv_go);
  assign rx_read = head_load;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || pcie_reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_entry_go || inv_go) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_load) begin
      head_kind <= rx_kind;
      head_tag <= rx_tag;
      head_fault <= rx_fault;
      head_grant <= rx_grant;
      head_any_pasid <= rx_any_pasid;
      head_pasid <= rx_pasid;
      head_page <= rx_page;
      head_span <= rx_span;
      for (int i = 0; i < VPAGE_BITS; i++) begin
        head_care[i] <= i >= int'(rx_span);
      end
    end
  end

  // INVALIDATIONS
  // Coverage is found a cycle ahead of the decision. The lookup decided in
  // that cycle and the one in the decide stage now are checked on their
  // own, since their entries are written after the compare.
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      inv_covered[e] <= entry_pending[e] && covers(entry_key[e].pasid, entry_key[e].page);
    end
    inv_covers_next <= covers(compare_key.pasid, compare_key.page);
    inv_covers_ahead <= covers(decide_key.pasid, decide_key.page);
    if (!rst_core_n) begin
      inv_checked <= 1'b0;
    end else begin
      inv_checked <= head_valid && head_kind == RX_INVALIDATE && !head_load;
    end
  end

  always_comb begin
    inv_stale = inv_covered;
    if (ahead_allocate && inv_covers_ahead) begin
      inv_stale[ahead_entry] = 1'b1;
    end
  end

  // The pcie reset is sent as an invalidation of every address once the
  // invalidation in the banks, if any, has cleared. That one then leaves
  // no completion, since its record at clk_pcie is lost. A pcie reset that
  // overlaps a core reset needs no broadcast, since the banks start empty.
  assign all_go = inv_all_pending && !inv_busy && !hold && !pcie_reset
               && queue_count <= (XM_QUEUE_BITS + 1)'(XM_QUEUE_DEPTH - 2);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inv_clear_seen <= 1'b0;
      core_fresh <= 1'b1;
      inv_busy <= 1'b0;
      inv_silent <= 1'b0;
      inv_all_pending <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      inv_clear_seen <= inv_clear;
      core_fresh <= core_fresh && pcie_reset;
      if (pcie_reset && core_fresh) begin
        inv_all_pending <= 1'b0;
      end else if (pcie_reset) begin
        inv_all_pending <= 1'b1;
        inv_silent <= inv_busy;
        done_pending <= 1'b0;
        if (inv_busy && inv_clear_seen) begin
          inv_busy <= 1'b0;
        end
      end else if (inv_busy && inv_clear_seen) begin
        inv_busy <= 1'b0;
        inv_silent <= 1'b0;
        done_pending <= !inv_silent;
      end else if (all_go) begin
        inv_busy <= 1'b1;
        inv_silent <= 1'b1;
        inv_all_pending <= 1'b0;
      end else if (inv_go) begin
        inv_busy <= 1'b1;
        inv_silent <= 1'b0;
      end else if (done_write) begin
        done_pending <= 1'b0;
      end
    end
  end

  // MESSAGES TO CLK_PCIE
  assign request_write = allocate && !allocate_closed;
  assign done_write = done_pending && !request_write && !tx_full && !hold && !pcie_reset;
  assign tx_write = request_write || done_write;
  assign tx_done = !request_write;
  assign tx_tag = allocate_entry;
  assign tx_access = decide_key.access;
  assign tx_pasid = decide_key.pasid;
  assign tx_page = decide_key.page;

  // XM MESSAGES
  always_comb begin
    join_message = '0;
    join_message.banks[decide_bank] = 1'b1;
    join_message.kind = XM_JOIN;
    join_message.entry = decide_entry;
    join_message.payload[SLOT_BITS-1:0] = decide_slot;
  end

  always_comb begin
    head_message = '0;
    head_message.banks = '1;
    head_message.entry = head_tag;
    head_message_valid = 1'b0;
    if (all_go) begin
      head_message.kind = XM_INVALIDATE;
      head_message.payload[PAYLOAD_BITS-1] = 1'b1;
      head_message.payload[PAYLOAD_BITS-2] = 1'b1;
      head_message_valid = 1'b1;
    end else if (inv_go) begin
      head_message.kind = XM_INVALIDATE;
      head_message.payload = {1'b0, head_any_pasid, head_span, head_page, head_pasid};
      head_message_valid = 1'b1;
    end else if (head_entry_go && head_entry_state == ENTRY_PENDING) begin
      head_message.kind = XM_COMPLETE;
      if (head_kind == RX_COMPLETION) begin
        head_message.payload[0 +: 2] = head_fault ? STATUS_FAULT : STATUS_OK;
        head_message.payload[2 +: PPAGE_BITS] = head_page[PPAGE_BITS-1:0];
        head_message.payload[2 + PPAGE_BITS +: ACCESS_BITS] = head_grant;
        head_message_valid = 1'b1;
      end else if (head_kind == RX_TIMEOUT) begin
        head_message.payload[0 +: 2] = STATUS_TIMEOUT;
        head_message_valid = 1'b1;
      end
    end
  end

  // XM QUEUE
  // A join and a head decision of the same cycle enter the queue in that
  // order. The output register takes the oldest message each cycle.
  assign new_count = 2'(decide_valid) + 2'(head_message_valid);
  assign first_message = decide_valid ? join_message : head_message;
  assign out_load = queue_count != '0 || new_count != 2'd0;
  assign out_message = queue_count != '0 ? queue[queue_head] : first_message;
  assign push_first = queue_count != '0 && new_count != 2'd0;
  assign push_second = new_count == 2'd2;
  assign push_index = queue_head + XM_QUEUE_BITS'(queue_count);
  assign queue_count_next = queue_count + (XM_QUEUE_BITS + 1)'(new_count) - (XM_QUEUE_BITS + 1)'(out_load);

  always_ff @(posedge clk_core) begin
    if (push_first) begin
      queue[push_index] <= first_message;
    end
    if (push_second) begin
      queue[push_first ? push_index + XM_QUEUE_BITS'(1) : push_index] <= head_message;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (queue_count != '0) begin
        queue_head <= queue_head + XM_QUEUE_BITS'(1);
      end
      queue_count <= queue_count_next;
    end
  end

  // XM OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      xm_valid <= '0;
    end else begin
      xm_valid <= out_load ? out_message.banks : '0;
    end
    xm_kind <= out_message.kind;
    xm_entry <= out_message.entry;
    xm_slot <= out_message.payload[0 +: SLOT_BITS];
    xm_status <= out_message.payload[0 +: 2];
    xm_ppage <= out_message.payload[2 +: PPAGE_BITS];
    xm_grant <= out_message.payload[2 + PPAGE_BITS +: ACCESS_BITS];
    xm_pasid <= out_message.payload[0 +: PASID_BITS];
    xm_page <= out_message.payload[PASID_BITS +: VPAGE_BITS];
    xm_span <= out_message.payload[PASID_BITS + VPAGE_BITS +: SPAN_BITS];
    xm_any_pasid <= out_message.payload[PAYLOAD_BITS-2];
    xm_all <= out_message.payload[PAYLOAD_BITS-1];
  end

endmodule
