`timescale 1ns/1ps
package tmb_tb_pkg;
  import tmb_pkg::*;

  typedef bit [PASID_BITS+VPAGE_BITS+ACCESS_BITS-1:0] key_t;     // pasid, page, access
  typedef bit [PASID_BITS+VPAGE_BITS-1:0] page_key_t;            // pasid, page

  // BENCH BOUNDS
  // The specification gives no cycle timing inside the block, so the model
  // accepts any order or outcome that these bounds leave open. Each is far
  // above what the plan's pipeline needs.
  localparam real RACE_NS = 20.0;          // a lookup and a completion meeting in the pipeline
  localparam real APPLY_NS = 40.0;         // an invalidation reaching every bank
  localparam real SETTLE_NS = 400.0;       // a parked request's lookup has been answered
  localparam real RESET_GRACE_NS = 24.0;   // a reset reaching the far side of the ATS FIFOs
  localparam real SCALE_TAKE_NS = 40.0;    // a written scale reaching the clk_pcie side
  localparam int INFLIGHT_BEATS = 160;     // beats that can leave after a request was picked
  localparam int LIVE_EDGES = 8;           // edges after a reset pin falls at which a port may still move
  localparam int NEAR_FULL = ENTRIES - 16;
  // ing_ready comes from a flop behind the pin register and the skid stage,
  // so a few beats can still be taken into them after the block must hold.
  localparam int INGRESS_HELD_BEATS = 4;
  localparam bit [15:0] PAYLOAD_MARK = 16'hB0CA;

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same traffic for a seed.
  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [BEAT_BITS-1:0] beat();
      bit [BEAT_BITS-1:0] value;
      for (int i = 0; i < BEAT_BITS / 64; i++) value[i*64 +: 64] = next();
      return value;
    endfunction
  endclass

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

  class ReadyPattern;
    int mode;
    int percent;
    int on_min;
    int on_max;
    int off_min;
    int off_max;
    int left;
    bit level;

    function new();
      mode = READY_ALWAYS;
      percent = 100;
      on_min = 1;
      on_max = 1;
      off_min = 1;
      off_max = 1;
      left = 0;
      level = 1;
    endfunction

    function void set(int new_mode, int new_percent = 100, int new_on_min = 1, int new_on_max = 1,
                      int new_off_min = 1, int new_off_max = 1);
      mode = new_mode;
      percent = new_percent;
      on_min = new_on_min;
      on_max = new_on_max;
      off_min = new_off_min;
      off_max = new_off_max;
      left = 0;
    endfunction

    function bit step(Rng rng);
      case (mode)
        READY_ALWAYS: return 1'b1;
        READY_RANDOM: return rng.chance(percent);
        READY_BURSTS: begin
          if (left == 0) begin
            level = !level;
            left = level ? rng.range(on_min, on_max) : rng.range(off_min, off_max);
          end
          left--;
          return level;
        end
        default: return 1'b0;
      endcase
    endfunction
  endclass

  // RUN STATE
  int seed = 1;
  bit eco = 0;
  bit verbose = 0;
  real core_period_ns = 0.851;
  longint core_cycle = 0;
  longint pcie_cycle = 0;
  longint rx_open_cycles = 0;             // clk_pcie cycles with ats_rx_ready high
  int fail_count = 0;

  function automatic void bench_fail(string reason);
    fail_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void note(string text);
    if (verbose) $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // INGRESS MESSAGES
  class IngMsg;
    int id;
    bit is_config;
    bit [QUEUE_BITS-1:0] queue;
    int beats;
    bit [5:0] bytes;
    bit [ACCESS_BITS-1:0] access;
    bit [PASID_BITS-1:0] pasid;
    bit [VA_BITS-1:0] va;
    bit [BEAT_BITS-1:0] cfg_data;
    int gap;                              // idle cycles before the first beat
    int gap_percent;                      // chance of an idle cycle before a later beat
    int stall_beat;                       // first later beat that waits stall_cycles
    int stall_cycles;
  endclass

  IngMsg ing_queue[$];
  int next_message_id = 1;
  int source_done = 0;                    // messages fully sent
  bit source_busy = 0;
  int expect_status[int];                 // by message id, where the test fixes the outcome

  function automatic bit source_idle();
    return ing_queue.size() == 0 && !source_busy;
  endfunction

  function automatic bit [ING_HDR_BITS-1:0] request_header(IngMsg m);
    bit [ING_HDR_BITS-1:0] header;
    header = '0;
    header[IH_KIND] = m.is_config;
    header[IH_QUEUE +: QUEUE_BITS] = m.queue;
    header[IH_BEATS +: 2] = 2'(m.beats - 1);
    header[IH_BYTES +: 6] = m.bytes;
    header[IH_ACCESS +: ACCESS_BITS] = m.access;
    header[IH_PASID +: PASID_BITS] = m.pasid;
    header[IH_VA +: VA_BITS] = m.va;
    if (m.is_config) header = {{(ING_HDR_BITS-1){1'b0}}, 1'b1};
    return header;
  endfunction

  // ATS MESSAGES
  function automatic bit [ATS_BITS-1:0] completion_message(int tag, int result, bit [3:0] grant,
                                                            bit [PPAGE_BITS-1:0] ppage);
    bit [ATS_BITS-1:0] message;
    message = '0;
    message[1:0] = ATS_RX_COMPLETION;
    message[2 +: 6] = 6'(tag);
    message[8 +: 2] = 2'(result);
    message[10 +: 4] = grant;
    message[14 +: PPAGE_BITS] = ppage;
    return message;
  endfunction

  function automatic bit [ATS_BITS-1:0] invalidation_message(int itag, bit [15:0] requester,
                                                              bit pasid_valid, bit [PASID_BITS-1:0] pasid,
                                                              bit [VPAGE_BITS-1:0] page, int span);
    bit [ATS_BITS-1:0] message;
    message = '0;
    message[1:0] = ATS_RX_INVALIDATE;
    message[2 +: 5] = 5'(itag);
    message[7 +: 16] = requester;
    message[23] = pasid_valid;
    message[24 +: PASID_BITS] = pasid;
    message[44 +: VPAGE_BITS] = page;
    message[96 +: SPAN_BITS] = SPAN_BITS'(span);
    return message;
  endfunction

  function automatic bit grant_covers(bit [3:0] grant, bit [ACCESS_BITS-1:0] access);
    bit [3:0] needed;
    needed = {access, 1'b1};
    return (grant & needed) == needed;
  endfunction

  function automatic bit span_covers(bit pasid_valid, bit [PASID_BITS-1:0] inv_pasid,
                                     bit [VPAGE_BITS-1:0] inv_page, int span,
                                     bit [PASID_BITS-1:0] pasid, bit [VPAGE_BITS-1:0] page);
    if (pasid_valid && inv_pasid != pasid) return 0;
    if (span >= VPAGE_BITS) return 1;
    return (inv_page >> span) == (page >> span);
  endfunction

  // HOST PAGE TABLE
  // A physical page is a hash of the page and its version, and an
  // invalidation moves every page it covers to a new version, so the model
  // can tell from an egress address which mapping a request carried.
  function automatic bit [PPAGE_BITS-1:0] ppage_of(page_key_t page_key, int version);
    bit [63:0] h;
    h = 64'(page_key) ^ (64'(page_key >> 64) << 40) ^ (64'(version + 1) * 64'h9E37_79B9_7F4A_7C15);
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    h = h * 64'h94D0_49BB_1331_11EB;
    h = h ^ (h >> 29);
    return {1'b0, h[PPAGE_BITS-2:0]};
  endfunction

  localparam int ANSWER_NORMAL = 0;
  localparam int ANSWER_DROP = 1;          // never answered, so the translation times out
  localparam int ANSWER_LATE = 2;          // answered after late_cycles
  localparam int ANSWER_HOLD = 3;          // held until the test releases the page

  class PagePolicy;
    int result;
    bit [3:0] grant;
    int answer;
    int late_cycles;

    function new();
      result = 0;
      grant = 4'hf;
      answer = ANSWER_NORMAL;
      late_cycles = 0;
    endfunction
  endclass

  class HostRequest;
    int tag;
    key_t key;
    int version;
    longint received;                     // clk_pcie cycle
    longint due;
    int answer;
    int result;
    bit [3:0] grant;
  endclass

  class HostInvalidation;
    bit pasid_valid;
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] page;
    int span;
    bit [15:0] requester;
    longint not_before;                   // clk_pcie cycle
  endclass

  PagePolicy page_policy[page_key_t];
  int page_version[page_key_t];
  HostRequest host_pending[$];
  HostInvalidation host_inv_queue[$];
  bit [ATS_BITS-1:0] host_raw_queue[$];   // sent ahead of everything else
  int host_requests_by_key[key_t];
  int host_requests = 0;
  int host_inv_sent = 0;
  int host_inv_done = 0;
  bit [31:0] host_itag_busy = '0;
  int host_latency_min = 40;               // clk_pcie cycles
  int host_latency_max = 80;
  int host_fault_percent = 0;              // pages that fail or grant less, drawn per page
  int host_drop_percent = 0;
  int host_late_percent = 0;
  int host_late_cycles = 400;
  bit host_keep_after_reset = 0;           // answer old tags after a clk_pcie reset
  ReadyPattern host_tx_pattern = new();
  ReadyPattern sink_pattern = new();

  function automatic page_key_t page_key_of(bit [PASID_BITS-1:0] pasid, bit [VPAGE_BITS-1:0] page);
    return {pasid, page};
  endfunction

  function automatic key_t key_of(bit [PASID_BITS-1:0] pasid, bit [VPAGE_BITS-1:0] page,
                                  bit [ACCESS_BITS-1:0] access);
    return {pasid, page, access};
  endfunction

  function automatic PagePolicy policy_of(page_key_t page_key);
    if (!page_policy.exists(page_key)) page_policy[page_key] = new();
    return page_policy[page_key];
  endfunction

  function automatic void hold_page(bit [PASID_BITS-1:0] pasid, bit [VPAGE_BITS-1:0] page);
    PagePolicy policy;
    policy = policy_of(page_key_of(pasid, page));
    policy.answer = ANSWER_HOLD;
  endfunction

  function automatic void release_page(bit [PASID_BITS-1:0] pasid, bit [VPAGE_BITS-1:0] page);
    PagePolicy policy;
    page_key_t page_key;
    page_key = page_key_of(pasid, page);
    policy = policy_of(page_key);
    policy.answer = ANSWER_NORMAL;
    foreach (host_pending[i]) begin
      if (host_pending[i].key[ACCESS_BITS +: PASID_BITS+VPAGE_BITS] == page_key
          && host_pending[i].answer == ANSWER_HOLD) begin
        host_pending[i].answer = ANSWER_NORMAL;
        host_pending[i].due = pcie_cycle;
      end
    end
  endfunction

  function automatic void queue_invalidation(bit pasid_valid, bit [PASID_BITS-1:0] pasid,
                                             bit [VPAGE_BITS-1:0] page, int span,
                                             longint not_before = 0);
    HostInvalidation inv;
    inv = new();
    inv.pasid_valid = pasid_valid;
    inv.pasid = pasid;
    inv.page = page;
    inv.span = span;
    inv.requester = 16'(host_inv_sent * 7 + host_inv_queue.size() + 16'h100);
    inv.not_before = not_before;
    host_inv_queue.push_back(inv);
  endfunction

  // SHARED COUNTS FROM THE MODEL
  longint egr_beats = 0;
  int requests_arrived = 0;
  int requests_left = 0;
  int requests_parked = 0;
  int bank_beats[BANKS];
  int bank_parked[BANKS];
  int status_count[4];
  int inv_outstanding = 0;
  real last_completion_ns = 0.0;

endpackage
