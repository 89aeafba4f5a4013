`timescale 1ns/1ps
module tmb_cycle_model
  import tmb_pkg::*;
  import tmb_tb_pkg::*;
(
  input logic                     clk_core,
  input logic                     clk_pcie,
  input logic                     rst_core_n,
  input logic                     rst_pcie_n,

  // BLOCK INPUTS
  input logic                     ing_valid,
  input logic [BEAT_BITS-1:0]     ing_data,
  input logic [ING_HDR_BITS-1:0]  ing_hdr,
  input logic                     ing_last,
  input logic                     egr_ready,
  input logic                     ats_tx_ready,
  input logic                     ats_rx_valid,
  input logic [ATS_BITS-1:0]      ats_rx_data,

  // BLOCK OUTPUTS, COMPARED EVERY EDGE
  input logic                     ing_ready,
  input logic                     egr_valid,
  input logic [BEAT_BITS-1:0]     egr_data,
  input logic [EGR_HDR_BITS-1:0]  egr_hdr,
  input logic                     egr_last,
  input logic                     ats_tx_valid,
  input logic [ATS_BITS-1:0]      ats_tx_data,
  input logic                     ats_rx_ready
);

  localparam int SLOTS = BANK_SLOTS;
  localparam int WQ_DEPTH = 8;
  localparam int XMQ_DEPTH = 8;
  localparam int FIFO_DEPTH = 8;
  localparam int RECORDS = 32;
  localparam int TICK_STAGES = 19;
  localparam int PAYLOAD_BITS = PASID_BITS + VPAGE_BITS + SPAN_BITS + 2;
  localparam int SHOWN_MISMATCHES = 6;

  typedef bit [63:0] set_t;                 // one bit per slot or entry

  // SLOT STATES
  localparam bit [2:0] FREE = 3'd0;
  localparam bit [2:0] FILLING = 3'd1;
  localparam bit [2:0] PENDING = 3'd2;
  localparam bit [2:0] SENT = 3'd3;
  localparam bit [2:0] TRANSLATED = 3'd4;
  localparam bit [2:0] ABORTED = 3'd5;
  localparam bit [2:0] WAITING = 3'd6;
  localparam bit [2:0] SENDING = 3'd7;

  // ENTRY STATES AND MESSAGE KINDS
  localparam bit [1:0] ENTRY_FREE = 2'd0;
  localparam bit [1:0] ENTRY_PENDING = 2'd1;
  localparam bit [1:0] ENTRY_STALE = 2'd2;
  localparam bit [1:0] RX_COMPLETION = 2'd0;
  localparam bit [1:0] RX_INVALIDATE = 2'd1;
  localparam bit [1:0] RX_TIMEOUT = 2'd2;
  localparam bit [1:0] RX_RELEASE = 2'd3;

  // TAG STATES
  localparam bit [2:0] TAG_IDLE = 3'd0;
  localparam bit [2:0] TAG_OUTSTANDING = 3'd1;
  localparam bit [2:0] TAG_TIMEOUT_DUE = 3'd2;
  localparam bit [2:0] TAG_EXPIRED = 3'd3;
  localparam bit [2:0] TAG_RELEASE_DUE = 3'd4;
  localparam bit [2:0] TAG_ANSWERED = 3'd5;

  typedef struct packed {
    bit [PASID_BITS-1:0]  pasid;
    bit [VPAGE_BITS-1:0]  page;
    bit [ACCESS_BITS-1:0] access;
  } key_t;

  typedef struct packed {
    bit [BANKS-1:0]        banks;
    bit [1:0]              kind;
    bit [ENTRY_BITS-1:0]   entry;
    bit [PAYLOAD_BITS-1:0] payload;
  } xm_t;

  typedef struct packed {
    bit [1:0]              kind;
    bit [ENTRY_BITS-1:0]   tag;
    bit                    fault;
    bit [ACCESS_BITS-1:0]  grant;
    bit                    any_pasid;
    bit [PASID_BITS-1:0]   pasid;
    bit [VPAGE_BITS-1:0]   page;
    bit [SPAN_BITS-1:0]    span;
  } rx_t;

  typedef struct packed {
    bit                    done;
    bit [ENTRY_BITS-1:0]   tag;
    key_t                  key;
  } tx_t;

  // A beat on its way to egress: bank, last flag, header, payload
  typedef struct packed {
    bit [1:0]              bank;
    bit                    last;
    bit [EGR_HDR_BITS-1:0] hdr;
    bit [BEAT_BITS-1:0]    data;
  } beat_t;

  // A beat on ingress: last flag, header, payload
  typedef struct packed {
    bit                    last;
    bit [ING_HDR_BITS-1:0] hdr;
    bit [BEAT_BITS-1:0]    data;
  } in_beat_t;

  // Two-entry stage with its ready from a flop
  typedef struct packed {
    bit    main_valid;
    bit    spare_valid;
    bit    ready;
    beat_t main;
    beat_t spare;
  } stage_t;

  // RESET DISTRIBUTION
  // Two synchronizer flops, one distribution flop and the unit's own input flop
  bit [3:0] core_chain;
  bit [3:0] pcie_chain;

  // TOP INGRESS
  bit                      pin_main_valid;
  bit                      pin_spare_valid;
  bit                      pin_ready;
  in_beat_t                pin_main;
  in_beat_t                pin_spare;
  bit                      message_open;
  bit [1:0]                message_bank;
  bit [1:0]                steering [QUEUES];
  bit [RETRY_BITS-1:0]     retry_budget;
  bit [3:0]                timeout_scale;
  bit [BANKS-1:0]          column_valid;
  bit [BEAT_BITS-1:0]      column_data;
  bit [BANK_HDR_BITS-1:0]  column_hdr;
  bit                      column_last;
  bit [1:0]                hold_state;
  bit [1:0]                hold_bank;
  bit [2:0]                hold_timer;
  bit [3:0]                hold_count;
  bit [QUEUE_BITS-1:0]     query_queue;

  // BANK INGRESS
  bit                      bi_valid_pin [BANKS];
  bit                      bi_ready_sampled [BANKS];
  bit [BEAT_BITS-1:0]      bi_data [BANKS];
  bit [BANK_HDR_BITS-1:0]  bi_hdr [BANKS];
  bit                      bi_last [BANKS];
  bit                      bi_expect_first [BANKS];
  bit [SLOT_BITS-1:0]      bi_slot [BANKS];
  bit [1:0]                bi_beat [BANKS];
  bit                      in_ready [BANKS];
  bit [2:0]                wq_head [BANKS];
  bit [2:0]                wq_tail [BANKS];
  bit [3:0]                wq_count [BANKS];
  bit [BEAT_BITS-1:0]      wq_data [BANKS][WQ_DEPTH];
  bit [SLOT_BITS-1:0]      wq_slot [BANKS][WQ_DEPTH];
  bit [1:0]                wq_beat [BANKS][WQ_DEPTH];
  bit                      wq_last [BANKS][WQ_DEPTH];

  // BANK MEMORIES
  bit [BEAT_BITS-1:0]      payload [BANKS][SLOTS][MAX_BEATS];
  bit [QUEUE_BITS-1:0]     record_queue [BANKS][SLOTS];
  bit [5:0]                record_bytes [BANKS][SLOTS];
  bit [ACCESS_BITS-1:0]    record_access [BANKS][SLOTS];
  bit [OFFSET_BITS-1:0]    record_offset [BANKS][SLOTS];

  // SLOTS
  bit                      msg_valid [BANKS];
  bit [1:0]                msg_kind [BANKS];
  bit [SLOT_BITS-1:0]      msg_slot [BANKS];
  bit [ENTRY_BITS-1:0]     msg_entry [BANKS];
  bit [1:0]                msg_status [BANKS];
  bit [PPAGE_BITS-1:0]     msg_ppage [BANKS];
  bit [ACCESS_BITS-1:0]    msg_grant [BANKS];
  bit [PASID_BITS-1:0]     msg_pasid [BANKS];
  bit [VPAGE_BITS-1:0]     msg_page [BANKS];
  bit [SPAN_BITS-1:0]      msg_span [BANKS];
  bit                      msg_any_pasid [BANKS];
  bit                      msg_all [BANKS];
  bit [RETRY_BITS-1:0]     slot_budget [BANKS];
  bit [QUEUE_BITS-1:0]     slot_query [BANKS];
  bit [2:0]                slot_state [BANKS][SLOTS];
  bit [QUEUE_BITS-1:0]     slot_queue [BANKS][SLOTS];
  bit [1:0]                slot_beats [BANKS][SLOTS];
  bit [ACCESS_BITS-1:0]    slot_access [BANKS][SLOTS];
  bit [PASID_BITS-1:0]     slot_pasid [BANKS][SLOTS];
  bit [VPAGE_BITS-1:0]     slot_page [BANKS][SLOTS];
  bit [PPAGE_BITS-1:0]     slot_ppage [BANKS][SLOTS];
  bit [ENTRY_BITS-1:0]     slot_entry [BANKS][SLOTS];
  bit [RETRY_BITS-1:0]     slot_retry [BANKS][SLOTS];
  bit [1:0]                slot_status [BANKS][SLOTS];
  bit                      slot_shared [BANKS][SLOTS];
  bit                      qry_busy [BANKS];
  set_t                    inv_wait [BANKS];
  bit                      inv_pending [BANKS];
  bit                      inv_done [BANKS];

  // LOOKUP PORT
  set_t                    lk_after [BANKS];
  bit                      lk_select [BANKS];
  bit                      lk_a_valid [BANKS];
  bit                      lk_b_valid [BANKS];
  key_t                    lk_a_key [BANKS];
  key_t                    lk_b_key [BANKS];
  bit [SLOT_BITS-1:0]      lk_a_slot [BANKS];
  bit [SLOT_BITS-1:0]      lk_b_slot [BANKS];

  // BANK MASTER
  set_t                    older [BANKS][SLOTS];
  set_t                    same_queue [BANKS][SLOTS];
  int                      credits [BANKS];

  // BANK EGRESS
  bit                      picked_any [BANKS];
  bit [SLOT_BITS-1:0]      picked_slot [BANKS];
  bit                      issue [BANKS];
  bit [SLOT_BITS-1:0]      seq_slot [BANKS];
  bit [1:0]                seq_beat [BANKS];
  bit [1:0]                seq_remain [BANKS];
  bit                      be_valid [BANKS];
  bit                      be_first [BANKS];
  bit                      be_last [BANKS];
  bit [1:0]                be_status [BANKS];
  bit [1:0]                be_beats [BANKS];
  bit [PPAGE_BITS-1:0]     be_ppage [BANKS];
  bit [BEAT_BITS-1:0]      read_data [BANKS];
  bit [SLOT_BITS-1:0]      record_slot [BANKS];
  bit                      out_valid [BANKS];
  bit                      out_last [BANKS];
  bit [BEAT_BITS-1:0]      out_data [BANKS];
  bit [EGR_HDR_BITS-1:0]   out_hdr [BANKS];

  // TOP BUFFERS, MERGES AND EGRESS
  beat_t                   buffer_entry [BANKS][BUFFER_BEATS];
  int                      buffer_write [BANKS];
  int                      buffer_read [BANKS];
  int                      buffer_level [BANKS];
  bit                      buffer_occupied [BANKS];
  bit                      out_credit [BANKS];
  bit                      east_locked;
  bit                      east_owner_right;
  bit                      east_prefer_right;
  stage_t                  east_stage;
  bit                      final_locked;
  bit [2:0]                final_owner;
  bit                      final_prefer_upper;
  bit                      final_prefer_east;
  stage_t                  egress_stage;

  // BEAT TRACKER
  bit [3:0]                held [BANKS];
  bit                      counted [BANKS];
  bit                      done_seen [BANKS];
  bit [3:0]                remaining [BANKS];
  bit                      draining;
  bit                      inv_clear;

  // TRANSLATION TABLE, CLK_CORE SIDE
  bit [BANKS-1:0]          lk_ready;
  bit [1:0]                round_last;
  bit [BANKS-1:0]          in_taken;
  bit [BANKS-1:0]          lk_valid_q;
  key_t                    in_key [BANKS];
  bit [SLOT_BITS-1:0]      in_slot [BANKS];
  bit                      decide_valid;
  bit [1:0]                decide_history;
  key_t                    decide_key;
  bit [SLOT_BITS-1:0]      decide_slot;
  bit [1:0]                decide_bank;
  set_t                    decide_match;
  bit                      decide_same_ahead;
  bit                      ahead_valid;
  bit                      ahead_allocate;
  bit [ENTRY_BITS-1:0]     ahead_entry;
  bit [ENTRY_BITS-1:0]     candidate_first;
  bit [ENTRY_BITS-1:0]     candidate_second;
  int                      group_free [4];
  int                      free_count;
  bit [1:0]                entry_state [ENTRIES];
  key_t                    entry_key [ENTRIES];
  set_t                    core_mask;
  bit                      head_valid;
  rx_t                     head;
  set_t                    inv_covered;
  bit                      inv_covers_next;
  bit                      inv_covers_ahead;
  bit                      inv_checked;
  bit                      inv_clear_seen;
  bit                      core_fresh;
  bit                      inv_busy;
  bit                      inv_silent;
  bit                      inv_all_pending;
  bit                      done_pending;
  xm_t                     xm_queue [XMQ_DEPTH];
  bit [2:0]                xmq_head;
  bit [3:0]                xmq_count;
  bit [BANKS-1:0]          xm_valid;
  xm_t                     xm_message;
  bit [3:0]                scale_core;

  // CROSSING FIFOS AND RESET HANDSHAKE
  rx_t                     rx_storage [FIFO_DEPTH];
  bit [3:0]                rx_write_binary;
  bit [3:0]                rx_write_gray;
  bit [3:0]                rx_read_binary;
  bit [3:0]                rx_read_gray;
  bit [3:0]                rx_read_gray_sync [2];     // at clk_pcie
  bit [3:0]                rx_write_gray_sync [2];    // at clk_core
  tx_t                     tx_storage [FIFO_DEPTH];
  bit [3:0]                tx_write_binary;
  bit [3:0]                tx_write_gray;
  bit [3:0]                tx_read_binary;
  bit [3:0]                tx_read_gray;
  bit [3:0]                tx_read_gray_sync [2];     // at clk_core
  bit [3:0]                tx_write_gray_sync [2];    // at clk_pcie
  set_t                    tag_mask_sync [2];         // at clk_core
  set_t                    core_mask_sync [2];        // at clk_pcie
  bit [1:0]                pcie_reset_at_core;
  bit [1:0]                core_reset_at_pcie;
  bit [1:0]                pcie_ack_at_core;
  bit [1:0]                core_ack_at_pcie;
  bit [5:0]                core_history;
  bit                      core_ack;
  bit                      core_hold;
  bit                      core_cleared;
  bit [5:0]                pcie_history;
  bit                      pcie_ack;
  bit                      pcie_hold;
  bit                      pcie_port_hold;
  bit                      pcie_cleared;

  // ATS SIDE, CLK_PCIE
  bit [1:0]                rx_held;
  bit                      rx_ready;
  bit [101:0]              rx_head;
  bit [101:0]              rx_spare;
  bit                      head_use;                  // completion passed on, or dropped with a release
  bit                      head_late;                 // used as a release
  bit                      spare_use;
  bit                      spare_late;
  bit                      notice_turn;
  bit [4:0]                record_itag [RECORDS];
  bit [15:0]               record_requester [RECORDS];
  bit [5:0]                record_write;
  bit [5:0]                record_answer;
  bit [5:0]                record_read;
  bit [1:0]                out_count;
  bit                      tx_valid;
  bit [ATS_BITS-1:0]       tx_pin;
  bit                      pin_request;
  bit [ATS_BITS-1:0]       spare_message;
  bit                      spare_request;
  bit                      sent;
  bit [ENTRY_BITS-1:0]     sent_tag;
  set_t                    tag_mask;
  bit [3:0]                scale_sync [2];
  bit [3:0]                scale_seen;
  bit [3:0]                scale;
  bit [TICK_STAGES-1:0]    tick_half;
  bit [TICK_STAGES:0]      tick_pulse;
  bit                      tick;
  bit [2:0]                tag_state [ENTRIES];
  bit [1:0]                tag_age [ENTRIES];
  set_t                    long_hold;
  bit                      timeout_pick;
  bit                      release_pick;
  bit [ENTRY_BITS-1:0]     timeout_tag;
  bit [ENTRY_BITS-1:0]     release_tag;

  // LOOP BOUNDS
  // The loops over banks, slots and entries take their bounds from variables,
  // so that Verilator keeps them rolled. Unrolled, the model's C++ takes the
  // compiler a quarter of an hour.
  int                      bank_count;
  int                      slot_count;
  int                      entry_count;
  int                      set_bits;

  // COMPARISON
  bit                      core_armed;
  bit                      pcie_armed;
  int                      core_low_edges;
  int                      pcie_low_edges;
  bit                      egress_first;
  longint                  core_edge_count;
  longint                  pcie_edge_count;
  int                      mismatches;

  initial begin
    bank_count = BANKS;
    slot_count = SLOTS;
    entry_count = ENTRIES;
    set_bits = 64;
    core_armed = 0;
    pcie_armed = 0;
    core_low_edges = 0;
    pcie_low_edges = 0;
    egress_first = 1;
    core_edge_count = 0;
    pcie_edge_count = 0;
    mismatches = 0;
  end

  // FUNCTIONS
  function automatic int lowest(set_t bits);
    for (int i = 0; i < set_bits; i++) if (bits[i]) return i;
    return -1;
  endfunction

  function automatic int count_ones(set_t bits);
    int n;
    n = 0;
    for (int i = 0; i < set_bits; i++) n += int'(bits[i]);
    return n;
  endfunction

  function automatic bit [3:0] gray_of(bit [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic bit [3:0] binary_of(bit [3:0] gray);
    bit [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic bit [VPAGE_BITS-1:0] span_mask(bit [SPAN_BITS-1:0] span);
    return {VPAGE_BITS{1'b1}} << span;
  endfunction

  // Two-entry stage: next state for one edge
  function automatic stage_t stage_next(stage_t s, bit run, bit in_valid, beat_t in_beat, bit out_ready);
    stage_t n;
    bit accept;
    bit advance;
    n = s;
    accept = in_valid & s.ready;
    advance = !s.main_valid | out_ready;

    // payload and header registers have no reset
    if (advance & (s.spare_valid | accept)) begin
      n.main.hdr = s.spare_valid ? s.spare.hdr : in_beat.hdr;
      n.main.data = s.spare_valid ? s.spare.data : in_beat.data;
    end
    if (s.ready) begin
      n.spare.hdr = in_beat.hdr;
      n.spare.data = in_beat.data;
    end

    // control, with the bank and last flag cleared while empty
    if (!run) begin
      n.main_valid = 0;
      n.spare_valid = 0;
      n.ready = 0;
      {n.main.bank, n.main.last} = '0;
      {n.spare.bank, n.spare.last} = '0;
      return n;
    end
    if (advance) begin
      n.main_valid = s.spare_valid | accept;
      n.spare_valid = 0;
      n.ready = 1;
      if (s.spare_valid) {n.main.bank, n.main.last} = {s.spare.bank, s.spare.last};
      else if (accept) {n.main.bank, n.main.last} = {in_beat.bank, in_beat.last};
      else {n.main.bank, n.main.last} = '0;
    end else if (accept) begin
      n.spare_valid = 1;
      n.ready = 0;
    end else begin
      n.ready = !s.spare_valid;
    end
    if (s.ready) {n.spare.bank, n.spare.last} = {in_beat.bank, in_beat.last};
    return n;
  endfunction

  function automatic bit covers_head(key_t key);
    return (head.any_pasid || key.pasid == head.pasid) && ((key.page ^ head.page) & span_mask(head.span)) == '0;
  endfunction

  // MISMATCH REPORT
  function automatic void mismatch(string clock, longint edge_number, string port, string got, string expected);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      bench_fail($sformatf("cycle model: %s edge %0d: %s is %s, expected %s", clock, edge_number, port, got, expected));
    end else if (mismatches == SHOWN_MISMATCHES + 1) begin
      bench_fail("cycle model: further mismatches not shown");
    end
  endfunction

  // CLK_CORE SIDE
  always @(posedge clk_core) begin : core_edge
    bit                   run;
    bit                   xlat_hold;
    bit                   xlat_pcie_reset;
    // egress
    bit                   e_valid [BANKS];
    beat_t                e_beat [BANKS];
    bit                   head_ready [BANKS];
    bit                   east_select_right;
    bit                   east_merged_valid;
    beat_t                east_merged_beat;
    bit                   east_transfer;
    bit                   east_ready;
    bit [2:0]             final_choice;
    bit [2:0]             final_grant;
    bit                   final_valid;
    beat_t                final_beat;
    bit                   final_transfer;
    bit                   pick_upper;
    bit                   pick_east;
    bit                   taken [BANKS];
    bit [3:0]             held_next [BANKS];
    bit                   done_all [BANKS];
    bit                   all_done;
    bit                   drained;
    // top ingress
    in_beat_t             pin_in;
    bit                   beat_valid;
    in_beat_t             beat;
    bit                   configuration;
    bit [1:0]             opcode;
    bit [QUEUE_BITS-1:0]  config_queue;
    bit [1:0]             config_bank;
    bit [1:0]             table_bank;
    bit [1:0]             old_bank;
    bit [1:0]             target;
    bit                   column_free;
    bit                   holding;
    bit                   steer;
    bit                   apply;
    bit                   move;
    bit                   pin_accept;
    bit                   pin_advance;
    // xlat
    bit [BANKS-1:0]       lk_valid;
    bit [BANKS-1:0]       taken_lookup;
    bit [BANKS-1:0]       waiting;
    bit [BANKS-1:0]       ready_pick;
    bit [1:0]             round_served;
    bit                   found;
    int                   lookups_ahead;
    bit [3:0]             tx_level;
    bit                   tx_full;
    bit                   ready_allowed;
    bit                   compare_valid;
    key_t                 compare_key;
    bit [SLOT_BITS-1:0]   compare_slot;
    bit [1:0]             compare_bank;
    set_t                 compare_match;
    set_t                 entry_free;
    set_t                 entry_pending;
    set_t                 match_now;
    bit                   forward;
    bit                   hit;
    bit                   allocate;
    bit [ENTRY_BITS-1:0]  join_entry;
    bit [ENTRY_BITS-1:0]  allocate_entry;
    bit [ENTRY_BITS-1:0]  decide_entry;
    bit                   allocate_stale;
    bit                   allocate_closed;
    bit                   rx_empty;
    rx_t                  rx_data;
    bit                   head_open;
    bit                   head_entry_go;
    bit                   inv_go;
    bit                   all_go;
    bit                   head_load;
    set_t                 inv_stale;
    bit                   request_write;
    bit                   done_write;
    bit                   tx_write;
    tx_t                  tx_data;
    xm_t                  join_message;
    xm_t                  head_message;
    bit                   head_message_valid;
    int                   new_count;
    xm_t                  first_message;
    bit                   out_load;
    xm_t                  out_message;
    bit                   push_first;
    bit                   push_second;
    bit [2:0]             push_index;
    bit                   core_sees_pcie_reset;
    bit                   core_own_zero;
    bit                   core_zero;
    int                   first_free;
    int                   second_free;
    set_t                 rest;
    bit [1:0]             state_next;

    core_edge_count++;
    run = core_chain[3];

    // COMPARE THE PORTS
    if (core_armed) begin
      if (ing_ready !== pin_ready) begin
        mismatch("clk_core", core_edge_count, "ing_ready", $sformatf("%b", ing_ready), $sformatf("%b", pin_ready));
      end
      if (egr_valid !== egress_stage.main_valid) begin
        mismatch("clk_core", core_edge_count, "egr_valid", $sformatf("%b", egr_valid),
                 $sformatf("%b", egress_stage.main_valid));
      end else if (egress_stage.main_valid) begin
        if (egr_last !== egress_stage.main.last) begin
          mismatch("clk_core", core_edge_count, "egr_last", $sformatf("%b", egr_last),
                   $sformatf("%b", egress_stage.main.last));
        end
        if (egr_data !== egress_stage.main.data) begin
          mismatch("clk_core", core_edge_count, "egr_data", $sformatf("%h", egr_data[63:0]),
                   $sformatf("%h (low 64 bits)", egress_stage.main.data[63:0]));
        end
        if (egress_first && egr_hdr !== egress_stage.main.hdr) begin
          mismatch("clk_core", core_edge_count, "egr_hdr", $sformatf("%h", egr_hdr),
                   $sformatf("%h", egress_stage.main.hdr));
        end
      end
    end
    if (!run) egress_first = 1;
    else if (egress_stage.main_valid && egr_ready === 1'b1) egress_first = egress_stage.main.last;

    // RESET DISTRIBUTION
    // The port flops take their reset at the fifth edge with the pin low, so
    // the ports are compared from the edge after it.
    core_chain <= {core_chain[2:0], rst_core_n === 1'b1};
    core_low_edges = rst_core_n === 1'b1 ? 0 : core_low_edges + 1;
    if (core_low_edges >= 5) core_armed = 1;

    // RESET HANDSHAKE, CLK_CORE SIDE
    core_sees_pcie_reset = !pcie_reset_at_core[1];
    core_own_zero = !run && (&core_history) && pcie_ack_at_core[1];
    core_zero = core_hold && (core_own_zero || core_sees_pcie_reset);
    pcie_reset_at_core <= {pcie_reset_at_core[0], pcie_chain[3]};
    pcie_ack_at_core <= {pcie_ack_at_core[0], pcie_ack};
    core_history <= {core_history[4:0], !run};
    core_ack <= core_sees_pcie_reset;
    core_hold <= !run || core_sees_pcie_reset || !core_cleared;
    if (!run) begin
      if (core_zero) core_cleared <= 1;
      else if (!core_history[5]) core_cleared <= 0;
    end
    xlat_hold = core_hold;
    xlat_pcie_reset = core_sees_pcie_reset;
    tag_mask_sync[0] <= tag_mask;
    tag_mask_sync[1] <= tag_mask_sync[0];
    rx_write_gray_sync[0] <= rx_write_gray;
    rx_write_gray_sync[1] <= rx_write_gray_sync[0];
    tx_read_gray_sync[0] <= tx_read_gray;
    tx_read_gray_sync[1] <= tx_read_gray_sync[0];
    scale_core <= timeout_scale;

    // EGRESS MERGES
    for (int b = 0; b < bank_count; b++) begin
      e_valid[b] = buffer_occupied[b];
      e_beat[b] = buffer_entry[b][buffer_read[b]];
      e_beat[b].bank = 2'(b);
      head_ready[b] = 0;
    end

    // east merge of banks 1 and 3, into the east stage
    if (east_locked) east_select_right = east_owner_right;
    else if (e_valid[1] && e_valid[3]) east_select_right = east_prefer_right;
    else east_select_right = e_valid[3];
    east_merged_valid = east_select_right ? e_valid[3] : e_valid[1];
    east_merged_beat = east_select_right ? e_beat[3] : e_beat[1];
    head_ready[1] = east_stage.ready & !east_select_right;
    head_ready[3] = east_stage.ready & east_select_right;
    east_transfer = east_merged_valid & east_stage.ready;

    // final merge of banks 0 and 2 with the east stage
    pick_upper = e_valid[2] & (!e_valid[0] | final_prefer_upper);
    pick_east = east_stage.main_valid & (!(e_valid[0] | e_valid[2]) | final_prefer_east);
    final_choice[2] = pick_east;
    final_choice[1] = !pick_east & pick_upper;
    final_choice[0] = !pick_east & !pick_upper & e_valid[0];
    final_grant = final_locked ? final_owner : final_choice;
    final_valid = |(final_grant & {east_stage.main_valid, e_valid[2], e_valid[0]});
    final_beat = '0;
    if (final_grant[0]) final_beat = final_beat | e_beat[0];
    if (final_grant[1]) final_beat = final_beat | e_beat[2];
    if (final_grant[2]) final_beat = final_beat | east_stage.main;
    head_ready[0] = egress_stage.ready & final_grant[0];
    head_ready[2] = egress_stage.ready & final_grant[1];
    east_ready = egress_stage.ready & final_grant[2];
    final_transfer = final_valid & egress_stage.ready;

    for (int b = 0; b < bank_count; b++) begin
      taken[b] = egress_stage.main_valid && egr_ready === 1'b1 && egress_stage.main.bank == 2'(b);
    end

    if (!run) begin
      east_locked <= 0;
      east_owner_right <= 0;
      east_prefer_right <= 0;
      final_locked <= 0;
      final_owner <= 0;
      final_prefer_upper <= 0;
      final_prefer_east <= 0;
    end else begin
      if (east_transfer) begin
        east_locked <= !east_merged_beat.last;
        east_owner_right <= east_select_right;
        if (!east_locked) east_prefer_right <= !east_select_right;
      end
      if (final_transfer) begin
        final_locked <= !final_beat.last;
        final_owner <= final_grant;
        if (!final_locked) begin
          final_prefer_east <= !final_grant[2];
          if (!final_grant[2]) final_prefer_upper <= final_grant[0];
        end
      end
    end
    east_stage <= stage_next(east_stage, run, east_merged_valid, east_merged_beat, east_ready);
    egress_stage <= stage_next(egress_stage, run, final_valid, final_beat, egr_ready === 1'b1);

    // BUFFERS
    for (int b = 0; b < bank_count; b++) begin
      bit pop;
      int level_next;
      pop = buffer_occupied[b] & head_ready[b];
      level_next = buffer_level[b] + int'(out_valid[b]) - int'(pop);
      if (out_valid[b]) begin
        buffer_entry[b][buffer_write[b]] <= '{bank: 2'(0), last: out_last[b], hdr: out_hdr[b], data: out_data[b]};
      end
      if (!run) begin
        buffer_write[b] <= 0;
        buffer_read[b] <= 0;
        buffer_level[b] <= 0;
        buffer_occupied[b] <= 0;
        out_credit[b] <= 0;
      end else begin
        if (out_valid[b]) buffer_write[b] <= (buffer_write[b] + 1) % BUFFER_BEATS;
        if (pop) buffer_read[b] <= (buffer_read[b] + 1) % BUFFER_BEATS;
        buffer_level[b] <= level_next;
        buffer_occupied[b] <= level_next != 0;
        out_credit[b] <= pop;
      end
    end

    // BEAT TRACKER
    all_done = 1;
    drained = 1;
    for (int b = 0; b < bank_count; b++) begin
      held_next[b] = held[b] + 4'(out_valid[b]) - 4'(counted[b]);
      done_all[b] = done_seen[b] | inv_done[b];
      all_done &= done_all[b];
      drained &= remaining[b] == 0;
    end
    if (!run) begin
      for (int b = 0; b < bank_count; b++) begin
        held[b] <= 0;
        counted[b] <= 0;
        done_seen[b] <= 0;
        remaining[b] <= 0;
      end
      draining <= 0;
      inv_clear <= 0;
    end else begin
      for (int b = 0; b < bank_count; b++) begin
        held[b] <= held_next[b];
        counted[b] <= taken[b];
      end
      inv_clear <= 0;
      if (all_done && !draining) begin
        for (int b = 0; b < bank_count; b++) begin
          done_seen[b] <= 0;
          remaining[b] <= held_next[b];
        end
        draining <= 1;
      end else begin
        for (int b = 0; b < bank_count; b++) begin
          done_seen[b] <= done_all[b];
          if (counted[b] && remaining[b] != 0) remaining[b] <= remaining[b] - 1;
        end
        if (draining && drained) begin
          draining <= 0;
          inv_clear <= 1;
        end
      end
    end

    // TOP INGRESS
    pin_in = '{last: ing_last === 1'b1, hdr: ing_hdr, data: ing_data};
    beat_valid = pin_main_valid;
    beat = pin_main;
    configuration = !message_open & beat.hdr[IH_KIND];
    opcode = beat.data[CFG_OPCODE +: 2];
    config_queue = beat.data[CFG_QUEUE +: QUEUE_BITS];
    config_bank = beat.data[CFG_BANK +: 2];
    table_bank = steering[beat.hdr[IH_QUEUE +: QUEUE_BITS]];
    old_bank = steering[config_queue];
    target = message_open ? message_bank : table_bank;
    column_free = 1;
    for (int b = 0; b < bank_count; b++) if (column_valid[b] && !in_ready[b]) column_free = 0;
    holding = hold_state != 0;
    steer = beat_valid & !configuration & !holding & column_free;
    apply = beat_valid & configuration & !holding;
    move = apply & (opcode == CFG_STEER) & (old_bank != config_bank);

    // pin stage
    pin_accept = ing_valid === 1'b1 && pin_ready;
    pin_advance = !pin_main_valid | steer | apply;
    if (!run) begin
      pin_main_valid <= 0;
      pin_spare_valid <= 0;
      pin_ready <= 0;
      pin_main.last <= 0;
      pin_spare.last <= 0;
    end else begin
      if (pin_advance) begin
        pin_main_valid <= pin_spare_valid | pin_accept;
        pin_spare_valid <= 0;
        pin_ready <= 1;
        pin_main.last <= pin_spare_valid ? pin_spare.last : (pin_accept ? pin_in.last : 1'b0);
      end else if (pin_accept) begin
        pin_spare_valid <= 1;
        pin_ready <= 0;
      end else begin
        pin_ready <= !pin_spare_valid;
      end
      if (pin_ready) pin_spare.last <= pin_in.last;
    end
    if (pin_advance & (pin_spare_valid | pin_accept)) begin
      pin_main.hdr <= pin_spare_valid ? pin_spare.hdr : pin_in.hdr;
      pin_main.data <= pin_spare_valid ? pin_spare.data : pin_in.data;
    end
    if (pin_ready) begin
      pin_spare.hdr <= pin_in.hdr;
      pin_spare.data <= pin_in.data;
    end

    // steering table and configuration registers
    if (!run) begin
      for (int q = 0; q < QUEUES; q++) steering[q] <= 2'(q);
      retry_budget <= RETRY_BITS'(3);
      timeout_scale <= 4'd12;
      message_open <= 0;
      message_bank <= 0;
      column_valid <= '0;
      column_last <= 0;
    end else begin
      if (apply && opcode == CFG_STEER) steering[config_queue] <= config_bank;
      if (apply && opcode == CFG_RETRY) retry_budget <= beat.data[CFG_BUDGET +: RETRY_BITS];
      if (apply && opcode == CFG_TIMEOUT) timeout_scale <= beat.data[CFG_SCALE +: 4];
      if (steer) begin
        message_open <= !beat.last;
        message_bank <= target;
      end
      if (column_free) begin
        for (int b = 0; b < bank_count; b++) column_valid[b] <= steer && target == 2'(b);
        column_last <= steer & beat.last;
      end
    end
    if (column_free & beat_valid) begin
      column_hdr <= beat.hdr[ING_HDR_BITS-1:1];
      column_data <= beat.data;
    end

    // steering change hold
    if (!run) begin
      hold_state <= 0;
      hold_bank <= 0;
      hold_timer <= 0;
      hold_count <= 0;
      query_queue <= 0;
    end else begin
      case (hold_state)
        2'd0: begin
          hold_timer <= 3'd4;
          if (apply) begin
            hold_bank <= old_bank;
            query_queue <= config_queue;
          end
          if (move) hold_state <= 2'd1;
        end
        2'd1: begin
          if (column_valid[hold_bank]) hold_timer <= 3'd4;
          else if (hold_timer != 0) hold_timer <= hold_timer - 1;
          else if (!qry_busy[hold_bank]) begin
            hold_state <= 2'd2;
            hold_timer <= 3'd4;
          end
        end
        2'd2: begin
          if (hold_timer != 0) hold_timer <= hold_timer - 1;
          else begin
            hold_state <= 2'd3;
            hold_count <= held_next[hold_bank];
          end
        end
        default: begin
          if (hold_count == 0) hold_state <= 2'd0;
          else if (counted[hold_bank]) hold_count <= hold_count - 1;
        end
      endcase
    end

    // BANKS
    for (int b = 0; b < bank_count; b++) begin
      bit                   beat_in;
      bit                   beat_first;
      bit [SLOT_BITS-1:0]   beat_slot;
      bit [1:0]             beat_index;
      set_t                 free;
      int                   free_total;
      int                   alloc_index;
      bit                   alloc;
      bit [QUEUE_BITS-1:0]  alloc_queue;
      bit [1:0]             alloc_beats;
      bit [ACCESS_BITS-1:0] alloc_access;
      bit [PASID_BITS-1:0]  alloc_pasid;
      bit [VA_BITS-1:0]     alloc_va;
      bit                   read_en;
      bit                   wq_pop;
      bit                   wq_clear;
      int                   fill_slot;
      bit [1:0]             picked_beats;
      bit [1:0]             remain;
      bit                   more;
      bit                   beat_credit;
      bit                   start_ok;
      bit                   last_read;
      bit [SLOT_BITS-1:0]   read_slot;
      bit [1:0]             read_beat;
      int                   finish_slot;
      set_t                 ready_set;
      set_t                 present;
      set_t                 sending;
      set_t                 pending;
      set_t                 eligible;
      set_t                 pick;
      int                   pick_slot;
      bit                   pick_any;
      bit                   join_valid;
      bit                   complete_valid;
      bit                   invalidate_valid;
      bit [1:0]             abort_status;
      bit [PASID_BITS-1:0]  compare_pasid;
      bit [VPAGE_BITS-1:0]  compare_page;
      bit [VPAGE_BITS-1:0]  compare_mask;
      set_t                 share;
      bit [ENTRY_BITS-1:0]  share_entry;
      bit                   share_keep;
      bit                   share_lost_any;
      bit                   busy_queue;
      set_t                 lookup_take;
      set_t                 search;
      int                   candidate;
      bit                   take;
      bit                   port_valid;
      bit                   write_port_set;
      bit                   write_other_set;
      bit                   write_a;
      bit                   write_b;
      bit                   lk_sent;
      int                   count_ahead;
      bit                   first_after;
      bit                   first_possible;
      int                   slots_needed;
      bit                   slots_ok;
      bit                   inv_fire;
      set_t                 finish_set;
      bit                   credit_ok_any;

      // ingress input register
      beat_in = bi_valid_pin[b] & bi_ready_sampled[b];
      beat_first = beat_in & bi_expect_first[b];
      free = '0;
      for (int i = 0; i < slot_count; i++) free[i] = slot_state[b][i] == FREE;
      free_total = count_ones(free);
      alloc_index = lowest(free);
      if (alloc_index < 0) alloc_index = 0;
      alloc = beat_first && free != '0;
      beat_slot = bi_expect_first[b] ? SLOT_BITS'(alloc_index) : bi_slot[b];
      beat_index = bi_expect_first[b] ? 2'd0 : bi_beat[b] + 2'd1;
      alloc_queue = bi_hdr[b][IH_QUEUE - 1 +: QUEUE_BITS];
      alloc_beats = bi_hdr[b][IH_BEATS - 1 +: 2];
      alloc_access = bi_hdr[b][IH_ACCESS - 1 +: ACCESS_BITS];
      alloc_pasid = bi_hdr[b][IH_PASID - 1 +: PASID_BITS];
      alloc_va = bi_hdr[b][IH_VA - 1 +: VA_BITS];

      // egress read sequence
      read_en = picked_any[b] | issue[b];
      wq_pop = wq_count[b] != 0 && !read_en;
      wq_clear = wq_count[b] == 0 || (wq_count[b] == 1 && !read_en);
      fill_slot = (wq_pop && wq_last[b][wq_head[b]]) ? int'(wq_slot[b][wq_head[b]]) : -1;
      picked_beats = picked_any[b] ? ((slot_status[b][picked_slot[b]] == STATUS_OK) ? slot_beats[b][picked_slot[b]] : 2'd0) : 2'd0;
      remain = picked_beats | seq_remain[b];
      more = remain != 0;
      beat_credit = more && credits[b] > 0;
      start_ok = !more && wq_clear;
      last_read = read_en && !more;
      read_slot = picked_any[b] ? picked_slot[b] : seq_slot[b];
      read_beat = picked_any[b] ? 2'd0 : seq_beat[b];
      finish_slot = last_read ? int'(read_slot) : -1;
      finish_set = '0;
      if (finish_slot >= 0) finish_set[finish_slot] = 1;

      // scheduler
      ready_set = '0;
      present = '0;
      sending = '0;
      pending = '0;
      for (int i = 0; i < slot_count; i++) begin
        ready_set[i] = slot_state[b][i] == TRANSLATED || slot_state[b][i] == ABORTED;
        present[i] = slot_state[b][i] != FREE && slot_state[b][i] != SENDING;
        sending[i] = slot_state[b][i] == SENDING;
        pending[i] = slot_state[b][i] == PENDING;
      end
      eligible = '0;
      for (int i = 0; i < slot_count; i++) begin
        if (ready_set[i]) eligible[i] = (older[b][i] & same_queue[b][i]) == '0;
      end
      pick = '0;
      pick_slot = -1;
      for (int i = 0; i < slot_count && start_ok && eligible != '0; i++) begin
        bit credit_ok;
        credit_ok = eco ? credits[b] > int'((slot_status[b][i] == STATUS_OK) ? slot_beats[b][i] : 2'd0) : credits[b] > 0;
        if (start_ok && credit_ok && eligible[i] && (older[b][i] & eligible) == '0) begin
          pick[i] = 1;
          pick_slot = i;
        end
      end
      pick_any = pick != '0;

      // translation messages
      join_valid = msg_valid[b] && msg_kind[b] == XM_JOIN;
      complete_valid = msg_valid[b] && msg_kind[b] == XM_COMPLETE;
      invalidate_valid = msg_valid[b] && msg_kind[b] == XM_INVALIDATE;
      abort_status = msg_status[b] == STATUS_TIMEOUT ? STATUS_TIMEOUT : STATUS_FAULT;
      compare_pasid = invalidate_valid ? msg_pasid[b] : alloc_pasid;
      compare_page = invalidate_valid ? msg_page[b] : alloc_va[VA_BITS-1:OFFSET_BITS];
      compare_mask = invalidate_valid ? span_mask(msg_span[b]) : '1;
      share = '0;
      share_entry = '0;
      for (int i = 0; i < slot_count && alloc; i++) begin
        share[i] = !invalidate_valid && slot_state[b][i] == WAITING && slot_pasid[b][i] == compare_pasid
                   && ((slot_page[b][i] ^ compare_page) & compare_mask) == '0 && slot_access[b][i] == alloc_access;
        if (share[i]) share_entry = share_entry | slot_entry[b][i];
      end
      share_keep = share != '0 && !(complete_valid && share_entry == msg_entry[b]);

      // lookup candidate
      search = pending & lk_after[b];
      if (search == '0) search = pending;
      candidate = lowest(search);
      take = pending != '0 && !(lk_a_valid[b] && lk_b_valid[b]);
      lookup_take = '0;
      if (take) lookup_take[candidate] = 1;

      // slot updates
      busy_queue = 0;
      for (int i = 0; i < slot_count; i++) begin
        bit [2:0] state;
        bit [2:0] next;
        bit       joined;
        bit       completed;
        bit       granted;
        bit       pasid_equal;
        bit       page_equal;
        bit       covered;
        bit       spent;
        bit       share_lost;
        bit       alloc_here;
        state = slot_state[b][i];
        alloc_here = alloc && alloc_index == i;
        if (state == FREE && !alloc_here) continue;
        joined = join_valid && msg_slot[b] == SLOT_BITS'(i) && state == SENT;
        completed = complete_valid && state == WAITING && slot_entry[b][i] == msg_entry[b];
        granted = msg_status[b] == STATUS_OK && (slot_access[b][i] & ~msg_grant[b]) == '0;
        pasid_equal = slot_pasid[b][i] == compare_pasid;
        page_equal = ((slot_page[b][i] ^ compare_page) & compare_mask) == '0;
        covered = invalidate_valid && (state == WAITING || state == TRANSLATED)
                  && (msg_all[b] || ((msg_any_pasid[b] || pasid_equal) && page_equal));
        spent = slot_retry[b][i] >= slot_budget[b];
        share_lost = invalidate_valid || (complete_valid && slot_entry[b][i] == msg_entry[b]);
        if (state != FREE && slot_queue[b][i] == slot_query[b]) busy_queue = 1;
        next = state;
        if (finish_set[i]) next = FREE;
        else if (alloc_here) next = FILLING;
        else if (fill_slot == i) next = (slot_shared[b][i] && !share_lost) ? WAITING : PENDING;
        else if (lookup_take[i]) next = SENT;
        else if (joined) next = WAITING;
        else if (completed) next = granted ? TRANSLATED : ABORTED;
        else if (covered) next = spent ? ABORTED : PENDING;
        if (pick[i]) next = SENDING;
        if (!run) next = FREE;
        slot_state[b][i] <= next;
        if (alloc_here) begin
          slot_queue[b][i] <= alloc_queue;
          slot_beats[b][i] <= alloc_beats;
          slot_access[b][i] <= alloc_access;
          slot_pasid[b][i] <= alloc_pasid;
          slot_page[b][i] <= alloc_va[VA_BITS-1:OFFSET_BITS];
          slot_entry[b][i] <= share_entry;
          slot_shared[b][i] <= share_keep;
          slot_retry[b][i] <= 0;
          slot_status[b][i] <= STATUS_OK;
        end else begin
          if (joined) slot_entry[b][i] <= msg_entry[b];
          if (share_lost) slot_shared[b][i] <= 0;
          if (completed) slot_status[b][i] <= granted ? STATUS_OK : abort_status;
          else if (covered) begin
            slot_retry[b][i] <= slot_retry[b][i] + 1;
            if (spent) slot_status[b][i] <= STATUS_RETRIES;
          end
        end
        if (completed && granted) slot_ppage[b][i] <= msg_ppage[b];
      end

      // message input registers
      msg_valid[b] <= run && xm_valid[b];
      msg_kind[b] <= xm_message.kind;
      msg_slot[b] <= xm_message.payload[0 +: SLOT_BITS];
      msg_entry[b] <= xm_message.entry;
      msg_status[b] <= xm_message.payload[0 +: 2];
      msg_ppage[b] <= xm_message.payload[2 +: PPAGE_BITS];
      msg_grant[b] <= xm_message.payload[2 + PPAGE_BITS +: ACCESS_BITS];
      msg_pasid[b] <= xm_message.payload[0 +: PASID_BITS];
      msg_page[b] <= xm_message.payload[PASID_BITS +: VPAGE_BITS];
      msg_span[b] <= xm_message.payload[PASID_BITS + VPAGE_BITS +: SPAN_BITS];
      msg_any_pasid[b] <= xm_message.payload[PAYLOAD_BITS-2];
      msg_all[b] <= xm_message.payload[PAYLOAD_BITS-1];
      slot_budget[b] <= retry_budget;
      slot_query[b] <= query_queue;
      qry_busy[b] <= run && busy_queue;

      // invalidation done
      inv_fire = inv_pending[b] && inv_wait[b] == '0;
      if (!run) begin
        inv_wait[b] <= '0;
        inv_pending[b] <= 0;
        inv_done[b] <= 0;
      end else begin
        if (invalidate_valid) inv_wait[b] <= (inv_wait[b] | sending | pick) & ~finish_set;
        else inv_wait[b] <= inv_wait[b] & ~finish_set;
        inv_pending[b] <= invalidate_valid || (inv_pending[b] && !inv_fire);
        inv_done[b] <= inv_fire;
      end

      // age and same-queue matrices
      for (int i = 0; i < slot_count && (!run || alloc || pick_any); i++) begin
        set_t row;
        if (!run) older[b][i] <= '0;
        else if (alloc && alloc_index == i) begin
          row = present & ~pick;
          row[i] = 0;
          older[b][i] <= row;
        end else older[b][i] <= older[b][i] & ~pick;
        if (alloc && alloc_index == i) begin
          row = '0;
          for (int j = 0; j < slot_count; j++) row[j] = present[j] && slot_queue[b][j] == alloc_queue && j != i;
          same_queue[b][i] <= row;
        end
      end

      // credits
      if (!run) credits[b] <= BUFFER_BEATS;
      else if (out_credit[b]) credits[b] <= (pick_any || beat_credit) ? credits[b] : (credits[b] < BUFFER_BEATS ? credits[b] + 1 : credits[b]);
      else credits[b] <= (pick_any || beat_credit) ? credits[b] - 1 : credits[b];

      // egress sequence and output registers
      if (!run) begin
        picked_any[b] <= 0;
        picked_slot[b] <= 0;
        issue[b] <= 0;
        seq_slot[b] <= 0;
        seq_beat[b] <= 0;
        seq_remain[b] <= 0;
        be_valid[b] <= 0;
        be_first[b] <= 0;
        be_last[b] <= 0;
        out_valid[b] <= 0;
        out_last[b] <= 0;
      end else begin
        picked_any[b] <= pick_any;
        picked_slot[b] <= pick_any ? SLOT_BITS'(pick_slot) : 0;
        issue[b] <= beat_credit;
        seq_slot[b] <= read_slot;
        seq_remain[b] <= remain - 2'(beat_credit);
        if (read_en) seq_beat[b] <= read_beat + 2'd1;
        be_valid[b] <= read_en;
        be_first[b] <= picked_any[b];
        be_last[b] <= last_read;
        out_valid[b] <= be_valid[b];
        out_last[b] <= be_valid[b] & be_last[b];
      end
      if (picked_any[b]) begin
        be_status[b] <= slot_status[b][picked_slot[b]];
        be_beats[b] <= picked_beats;
        be_ppage[b] <= slot_ppage[b][picked_slot[b]];
        record_slot[b] <= picked_slot[b];
      end
      if (read_en) read_data[b] <= payload[b][read_slot][read_beat];
      if (be_valid[b]) out_data[b] <= read_data[b];
      if (be_valid[b] && be_first[b]) begin
        bit [EGR_HDR_BITS-1:0] header;
        header = '0;
        header[EH_STATUS +: 2] = be_status[b];
        header[EH_QUEUE +: QUEUE_BITS] = record_queue[b][record_slot[b]];
        header[EH_BEATS +: 2] = be_beats[b];
        header[EH_BYTES +: 6] = record_bytes[b][record_slot[b]];
        header[EH_ACCESS +: ACCESS_BITS] = record_access[b][record_slot[b]];
        header[EH_PA +: PA_BITS] = (be_status[b] == STATUS_OK) ? {be_ppage[b], record_offset[b][record_slot[b]]} : '0;
        out_hdr[b] <= header;
      end

      // write queue and payload writes
      if (beat_in) begin
        wq_data[b][wq_tail[b]] <= bi_data[b];
        wq_slot[b][wq_tail[b]] <= beat_slot;
        wq_beat[b][wq_tail[b]] <= beat_index;
        wq_last[b][wq_tail[b]] <= bi_last[b];
      end
      if (wq_pop) payload[b][wq_slot[b][wq_head[b]]][wq_beat[b][wq_head[b]]] <= wq_data[b][wq_head[b]];
      if (alloc) begin
        record_queue[b][alloc_index] <= alloc_queue;
        record_bytes[b][alloc_index] <= bi_hdr[b][IH_BYTES - 1 +: 6];
        record_access[b][alloc_index] <= alloc_access;
        record_offset[b][alloc_index] <= alloc_va[OFFSET_BITS-1:0];
      end
      if (!run) begin
        wq_head[b] <= 0;
        wq_tail[b] <= 0;
        wq_count[b] <= 0;
      end else begin
        if (beat_in) wq_tail[b] <= wq_tail[b] + 1;
        if (wq_pop) wq_head[b] <= wq_head[b] + 1;
        wq_count[b] <= wq_count[b] + 4'(beat_in) - 4'(wq_pop);
      end

      // input register, stream position and in_ready
      if (in_ready[b]) begin
        bi_data[b] <= column_data;
        bi_hdr[b] <= column_hdr;
        bi_last[b] <= column_last;
      end
      count_ahead = int'(wq_count[b]) + int'(beat_in) + int'(in_ready[b]) - int'(wq_pop);
      first_after = beat_in ? bi_last[b] : bi_expect_first[b];
      first_possible = in_ready[b] || first_after;
      slots_needed = int'(beat_first) + int'(in_ready[b] && first_after);
      slots_ok = free_total > slots_needed;
      if (!run) begin
        bi_valid_pin[b] <= 0;
        bi_ready_sampled[b] <= 0;
        bi_expect_first[b] <= 1;
        bi_slot[b] <= 0;
        bi_beat[b] <= 0;
        in_ready[b] <= 0;
      end else begin
        bi_valid_pin[b] <= column_valid[b];
        bi_ready_sampled[b] <= in_ready[b];
        if (beat_in) begin
          bi_expect_first[b] <= bi_last[b];
          bi_slot[b] <= beat_slot;
          bi_beat[b] <= beat_index;
        end
        in_ready[b] <= count_ahead < WQ_DEPTH && (slots_ok || !first_possible);
      end

      // lookup port
      port_valid = lk_select[b] ? lk_b_valid[b] : lk_a_valid[b];
      write_port_set = take && !port_valid;
      write_other_set = take && port_valid;
      write_a = lk_select[b] ? write_other_set : write_port_set;
      write_b = lk_select[b] ? write_port_set : write_other_set;
      lk_sent = port_valid && lk_ready[b];
      if (!run) begin
        lk_after[b] <= '0;
        lk_select[b] <= 0;
        lk_a_valid[b] <= 0;
        lk_b_valid[b] <= 0;
      end else begin
        if (take) begin
          set_t above;
          above = '0;
          for (int i = candidate + 1; i < slot_count; i++) above[i] = 1;
          lk_after[b] <= above;
        end
        if (lk_sent) lk_select[b] <= !lk_select[b];
        if (lk_sent && !lk_select[b]) lk_a_valid[b] <= 0;
        else if (write_a) lk_a_valid[b] <= 1;
        if (lk_sent && lk_select[b]) lk_b_valid[b] <= 0;
        else if (write_b) lk_b_valid[b] <= 1;
      end
      if (write_a) begin
        lk_a_key[b] <= '{pasid: slot_pasid[b][candidate], page: slot_page[b][candidate], access: slot_access[b][candidate]};
        lk_a_slot[b] <= SLOT_BITS'(candidate);
      end
      if (write_b) begin
        lk_b_key[b] <= '{pasid: slot_pasid[b][candidate], page: slot_page[b][candidate], access: slot_access[b][candidate]};
        lk_b_slot[b] <= SLOT_BITS'(candidate);
      end
      lk_valid[b] = port_valid;
    end

    // TRANSLATION TABLE: LOOKUP INPUT AND ROUND ROBIN
    taken_lookup = lk_valid & lk_ready;
    for (int b = 0; b < bank_count; b++) begin
      if (lk_ready[b]) begin
        in_key[b] <= lk_select[b] ? lk_b_key[b] : lk_a_key[b];
        in_slot[b] <= lk_select[b] ? lk_b_slot[b] : lk_a_slot[b];
      end
    end
    round_served = round_last;
    for (int b = 0; b < bank_count; b++) if (in_taken[b]) round_served = 2'(b);
    waiting = lk_valid_q & ~in_taken & ~lk_ready;
    ready_pick = '0;
    found = 0;
    for (int step = 1; step <= BANKS; step++) begin
      bit [1:0] bank;
      bank = round_served + 2'(step);
      if (waiting[bank] && !found) begin
        ready_pick[bank] = 1;
        found = 1;
      end
    end
    if (!found && (lk_ready & (in_taken | lk_valid_q)) != '0) ready_pick = lk_ready;
    else if (!found && lk_ready == '0) ready_pick[round_served + 2'd1] = 1;
    else if (!found) ready_pick = {lk_ready[BANKS-2:0], lk_ready[BANKS-1]};

    tx_level = tx_write_binary - binary_of(tx_read_gray_sync[1]);
    tx_full = tx_write_gray == {~tx_read_gray_sync[1][3:2], tx_read_gray_sync[1][1:0]};
    lookups_ahead = int'(decide_history[1]) + int'(decide_history[0]) + int'(decide_valid) + int'(in_taken != '0)
                  + int'(lk_ready != '0) + 1;
    ready_allowed = !xlat_hold && !xlat_pcie_reset && !done_pending && !inv_all_pending && free_count >= lookups_ahead
                    && int'(tx_level) + int'(decide_valid) + int'(in_taken != '0) + int'(lk_ready != '0) + 1 <= FIFO_DEPTH
                    && xmq_count <= 1;
    if (!run) begin
      lk_ready <= '0;
      round_last <= 0;
      in_taken <= '0;
      lk_valid_q <= '0;
    end else begin
      lk_ready <= ready_allowed ? ready_pick : '0;
      in_taken <= taken_lookup;
      lk_valid_q <= lk_valid;
      round_last <= round_served;
    end

    // COMPARE STAGE
    entry_free = '0;
    entry_pending = '0;
    for (int e = 0; e < entry_count; e++) begin
      entry_free[e] = entry_state[e] == ENTRY_FREE;
      entry_pending[e] = entry_state[e] == ENTRY_PENDING;
    end
    compare_valid = in_taken != '0;
    compare_key = '0;
    compare_slot = '0;
    compare_bank = '0;
    for (int b = 0; b < bank_count; b++) begin
      if (in_taken[b]) begin
        compare_key = compare_key | in_key[b];
        compare_slot = compare_slot | in_slot[b];
        compare_bank = compare_bank | 2'(b);
      end
    end
    compare_match = '0;
    for (int e = 0; e < entry_count && compare_valid; e++) compare_match[e] = entry_pending[e] && entry_key[e] == compare_key;

    // DECIDE STAGE
    match_now = decide_match & entry_pending;
    forward = decide_same_ahead && ahead_valid && entry_pending[ahead_entry];
    hit = match_now != '0 || forward;
    allocate = decide_valid && !hit;
    join_entry = '0;
    for (int e = 0; e < entry_count; e++) if (match_now[e]) join_entry = join_entry | ENTRY_BITS'(e);
    if (forward) join_entry = ahead_entry;
    allocate_entry = (ahead_allocate && candidate_first == ahead_entry) ? candidate_second : candidate_first;
    decide_entry = hit ? join_entry : allocate_entry;

    // MESSAGES FROM CLK_PCIE
    rx_empty = rx_read_gray == rx_write_gray_sync[1];
    rx_data = rx_storage[rx_read_binary[2:0]];
    head_open = head_valid && !xlat_hold && !xlat_pcie_reset && !inv_all_pending && xmq_count <= XMQ_DEPTH - 2;
    head_entry_go = head_open && head.kind != RX_INVALIDATE;
    inv_go = head_open && head.kind == RX_INVALIDATE && !inv_busy && !done_pending && inv_checked;
    head_load = !rx_empty && !xlat_hold && !xlat_pcie_reset && (!head_valid || head_entry_go || inv_go);
    all_go = inv_all_pending && !inv_busy && !xlat_hold && !xlat_pcie_reset && xmq_count <= XMQ_DEPTH - 2;
    allocate_closed = xlat_pcie_reset || xlat_hold;
    allocate_stale = allocate_closed || (inv_go && inv_covers_next);
    inv_stale = inv_covered;
    if (ahead_allocate && inv_covers_ahead) inv_stale[ahead_entry] = 1;

    if (!run) begin
      decide_valid <= 0;
      decide_history <= '0;
      ahead_valid <= 0;
      ahead_allocate <= 0;
    end else begin
      decide_valid <= compare_valid;
      decide_history <= {decide_history[0], decide_valid};
      ahead_valid <= decide_valid;
      ahead_allocate <= allocate;
    end
    decide_key <= compare_key;
    decide_slot <= compare_slot;
    decide_bank <= compare_bank;
    decide_match <= compare_match;
    decide_same_ahead <= decide_valid && decide_key == compare_key;
    ahead_entry <= decide_entry;

    // free entries
    first_free = lowest(entry_free);
    rest = entry_free;
    if (first_free >= 0) rest[first_free] = 0;
    second_free = lowest(rest);
    candidate_first <= first_free < 0 ? '0 : ENTRY_BITS'(first_free);
    candidate_second <= second_free < 0 ? '0 : ENTRY_BITS'(second_free);
    for (int g = 0; g < 4; g++) begin
      int sum;
      sum = 0;
      for (int i = 0; i < entry_count / 4; i++) sum += int'(entry_free[g * ENTRIES / 4 + i]);
      group_free[g] <= sum;
    end
    if (!run) free_count <= 0;
    else free_count <= group_free[0] + group_free[1] + group_free[2] + group_free[3];

    // entry table
    for (int e = 0; e < entry_count; e++) begin
      state_next = entry_state[e];
      if (allocate && allocate_entry == e) state_next = allocate_stale ? ENTRY_STALE : ENTRY_PENDING;
      if (head_entry_go && head.tag == e) begin
        case (head.kind)
          RX_COMPLETION: if (entry_state[e] != ENTRY_FREE) state_next = ENTRY_FREE;
          RX_TIMEOUT: if (entry_state[e] == ENTRY_PENDING) state_next = ENTRY_STALE;
          RX_RELEASE: if (entry_state[e] == ENTRY_STALE) state_next = ENTRY_FREE;
          default: ;
        endcase
      end
      if (entry_state[e] == ENTRY_PENDING && (xlat_pcie_reset || (inv_go && inv_stale[e]))) state_next = ENTRY_STALE;
      if (!run) state_next = tag_mask_sync[1][e] ? ENTRY_STALE : ENTRY_FREE;
      entry_state[e] <= state_next;
      if (allocate && allocate_entry == e) entry_key[e] <= decide_key;
      if (head_valid && head.kind == RX_INVALIDATE) inv_covered[e] <= entry_pending[e] && covers_head(entry_key[e]);
    end
    if (!run) core_mask <= '0;
    else core_mask <= ~entry_free;

    // head of the FIFO from clk_pcie
    if (!run || xlat_pcie_reset) head_valid <= 0;
    else if (head_load) head_valid <= 1;
    else if (head_entry_go || inv_go) head_valid <= 0;
    if (head_load) head <= rx_data;
    inv_covers_next <= covers_head(compare_key);
    inv_covers_ahead <= covers_head(decide_key);
    if (!run) inv_checked <= 0;
    else inv_checked <= head_valid && head.kind == RX_INVALIDATE && !head_load;

    // messages to clk_pcie
    // An entry written stale by a covering invalidation still sends its
    // request, so that the tag's completion or release frees it. One written
    // while the FIFO halves are closed sends none, and the clk_pcie reset's
    // mask frees it.
    request_write = allocate && !allocate_closed;
    done_write = done_pending && !request_write && !tx_full && !xlat_hold && !xlat_pcie_reset;
    tx_write = request_write || done_write;
    tx_data = '{done: !request_write, tag: allocate_entry, key: decide_key};

    // invalidation sequence
    if (!run) begin
      inv_clear_seen <= 0;
      core_fresh <= 1;
      inv_busy <= 0;
      inv_silent <= 0;
      inv_all_pending <= 0;
      done_pending <= 0;
    end else begin
      inv_clear_seen <= inv_clear;
      core_fresh <= core_fresh && xlat_pcie_reset;
      if (xlat_pcie_reset && core_fresh) begin
        inv_all_pending <= 0;
      end else if (xlat_pcie_reset) begin
        inv_all_pending <= 1;
        inv_silent <= inv_busy;
        done_pending <= 0;
        if (inv_busy && inv_clear_seen) inv_busy <= 0;
      end else if (inv_busy && inv_clear_seen) begin
        inv_busy <= 0;
        inv_silent <= 0;
        done_pending <= !inv_silent;
      end else if (all_go) begin
        inv_busy <= 1;
        inv_silent <= 1;
        inv_all_pending <= 0;
      end else if (inv_go) begin
        inv_busy <= 1;
        inv_silent <= 0;
      end else if (done_write) begin
        done_pending <= 0;
      end
    end

    if (core_zero) begin
      tx_write_binary <= 0;
      tx_write_gray <= 0;
    end else if (tx_write && !tx_full) begin
      tx_write_binary <= tx_write_binary + 1;
      tx_write_gray <= gray_of(tx_write_binary + 1);
      tx_storage[tx_write_binary[2:0]] <= tx_data;
    end
    if (core_zero) begin
      rx_read_binary <= 0;
      rx_read_gray <= 0;
    end else if (head_load && !rx_empty) begin
      rx_read_binary <= rx_read_binary + 1;
      rx_read_gray <= gray_of(rx_read_binary + 1);
    end

    // xm queue and output register
    join_message = '0;
    join_message.banks[decide_bank] = 1;
    join_message.kind = XM_JOIN;
    join_message.entry = decide_entry;
    join_message.payload[SLOT_BITS-1:0] = decide_slot;
    head_message = '0;
    head_message.banks = '1;
    head_message.entry = head.tag;
    head_message_valid = 0;
    if (all_go) begin
      head_message.kind = XM_INVALIDATE;
      head_message.payload[PAYLOAD_BITS-1] = 1;
      head_message.payload[PAYLOAD_BITS-2] = 1;
      head_message_valid = 1;
    end else if (inv_go) begin
      head_message.kind = XM_INVALIDATE;
      head_message.payload = {1'b0, head.any_pasid, head.span, head.page, head.pasid};
      head_message_valid = 1;
    end else if (head_entry_go && entry_state[head.tag] == ENTRY_PENDING) begin
      head_message.kind = XM_COMPLETE;
      if (head.kind == RX_COMPLETION) begin
        head_message.payload[0 +: 2] = head.fault ? STATUS_FAULT : STATUS_OK;
        head_message.payload[2 +: PPAGE_BITS] = head.page[PPAGE_BITS-1:0];
        head_message.payload[2 + PPAGE_BITS +: ACCESS_BITS] = head.grant;
        head_message_valid = 1;
      end else if (head.kind == RX_TIMEOUT) begin
        head_message.payload[0 +: 2] = STATUS_TIMEOUT;
        head_message_valid = 1;
      end
    end
    new_count = int'(decide_valid) + int'(head_message_valid);
    first_message = decide_valid ? join_message : head_message;
    out_load = xmq_count != 0 || new_count != 0;
    out_message = xmq_count != 0 ? xm_queue[xmq_head] : first_message;
    push_first = xmq_count != 0 && new_count != 0;
    push_second = new_count == 2;
    push_index = xmq_head + 3'(xmq_count);
    if (push_first) xm_queue[push_index] <= first_message;
    if (push_second) xm_queue[push_first ? push_index + 3'd1 : push_index] <= head_message;
    if (!run) begin
      xmq_head <= 0;
      xmq_count <= 0;
      xm_valid <= '0;
    end else begin
      if (xmq_count != 0) xmq_head <= xmq_head + 1;
      xmq_count <= xmq_count + 4'(new_count) - 4'(out_load);
      xm_valid <= out_load ? out_message.banks : '0;
    end
    xm_message <= out_message;
  end

  // CLK_PCIE SIDE
  always @(posedge clk_pcie) begin : pcie_edge
    bit                    run;
    bit                    sees_core_reset;
    bit                    own_zero;
    bit                    pcie_zero;
    bit                    hold_next;
    bit                    port_hold_next;
    bit                    accept;
    bit [1:0]              held_next;
    bit                    head_valid_p;
    bit                    head_completion;
    bit                    head_invalidate;
    bit [ENTRY_BITS-1:0]   head_tag;
    bit                    taken_completion;
    bit [ENTRY_BITS-1:0]   taken_tag;
    bit [2:0]              taken_tag_state;
    bit                    taken_use;
    bit                    taken_late;
    bit                    passed;
    bit                    head_forward;
    bit                    head_release;
    bit                    head_write;
    bit                    notice;
    bit                    notice_release;
    bit [ENTRY_BITS-1:0]   notice_tag;
    bit                    notice_go;
    bit                    head_go;
    bit                    rx_full;
    bit                    rx_write;
    rx_t                   rx_message;
    bit                    tx_empty;
    tx_t                   tx_head;
    bit                    done_taken;
    bit                    record_room;
    bit                    record_push;
    bit                    record_answered;
    bit [5:0]              record_write_next;
    bit                    out_taken;
    bit                    load_completion;
    bit                    load_request;
    bit                    out_load;
    bit [ATS_BITS-1:0]     out_message;
    bit [1:0]              out_count_next;
    bit                    timeout_ready;
    bit                    release_ready;
    set_t                  timeout_due;
    set_t                  release_due;
    set_t                  busy;
    set_t                  queued;
    bit                    all_idle;
    bit                    scale_take;

    pcie_edge_count++;
    run = pcie_chain[3];

    // COMPARE THE PORTS
    if (pcie_armed && core_armed) begin
      if (ats_rx_ready !== rx_ready) begin
        mismatch("clk_pcie", pcie_edge_count, "ats_rx_ready", $sformatf("%b", ats_rx_ready), $sformatf("%b", rx_ready));
      end
      if (ats_tx_valid !== tx_valid) begin
        mismatch("clk_pcie", pcie_edge_count, "ats_tx_valid", $sformatf("%b", ats_tx_valid), $sformatf("%b", tx_valid));
      end else if (tx_valid && ats_tx_data !== tx_pin) begin
        mismatch("clk_pcie", pcie_edge_count, "ats_tx_data", $sformatf("%h", ats_tx_data), $sformatf("%h", tx_pin));
      end
    end

    // RESET DISTRIBUTION
    pcie_chain <= {pcie_chain[2:0], rst_pcie_n === 1'b1};
    pcie_low_edges = rst_pcie_n === 1'b1 ? 0 : pcie_low_edges + 1;
    if (pcie_low_edges >= 5) pcie_armed = 1;

    // RESET HANDSHAKE, CLK_PCIE SIDE
    sees_core_reset = !core_reset_at_pcie[1];
    own_zero = !run && (&pcie_history) && core_ack_at_pcie[1];
    pcie_zero = pcie_hold && (own_zero || sees_core_reset);
    hold_next = !run || sees_core_reset || !pcie_cleared;
    port_hold_next = !run || !pcie_cleared || (sees_core_reset && !pcie_ack);
    core_reset_at_pcie <= {core_reset_at_pcie[0], core_chain[3]};
    core_ack_at_pcie <= {core_ack_at_pcie[0], core_ack};
    pcie_history <= {pcie_history[4:0], !run};
    pcie_ack <= sees_core_reset;
    pcie_hold <= hold_next;
    pcie_port_hold <= port_hold_next;
    if (!run) begin
      if (pcie_zero) pcie_cleared <= 1;
      else if (!pcie_history[5]) pcie_cleared <= 0;
    end
    core_mask_sync[0] <= core_mask;
    core_mask_sync[1] <= core_mask_sync[0];
    rx_read_gray_sync[0] <= rx_read_gray;
    rx_read_gray_sync[1] <= rx_read_gray_sync[0];
    tx_write_gray_sync[0] <= tx_write_gray;
    tx_write_gray_sync[1] <= tx_write_gray_sync[0];

    // TAG LIFETIMES: NOTICES
    busy = '0;
    timeout_due = '0;
    release_due = '0;
    for (int i = 0; i < entry_count; i++) begin
      busy[i] = tag_state[i] != TAG_IDLE;
      timeout_due[i] = tag_state[i] == TAG_TIMEOUT_DUE && !(timeout_pick && timeout_tag == i);
      release_due[i] = tag_state[i] == TAG_RELEASE_DUE && !(release_pick && release_tag == i);
    end
    all_idle = busy == '0;
    timeout_ready = timeout_pick && tag_state[timeout_tag] == TAG_TIMEOUT_DUE;
    release_ready = release_pick && tag_state[release_tag] == TAG_RELEASE_DUE;
    notice = timeout_ready || release_ready;
    notice_release = !timeout_ready;
    notice_tag = timeout_ready ? timeout_tag : release_tag;

    // ATS RECEIVE HEAD
    accept = ats_rx_valid === 1'b1 && rx_ready;
    head_valid_p = rx_held != 0;
    head_completion = rx_head[1:0] == ATS_RX_COMPLETION;
    head_invalidate = rx_head[1:0] == ATS_RX_INVALIDATE;
    head_tag = rx_head[2 +: ENTRY_BITS];
    head_forward = head_completion && head_use && !head_late;
    head_release = head_completion && head_use && head_late;
    head_write = head_forward || head_release || (head_invalidate && !sees_core_reset);
    rx_full = rx_write_gray == {~rx_read_gray_sync[1][3:2], rx_read_gray_sync[1][1:0]};
    notice_go = notice && !pcie_hold && !rx_full && (notice_turn || !(head_valid_p && head_write));
    record_room = (record_write - record_read) != 6'(RECORDS);
    head_go = head_valid_p && !pcie_port_hold && (!head_invalidate || record_room)
              && (!head_write || (!pcie_hold && !rx_full && !notice_go));
    held_next = rx_held;
    if (accept && !head_go) held_next = rx_held + 1;
    else if (head_go && !accept) held_next = rx_held - 1;
    if (!run) begin
      rx_held <= 0;
      rx_ready <= 0;
      notice_turn <= 0;
    end else begin
      rx_held <= held_next;
      rx_ready <= !port_hold_next && held_next != 2;
      if (notice && head_valid_p && head_write && !pcie_hold && !rx_full) notice_turn <= !notice_turn;
    end

    // a completion is judged by its tag's state when it is taken
    taken_completion = accept && ats_rx_data[1:0] == ATS_RX_COMPLETION;
    taken_tag = ats_rx_data[2 +: ENTRY_BITS];
    taken_tag_state = tag_state[taken_tag];
    taken_use = taken_tag_state == TAG_OUTSTANDING || taken_tag_state == TAG_EXPIRED
                || (sent && sent_tag == taken_tag);
    taken_late = taken_tag_state == TAG_EXPIRED;
    passed = head_go && head_completion && head_use;
    if (accept && (rx_held == 0 || (rx_held == 1 && head_go))) begin
      rx_head <= ats_rx_data[101:0];
      head_use <= taken_use;
      head_late <= taken_late;
    end else if (head_go && rx_held == 2) begin
      rx_head <= rx_spare;
      head_use <= spare_use;
      head_late <= spare_late;
    end
    if (accept && ((rx_held == 1 && !head_go) || rx_held == 2)) begin
      rx_spare <= ats_rx_data[101:0];
      spare_use <= taken_use;
      spare_late <= taken_late;
    end

    // messages to clk_core
    rx_write = notice_go || (head_go && head_write);
    rx_message.kind = RX_COMPLETION;
    rx_message.tag = head_tag;
    rx_message.fault = rx_head[8 +: 2] != 2'd0 || !rx_head[10];
    rx_message.grant = rx_head[11 +: ACCESS_BITS];
    rx_message.any_pasid = !rx_head[23];
    rx_message.pasid = rx_head[24 +: PASID_BITS];
    rx_message.page = rx_head[44 +: VPAGE_BITS];
    rx_message.span = rx_head[96 +: SPAN_BITS];
    if (notice_go) begin
      rx_message.kind = notice_release ? RX_RELEASE : RX_TIMEOUT;
      rx_message.tag = notice_tag;
    end else if (head_release) begin
      rx_message.kind = RX_RELEASE;
    end else if (head_invalidate) begin
      rx_message.kind = RX_INVALIDATE;
    end else begin
      rx_message.page = VPAGE_BITS'(rx_head[14 +: PPAGE_BITS]);
    end
    if (pcie_zero) begin
      rx_write_binary <= 0;
      rx_write_gray <= 0;
    end else if (rx_write && !rx_full) begin
      rx_write_binary <= rx_write_binary + 1;
      rx_write_gray <= gray_of(rx_write_binary + 1);
      rx_storage[rx_write_binary[2:0]] <= rx_message;
    end

    // TAG LIFETIMES: SCALE, TICK AND STATES
    scale_sync[0] <= scale_core;
    scale_sync[1] <= scale_sync[0];
    scale_seen <= scale_sync[1];
    scale_take = scale_sync[1] == scale_seen && (!run || all_idle);
    if (scale_take) scale <= scale_sync[1];
    if (!run) begin
      tick_half <= '0;
      tick_pulse <= '0;
      tick <= 0;
    end else begin
      bit [TICK_STAGES:0] pulse;
      pulse = tick_pulse;
      pulse[0] = 1;
      if (rx_ready) begin
        for (int k = 0; k < TICK_STAGES; k++) begin
          tick_half[k] <= tick_half[k] ^ pulse[k];
          tick_pulse[k + 1] <= pulse[k] && tick_half[k];
        end
      end

      // A tick held from the old scale never counts under a new one
      if (scale_take && scale_sync[1] != scale) tick <= 0;
      else if (rx_ready) tick <= pulse[int'(scale) + 4];
    end
    for (int i = 0; i < entry_count; i++) begin
      if (run && tag_state[i] == TAG_IDLE && !(sent && sent_tag == i)) continue;
      if (!run) begin
        tag_state[i] <= core_mask_sync[1][i] ? TAG_EXPIRED : TAG_IDLE;
        tag_age[i] <= 0;
        long_hold[i] <= core_mask_sync[1][i];
      end else if (sent && sent_tag == i) begin
        tag_state[i] <= taken_completion && taken_tag == i ? TAG_ANSWERED : TAG_OUTSTANDING;
        tag_age[i] <= 0;
        long_hold[i] <= 0;
      end else if (taken_completion && taken_tag == i && taken_use) begin
        tag_state[i] <= TAG_ANSWERED;
      end else if (passed && head_tag == i && tag_state[i] == TAG_ANSWERED) begin
        tag_state[i] <= TAG_IDLE;
      end else if (notice_go && notice_tag == i) begin
        tag_state[i] <= notice_release ? TAG_IDLE : TAG_EXPIRED;
        tag_age[i] <= 0;
      end else if (sees_core_reset && (tag_state[i] == TAG_OUTSTANDING || tag_state[i] == TAG_TIMEOUT_DUE)) begin
        tag_state[i] <= TAG_EXPIRED;
        tag_age[i] <= 0;
        long_hold[i] <= 1;
      end else if (tick && rx_ready && tag_state[i] == TAG_OUTSTANDING) begin
        if (tag_age[i] != 2'd3) tag_age[i] <= tag_age[i] + 1;
        else tag_state[i] <= TAG_TIMEOUT_DUE;
      end else if (tick && rx_ready && tag_state[i] == TAG_EXPIRED) begin
        if (tag_age[i] != 2'd3) tag_age[i] <= tag_age[i] + 1;
        else if (long_hold[i]) begin
          tag_age[i] <= 0;
          long_hold[i] <= 0;
        end else tag_state[i] <= TAG_RELEASE_DUE;
      end
    end
    if (!run) begin
      timeout_pick <= 0;
      release_pick <= 0;
    end else begin
      timeout_pick <= timeout_due != '0;
      release_pick <= release_due != '0;
    end
    timeout_tag <= timeout_due == '0 ? '0 : ENTRY_BITS'(lowest(timeout_due));
    release_tag <= release_due == '0 ? '0 : ENTRY_BITS'(lowest(release_due));

    // TAG MASK
    queued = '0;
    if (out_count != 0 && pin_request) queued[tx_pin[2 +: ENTRY_BITS]] = 1;
    if (out_count == 2 && spare_request) queued[spare_message[2 +: ENTRY_BITS]] = 1;
    if (sent) queued[sent_tag] = 1;
    if (!run) tag_mask <= '0;
    else tag_mask <= busy | queued;

    // INVALIDATION RECORD
    tx_empty = tx_read_gray == tx_write_gray_sync[1];
    tx_head = tx_storage[tx_read_binary[2:0]];
    done_taken = !pcie_hold && !tx_empty && tx_head.done;
    record_push = head_go && head_invalidate;
    record_answered = record_read != record_answer;
    record_write_next = record_write + 6'(record_push);
    out_taken = tx_valid && ats_tx_ready === 1'b1;
    load_completion = out_count != 2 && !pcie_port_hold && record_answered;
    load_request = out_count != 2 && !pcie_hold && !record_answered && !tx_empty && !tx_head.done;
    out_load = load_completion || load_request;
    if (record_push) begin
      record_itag[record_write[4:0]] <= rx_head[2 +: 5];
      record_requester[record_write[4:0]] <= rx_head[7 +: 16];
    end
    if (!run) begin
      record_write <= 0;
      record_answer <= 0;
      record_read <= 0;
    end else begin
      record_write <= record_write_next;
      if (sees_core_reset) record_answer <= record_write_next;
      else if (done_taken && record_answer != record_write) record_answer <= record_answer + 1;
      if (load_completion) record_read <= record_read + 1;
    end
    if (pcie_zero) begin
      tx_read_binary <= 0;
      tx_read_gray <= 0;
    end else if ((done_taken || load_request) && !tx_empty) begin
      tx_read_binary <= tx_read_binary + 1;
      tx_read_gray <= gray_of(tx_read_binary + 1);
    end

    // ATS TRANSMIT OUTPUT
    out_message = '0;
    if (load_completion) begin
      out_message[1:0] = ATS_TX_INV_DONE;
      out_message[2 +: 5] = record_itag[record_read[4:0]];
      out_message[7 +: 16] = record_requester[record_read[4:0]];
    end else begin
      out_message[1:0] = ATS_TX_REQUEST;
      out_message[2 +: ENTRY_BITS] = tx_head.tag;
      out_message[8 +: ACCESS_BITS] = tx_head.key.access;
      out_message[11 +: PASID_BITS] = tx_head.key.pasid;
      out_message[31 +: VPAGE_BITS] = tx_head.key.page;
    end
    out_count_next = out_count;
    if (out_load && !out_taken) out_count_next = out_count + 1;
    else if (out_taken && !out_load) out_count_next = out_count - 1;
    if (!run) begin
      out_count <= 0;
      tx_valid <= 0;
      sent <= 0;
    end else begin
      out_count <= out_count_next;
      tx_valid <= !port_hold_next && out_count_next != 0;
      sent <= out_taken && pin_request;
    end
    if (out_taken || out_count == 0) begin
      if (out_count == 2) begin
        tx_pin <= spare_message;
        pin_request <= spare_request;
      end else begin
        tx_pin <= out_message;
        pin_request <= load_request;
      end
    end
    if (out_load && out_count != 0) begin
      spare_message <= out_message;
      spare_request <= load_request;
    end
    sent_tag <= tx_pin[2 +: ENTRY_BITS];
  end

  // END OF RUN
  function automatic void report();
    $display("cycle model: %0d clk_core and %0d clk_pcie edges compared, %0d mismatches",
             core_edge_count, pcie_edge_count, mismatches);
  endfunction

endmodule
