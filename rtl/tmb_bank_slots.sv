// Slot table: per-slot state and tags, translation messages and invalidations.
module tmb_bank_slots
  import tmb_pkg::*;
#(
  parameter int SLOTS = BANK_SLOTS
) (
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             scan_en,

  // ALLOCATION AND FILL
  input  logic [SLOTS-1:0]                 alloc_slot,     // one-hot
  input  logic [QUEUE_BITS-1:0]            alloc_queue,
  input  logic [1:0]                       alloc_beats,
  input  logic [ACCESS_BITS-1:0]           alloc_access,
  input  logic [PASID_BITS-1:0]            alloc_pasid,
  input  logic [VPAGE_BITS-1:0]            alloc_page,
  input  logic [SLOTS-1:0]                 fill_done,      // last beat written to the payload macros
  output logic [SLOTS-1:0]                 alloc_same,

  // LOOKUP
  input  logic [SLOTS-1:0]                 lookup_take,
  output logic [SLOTS-1:0]                 slot_pending,
  output logic [SLOTS-1:0][PASID_BITS-1:0] slot_pasid,
  output logic [SLOTS-1:0][VPAGE_BITS-1:0] slot_page,
  output logic [SLOTS-1:0][ACCESS_BITS-1:0] slot_access,

  // TRANSLATION MESSAGES
  input  logic                             xm_valid,
  input  logic [1:0]                       xm_kind,
  input  logic [SLOT_BITS-1:0]             xm_slot,
  input  logic [ENTRY_BITS-1:0]            xm_entry,
  input  logic [1:0]                       xm_status,
  input  logic [PPAGE_BITS-1:0]            xm_ppage,
  input  logic [ACCESS_BITS-1:0]           xm_grant,
  input  logic [PASID_BITS-1:0]            xm_pasid,
  input  logic [VPAGE_BITS-1:0]            xm_page,
  input  logic [SPAN_BITS-1:0]             xm_span,
  input  logic                             xm_any_pasid,
  input  logic                             xm_all,
  input  logic [RETRY_BITS-1:0]            cfg_budget,
  output logic                             inv_done,

  // SCHEDULER AND EGRESS
  input  logic [SLOTS-1:0]                 pick,
  input  logic [SLOTS-1:0]                 finish,         // last beat read
  output logic [SLOTS-1:0]                 slot_free,
  output logic [SLOTS-1:0]                 slot_ready,
  output logic [SLOTS-1:0]                 slot_present,
  output logic [SLOTS-1:0][1:0]            slot_status,
  output logic [SLOTS-1:0][1:0]            slot_send_beats, // beats on egress minus one
  output logic [SLOTS-1:0][PPAGE_BITS-1:0] slot_ppage,

  // QUEUE QUERY
  input  logic [QUEUE_BITS-1:0]            qry_queue,
  output logic                             qry_busy
);

  // SLOT STATES
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] PENDING = 3'd2;       // lookup pending
  localparam logic [2:0] SENT = 3'd3;          // lookup sent
  localparam logic [2:0] TRANSLATED = 3'd4;
  localparam logic [2:0] ABORTED = 3'd5;
  localparam logic [2:0] WAITING = 3'd6;       // joined to an entry
  localparam logic [2:0] SENDING = 3'd7;

  // INPUT REGISTERS
  logic                      message_valid;
  logic [1:0]                message_kind;
  logic [SLOT_BITS-1:0]      message_slot;
  logic [ENTRY_BITS-1:0]     message_entry;
  logic [1:0]                message_status;
  logic [PPAGE_BITS-1:0]     message_ppage;
  logic [ACCESS_BITS-1:0]    message_grant;
  logic [PASID_BITS-1:0]     message_pasid;
  logic [VPAGE_BITS-1:0]     message_page;
  logic [SPAN_BITS-1:0]      message_span;
  logic                      message_any_pasid;
  logic                      message_all;
  logic [RETRY_BITS-1:0]     budget;
  logic [QUEUE_BITS-1:0]     query_queue;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= xm_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    message_kind <= xm_kind;
    message_slot <= xm_slot;
    message_entry <= xm_entry;
    message_status <= xm_status;
    message_ppage <= xm_ppage;
    message_grant <= xm_grant;
    message_pasid <= xm_pasid;
    message_page <= xm_page;
    message_span <= xm_span;
    message_any_pasid <= xm_any_pasid;
    message_all <= xm_all;
    budget <= cfg_budget;
    query_queue <= qry_queue;
  end

  // MESSAGE DECODE
  logic                  join_valid;
  logic                  complete_valid;
  logic                  invalidate_valid;
  logic                  complete_ok;
  logic [1:0]            abort_status;
  logic [VPAGE_BITS-1:0] span_mask;

  assign join_valid = message_valid & (message_kind == XM_JOIN);
  assign complete_valid = message_valid & (message_kind == XM_COMPLETE);
  assign invalidate_valid = message_valid & (message_kind == XM_INVALIDATE);
  assign complete_ok = (message_status == STATUS_OK);
  assign abort_status = (message_status == STATUS_TIMEOUT) ? STATUS_TIMEOUT : STATUS_FAULT;

  // Page bits at and above the span take part in the invalidation compare.
  always_comb begin
    for (int k = 0; k < VPAGE_BITS; k++) begin
      span_mask[k] = (k >= int'(message_span));
    end
  end

  // KEY COMPARE OPERANDS
  // The invalidation comparators also look for waiting slots with a new request's key. An
  // invalidation takes them, so a request allocated in that cycle looks up as usual.
  logic [PASID_BITS-1:0] compare_pasid;
  logic [VPAGE_BITS-1:0] compare_page;
  logic [VPAGE_BITS-1:0] compare_mask;

  assign compare_pasid = invalidate_valid ? message_pasid : alloc_pasid;
  assign compare_page = invalidate_valid ? message_page : alloc_page;
  assign compare_mask = invalidate_valid ? span_mask : '1;

  // PER-SLOT STATE AND FIELDS
  logic [SLOTS-1:0] slot_sending;
  logic [SLOTS-1:0] slot_busy_queue;
  logic [SLOTS-1:0] share;                     // waiting with the new request's key
  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot_entry;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [2:0]              state;
    logic [2:0]              state_next;
    logic [QUEUE_BITS-1:0]   queue;
    logic [1:0]              beats;
    logic [ACCESS_BITS-1:0]  access;
    logic [PASID_BITS-1:0]   pasid;
    logic [VPAGE_BITS-1:0]   page;
    logic [PPAGE_BITS-1:0]   ppage;
    logic [ENTRY_BITS-1:0]   entry;
    logic [RETRY_BITS-1:0]   retry;
    logic [1:0]              status;
    logic                    alloc_clk;
    logic                    ppage_clk;
    logic                    joined;
    logic                    completed;
    logic                    granted;
    logic                    covered;
    logic                    retries_spent;
    logic                    pasid_equal;
    logic                    page_equal;
    logic                    shared;               // joins the entry of a waiting slot
    logic                    share_lost;

    // Message matches
    assign joined = join_valid & (message_slot == SLOT_BITS'(i)) & (state == SENT);
    assign completed = complete_valid & (state == WAITING) & (entry == message_entry);
    assign granted = complete_ok & ((access & ~message_grant) == '0);
    assign pasid_equal = (pasid == compare_pasid);
    assign page_equal = (((page ^ compare_page) & compare_mask) == '0);
    assign covered = invalidate_valid
                   & ((state == WAITING) | (state == TRANSLATED))
                   & (message_all | ((message_any_pasid | pasid_equal) & page_equal));
    assign retries_spent = (retry >= budget);
    assign share[i] = ~invalidate_valid & (state == WAITING) & pasid_equal & page_equal & (access == alloc_access);
    assign share_lost = invalidate_valid | (complete_valid & (entry == message_entry));

    // State
    // The pick is applied last: a slot picked while an invalidation covers it leaves with its old address.
    always_comb begin
      state_next = state;
      if (finish[i]) begin
        state_next = FREE;
      end else if (alloc_slot[i]) begin
        state_next = FILLING;
      end else if (fill_done[i]) begin
        state_next = (shared & ~share_lost) ? WAITING : PENDING;
      end else if (lookup_take[i]) begin
        state_next = SENT;
      end else if (joined) begin
        state_next = WAITING;
      end else if (completed) begin
        state_next = granted ? TRANSLATED : ABORTED;
      end else if (covered) begin
        state_next = retries_spent ? ABORTED : PENDING;
      end
      if (pick[i]) begin
        state_next = SENDING;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        state <= FREE;
      end else begin
        state <= state_next;
      end
    end

    // Fields written at allocation
    tmb_clock_gate u_alloc_gate (
      .clk         (clk_core),
      .enable      (alloc_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      queue <= alloc_queue;
      beats <= alloc_beats;
      access <= alloc_access;
      pasid <= alloc_pasid;
      page <= alloc_page;
    end

    // Physical page written at a granted completion
    tmb_clock_gate u_ppage_gate (
      .clk         (clk_core),
      .enable      (completed & granted),
      .test_enable (scan_en),
      .gated_clk   (ppage_clk)
    );

    always_ff @(posedge ppage_clk) begin
      ppage <= message_ppage;
    end

    // Entry, retry count and status
    always_ff @(posedge clk_core) begin
      if (alloc_slot[i]) begin
        entry <= share_entry;
      end else if (joined) begin
        entry <= message_entry;
      end
    end

    // A request that shares a waiting slot's entry while it fills skips the lookup. Any
    // message that could end that entry or cover the key before the last beat sends it to
    // lookup after all.
    always_ff @(posedge clk_core) begin
      if (alloc_slot[i]) begin
        shared <= share_keep;
      end else if (share_lost) begin
        shared <= 1'b0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (alloc_slot[i]) begin
        retry <= '0;
        status <= STATUS_OK;
      end else if (completed) begin
        status <= granted ? STATUS_OK : abort_status;
      end else if (covered) begin
        retry <= retry + 1'b1;
        if (retries_spent) begin
          status <= STATUS_RETRIES;
        end
      end
    end

    // Outputs
    assign slot_free[i] = (state == FREE);
    assign slot_pending[i] = (state == PENDING);
    assign slot_ready[i] = (state == TRANSLATED) | (state == ABORTED);
    assign slot_sending[i] = (state == SENDING);
    assign slot_present[i] = (state != FREE) & (state != SENDING);
    assign slot_busy_queue[i] = (state != FREE) & (queue == query_queue);
    assign alloc_same[i] = (queue == alloc_queue);
    assign slot_pasid[i] = pasid;
    assign slot_page[i] = page;
    assign slot_access[i] = access;
    assign slot_status[i] = status;
    assign slot_send_beats[i] = (status == STATUS_OK) ? beats : 2'd0;
    assign slot_ppage[i] = ppage;
    assign slot_entry[i] = entry;
  end

  // SHARED ENTRY
  // Waiting slots of one key all wait on the same entry, since the partition keeps at most one
  // pending entry per key and its messages reach the bank in order.
  logic [ENTRY_BITS-1:0] share_entry;
  logic                  share_keep;

  always_comb begin
    share_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (share[i]) begin
        share_entry = share_entry | slot_entry[i];
      end
    end
  end

  assign share_keep = (|share) & ~(complete_valid & (share_entry == message_entry));

  // QUEUE QUERY
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      qry_busy <= 1'b0;
    end else begin
      qry_busy <= |slot_busy_queue;
    end
  end

  // INVALIDATION DONE
  // Slots sending when an invalidation is applied, or picked in that cycle, hold it until their last read.
  logic [SLOTS-1:0] inv_wait;
  logic             inv_pending;
  logic             inv_fire;

  assign inv_fire = inv_pending & ~(|inv_wait);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inv_wait <= '0;
      inv_pending <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      if (invalidate_valid) begin
        inv_wait <= (inv_wait | slot_sending | pick) & ~finish;
      end else begin
        inv_wait <= inv_wait & ~finish;
      end
      inv_pending <= invalidate_valid | (inv_pending & ~inv_fire);
      inv_done <= inv_fire;
    end
  end

endmodule
