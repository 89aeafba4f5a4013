`timescale 1ns/1ps
module tmb_model
  import tmb_pkg::*;
  import tmb_tb_pkg::*;
  import tmb_model_pkg::*;
(
  input logic                     clk_core,
  input logic                     clk_pcie,
  input logic                     rst_core_n,
  input logic                     rst_pcie_n,
  input logic                     ing_valid,
  input logic                     ing_ready,
  input logic [BEAT_BITS-1:0]     ing_data,
  input logic [ING_HDR_BITS-1:0]  ing_hdr,
  input logic                     ing_last,
  input logic                     egr_valid,
  input logic                     egr_ready,
  input logic [BEAT_BITS-1:0]     egr_data,
  input logic [EGR_HDR_BITS-1:0]  egr_hdr,
  input logic                     egr_last,
  input logic                     ats_tx_valid,
  input logic                     ats_tx_ready,
  input logic [ATS_BITS-1:0]      ats_tx_data,
  input logic                     ats_rx_valid,
  input logic                     ats_rx_ready,
  input logic [ATS_BITS-1:0]      ats_rx_data
);

  // CONFIGURATION AS THE MODEL SEES IT
  bit [1:0] steering[QUEUES];
  real budget_time[$];
  int budget_value[$];
  // The bound is a variable so that Verilator keeps the loop over the tags
  // rolled, since each pass expands the served time of a message.
  int tag_count;
  int scale_low;                          // scales that may be in force at clk_pcie
  int scale_high;
  int scale_written;
  real scale_written_ns;

  // PARKED REQUESTS
  Request queue_fifo[QUEUES][$];
  int unleft_by_key[key_t];
  real first_unleft_by_key[key_t];
  bit aborted_by_key[key_t];
  Request ingress_request;
  int ingress_beat;
  int arrival_seq;
  bit steer_check;
  int steer_queue;
  int steer_beats;
  int steer_old_bank;

  // TRANSLATIONS AND INVALIDATIONS
  Translation by_tag[ENTRIES];
  Translation by_key[key_t][$];
  Completion by_ppage[bit [PPAGE_BITS-1:0]][$];
  Translation sent_all[$];
  real rx_arrivals[$];                    // completions and invalidations taken on ats_rx_, in order
  Completion completions_by_key[key_t][$];
  Invalidation inv_all[$];
  Invalidation inv_pending[$];
  Invalidation inv_open[$];
  real uncertain_begin[$];
  real uncertain_end[$];
  bit uncertain_now;

  // RESETS
  int core_epoch;
  int core_low_edges;
  int core_live_edges;
  bit core_applied;
  real t_core_assert;
  int pcie_low_edges;
  int pcie_live_edges;
  real t_pcie_assert;
  bit both_in_reset;
  bit pcie_started;
  real pcie_releases[$];                  // open cycle at the end of each clk_pcie reset
  real pcie_release_tick[$];
  real pcie_block_open;
  real pcie_held_open;                    // tags held by the core at a clk_pcie reset may be busy until then

  // OPEN CYCLES
  // Every tick length counts only clk_pcie cycles in which ats_rx_ready is
  // high, for the block and the host alike.
  real open_edge_ns[$];                   // edge that ends each open cycle

  // EGRESS
  Request egress_request;
  int egress_beat;
  Completion egress_candidates[$];
  logic prev_valid;
  logic prev_ready;
  logic [BEAT_BITS-1:0] prev_data;
  logic [EGR_HDR_BITS-1:0] prev_hdr;
  logic prev_last;
  bit prev_first;
  int egress_idle;

  initial begin
    for (int q = 0; q < QUEUES; q++) steering[q] = 2'(q % BANKS);
    budget_time.push_back(0.0);
    budget_value.push_back(3);
    tag_count = ENTRIES;
    scale_low = 12;
    scale_high = 12;
    scale_written = 12;
    scale_written_ns = 0.0;
    ingress_request = null;
    ingress_beat = 0;
    arrival_seq = 0;
    steer_check = 0;
    steer_queue = 0;
    steer_beats = 0;
    steer_old_bank = 0;
    for (int t = 0; t < ENTRIES; t++) by_tag[t] = null;
    uncertain_now = 0;
    core_epoch = 0;
    core_low_edges = 0;
    core_live_edges = 0;
    core_applied = 1;
    t_core_assert = -1.0e9;
    pcie_low_edges = 0;
    pcie_live_edges = 0;
    t_pcie_assert = -1.0e9;
    pcie_block_open = -1.0e9;
    pcie_held_open = -1.0e9;
    both_in_reset = 0;
    pcie_started = 0;
    egress_request = null;
    egress_beat = 0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_data = '0;
    prev_hdr = '0;
    prev_last = 1'b0;
    prev_first = 1'b1;
    egress_idle = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_beats[b] = 0;
      bank_parked[b] = 0;
    end
    for (int s = 0; s < 4; s++) status_count[s] = 0;
  end

  function automatic real tick_of(int scale);
    return real'(longint'(1) << (scale + 4));
  endfunction

  // The tag record takes a send one cycle after its transfer on ats_tx_,
  // and a tick in that cycle does not count for the tag, so a timeout or
  // release can come one open cycle after its tick lengths.
  localparam real RECORD_CYCLES = 1.0;

  // The tick chain starts from zero at a clk_pcie reset, and its first tick
  // reaches the tags scale + 5 open cycles after one tick length.
  function automatic real reset_lag(real tick);
    return real'($clog2(longint'(tick)) + 1);
  endfunction

  function automatic real open_now();
    return real'(open_edge_ns.size());
  endfunction

  function automatic real open_at(real t);
    int low;
    int high;
    low = 0;
    high = open_edge_ns.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (open_edge_ns[middle] <= t) low = middle + 1;
      else high = middle;
    end
    return real'(low);
  endfunction

  // Time of the edge at which the open count reaches a value, or far in the
  // future while it has not
  function automatic real open_time(real count);
    longint index;
    if (count <= 0.0) return 0.0;
    index = longint'($ceil(count)) - 1;
    if (index >= longint'(open_edge_ns.size())) return 1.0e12;
    return open_edge_ns[index];
  endfunction

  // TIMEOUT SCALE
  // The clk_pcie side takes a written scale only while no tag is in use, so
  // every translation keeps the scale it was sent with. The model follows
  // the range of scales that may be in force: a written scale joins it once
  // no tag is surely in use, and replaces it once no tag may be in use.
  function automatic bit tag_surely_idle(Translation t, real now);
    real answered_by;
    if (t == null) return 1;
    if (t.orphan) return t.open_reuse >= 0.0 && open_now() >= t.open_reuse + t.tick_high + reset_lag(t.tick_high) + SCALE_TAKE_NS;
    if (t.answered) begin
      answered_by = served_time(t.t_answer);
      if (answered_by < 1.0e11 && now >= answered_by + SCALE_TAKE_NS) return 1;
    end
    if (t.core_epoch < core_epoch) return open_now() >= open_at(t_core_assert) + 8.0 * t.tick_high + SCALE_TAKE_NS;
    return open_now() >= t.open_sent + 8.0 * t.tick_high + RECORD_CYCLES + SCALE_TAKE_NS;
  endfunction

  function automatic bit tag_surely_busy(Translation t, real now);
    if (t == null || t.answered) return 0;
    if (t.orphan) return t.open_reuse < 0.0 || open_now() < t.open_reuse;
    return open_now() < t.open_sent + 7.0 * t.tick_low;
  endfunction

  task automatic follow_scale(real now);
    bit any_busy;
    bit all_idle;
    if (scale_written == scale_low && scale_written == scale_high) return;
    any_busy = 0;
    for (int i = 0; i < tag_count && !any_busy; i++) any_busy = tag_surely_busy(by_tag[i], now);
    if (any_busy) return;
    if (scale_written < scale_low) scale_low = scale_written;
    if (scale_written > scale_high) scale_high = scale_written;
    if (now < scale_written_ns + SCALE_TAKE_NS || open_now() < pcie_held_open) return;
    all_idle = 1;
    for (int i = 0; i < tag_count && all_idle; i++) all_idle = tag_surely_idle(by_tag[i], now);
    if (all_idle) begin
      scale_low = scale_written;
      scale_high = scale_written;
    end
  endtask

  function automatic string key_text(key_t key);
    return $sformatf("pasid %h page %h access %0d", key[ACCESS_BITS+VPAGE_BITS +: PASID_BITS],
                     key[ACCESS_BITS +: VPAGE_BITS], key[0 +: ACCESS_BITS]);
  endfunction

  // BUDGET HISTORY
  function automatic int budget_bound(real from, real upto, bit want_max);
    int bound;
    bound = -1;
    foreach (budget_time[i]) begin
      bit in_force;
      in_force = budget_time[i] <= upto && (i == budget_time.size() - 1 || budget_time[i+1] > from);
      if (in_force && (bound < 0 || (want_max ? budget_value[i] > bound : budget_value[i] < bound))) begin
        bound = budget_value[i];
      end
    end
    return bound;
  endfunction

  // TAG LIFETIME
  // A completion may arrive until seven tick lengths of open cycles after
  // its request left, however long the block refuses it meanwhile. The
  // block loses its send times in a clk_pcie reset, so for a tag that was
  // in use then the seven tick lengths count from the reset.
  function automatic bit released(Translation t, real now);
    if (t == null) return 1;
    if (t.orphan) return (t.open_reuse >= 0.0 && open_now() >= t.open_lifetime_end) || (t.answered && t.t_answer > t.t_orphan);
    if (t.answered) return 1;
    return open_now() >= t.open_sent + 7.0 * t.tick_low;
  endfunction

  function automatic bit uncertain_between(real from, real upto);
    foreach (uncertain_begin[i]) begin
      if (uncertain_begin[i] <= upto && (uncertain_end[i] >= from || (uncertain_now && i == uncertain_begin.size() - 1))) return 1;
    end
    return 0;
  endfunction

  // A clk_pcie reset is left out: a completion taken in the cycles before
  // the reset reaches the logic may still be used, and the reset then acts
  // on its waiters like any invalidation.
  function automatic bit stale_between(key_t key, real from, real upto);
    foreach (inv_all[i]) begin
      if (!inv_all[i].all && inv_all[i].t_arrival > from && inv_all[i].t_arrival < upto && inv_all[i].covers(key)) return 1;
    end
    return 0;
  endfunction

  function automatic bit possibly_stale(Translation t);
    foreach (inv_all[i]) begin
      if (served_time(inv_all[i].t_arrival) > t.alloc_lower && inv_all[i].covers(t.key)) return 1;
    end
    return 0;
  endfunction

  // The partition decides messages in arrival order, and an invalidation
  // that waits for its clear holds the messages behind it. A message that
  // arrived at t is therefore decided no later than the clear of every
  // invalidation still pending at t, or at an unknown time while one of
  // them has not cleared.
  // Timeouts and releases that the clk_pcie side makes itself share the
  // FIFO toward the core with the host's messages, so a burst of them (all
  // tags after a clk_pcie reset, say) delays a message by one cycle each.
  function automatic int internal_messages(real from, real upto);
    int count;
    real open_from;
    real open_upto;
    count = 0;
    open_from = open_at(from);
    open_upto = open_at(upto);
    for (int i = 0; i < ENTRIES; i++) begin
      Translation t;
      t = by_tag[i];
      if (t == null) continue;
      if (t.orphan) begin
        if (t.open_reuse >= 0.0 && t.open_reuse + t.tick_high + reset_lag(t.tick_high) >= open_from && t.open_reuse <= open_upto) count++;
        continue;
      end
      if (!(t.answered && t.open_answer < t.open_sent + 3.0 * t.tick_low)) begin
        if (t.open_sent + 4.0 * t.tick_high + RECORD_CYCLES >= open_from && t.open_sent + 3.0 * t.tick_low <= open_upto) count++;
        if (t.open_sent + 8.0 * t.tick_high + RECORD_CYCLES >= open_from && t.open_sent + 7.0 * t.tick_low <= open_upto) count++;
      end
    end
    foreach (pcie_releases[i]) begin
      if (pcie_releases[i] + 8.0 * pcie_release_tick[i] + reset_lag(pcie_release_tick[i]) >= open_from
          && pcie_releases[i] + 7.0 * pcie_release_tick[i] <= open_upto) count += ENTRIES;
    end
    return count;
  endfunction

  function automatic real served_time(real t);
    real result;
    result = t + 1.0 * real'(internal_messages(t - 200.0, t));
    foreach (inv_all[i]) begin
      Invalidation inv;
      inv = inv_all[i];
      if (inv.lost || inv.t_arrival >= t) continue;
      if (!inv.all) begin
        if (!inv.done) return 1.0e12;
        if (inv.t_done > result) result = inv.t_done;
      end else begin
        if (inv.t_cleared < 0.0) return 1.0e12;
        if (inv.t_cleared > result) result = inv.t_cleared;
      end
    end
    return result;
  endfunction

  // TRANSLATION LEGALITY
  // A completion may serve a request only if the request's lookup could
  // still reach its entry, and no later invalidation of the same address
  // has taken the address away before this beat.
  function automatic string stale_reason(Completion c, Request r, real now, bit first);
    foreach (inv_all[i]) begin
      Invalidation inv;
      inv = inv_all[i];
      if (inv.t_arrival <= c.t_arrival || !inv.covers(c.translation.key)) continue;
      if (inv.done && inv.t_done < now) begin
        return $sformatf("the completion of invalidation itag %0d (arrived %0.3f ns) left at %0.3f ns",
                         inv.itag, inv.t_arrival, inv.t_done);
      end
      if (first && inv.clear_path && inv.apply_known && r.egress_index >= inv.beats_at_apply + INFLIGHT_BEATS) begin
        return $sformatf("%s at %0.3f ns reached it %0d beats before it started",
                         inv.all ? "the clk_pcie reset" : $sformatf("invalidation itag %0d", inv.itag),
                         inv.t_arrival, r.egress_index - inv.beats_at_apply);
      end
    end
    return "";
  endfunction

  function automatic string rejection(Completion c, Request r, real now);
    if (c.translation == null) return "its tag had no outstanding request";
    if (c.must_drop) return {"the block must drop that completion: ", c.drop_reason};
    if (c.translation.key != r.key()) return $sformatf("it answered %s", key_text(c.translation.key));
    if (c.result != 0 || !grant_covers(c.grant, r.access)) return "it did not grant the access";
    if (c.translation.core_epoch != r.core_epoch) return "it was asked for before a clk_core reset";
    if (served_time(c.t_arrival) <= r.t_last - RACE_NS) return $sformatf("it arrived at %0.3f ns, before the request", c.t_arrival);
    return stale_reason(c, r, now, 1);
  endfunction

  function automatic void find_candidates(Request r, bit [PPAGE_BITS-1:0] ppage, real now, ref Completion found[$],
                                          output string why);
    found.delete();
    why = "";
    if (!by_ppage.exists(ppage)) begin
      why = "no completion carried that page";
      return;
    end
    for (int i = 0; i < by_ppage[ppage].size(); i++) begin
      string reason;
      reason = rejection(by_ppage[ppage][i], r, now);
      if (reason == "") found.push_back(by_ppage[ppage][i]);
      else why = {why, $sformatf("[tag %0d at %0.3f ns: %s] ",
                                 by_ppage[ppage][i].translation == null ? -1 : by_ppage[ppage][i].translation.tag,
                                 by_ppage[ppage][i].t_arrival, reason)};
    end
  endfunction

  // Every physical page that the host has given a page, one per version
  function automatic bit host_mapping(key_t key, bit [PPAGE_BITS-1:0] ppage);
    page_key_t page_key;
    int last;
    page_key = key[ACCESS_BITS +: PASID_BITS+VPAGE_BITS];
    last = page_version.exists(page_key) ? page_version[page_key] : 0;
    for (int version = 0; version <= last; version++) begin
      if (ppage_of(page_key, version) == ppage) return 1;
    end
    return 0;
  endfunction

  function automatic bit fault_legal(Request r);
    key_t key;
    key = r.key();
    if (!completions_by_key.exists(key)) return 0;
    for (int i = 0; i < completions_by_key[key].size(); i++) begin
      Completion c;
      c = completions_by_key[key][i];
      if (c.must_drop || c.translation.core_epoch != r.core_epoch || served_time(c.t_arrival) <= r.t_last - RACE_NS) continue;
      if (c.result != 0 || !grant_covers(c.grant, r.access)) return 1;
    end
    return 0;
  endfunction

  function automatic int possible_hits(Request r, real now);
    int count;
    count = 0;
    foreach (inv_all[i]) begin
      if (inv_all[i].core_epoch == r.core_epoch && inv_all[i].covers(r.key())
          && served_time(inv_all[i].t_arrival) > r.t_last - RACE_NS && inv_all[i].t_arrival < now) count++;
    end
    return count;
  endfunction

  function automatic bit translated_between(Request r, real from, real upto);
    key_t key;
    key = r.key();
    if (!completions_by_key.exists(key)) return 0;
    for (int i = 0; i < completions_by_key[key].size(); i++) begin
      Completion c;
      c = completions_by_key[key][i];
      if (!c.must_drop && c.translation.core_epoch == r.core_epoch
          && served_time(c.t_arrival) > from - RACE_NS && c.t_arrival < upto) return 1;
    end
    return 0;
  endfunction

  // Invalidations that must have sent the request back: its lookup had long
  // been answered, the table had room, and it was either untranslated or
  // still far from its first beat.
  function automatic int definite_hits(Request r, real now);
    int count;
    real last;
    count = 0;
    last = r.t_last;
    foreach (inv_all[i]) begin
      Invalidation inv;
      inv = inv_all[i];
      if (inv.core_epoch != r.core_epoch || !inv.covers(r.key()) || inv.t_arrival <= r.t_last) continue;
      if (inv.t_arrival >= now) break;
      if (!inv.clear_path || !inv.apply_known) continue;
      if (inv.t_arrival < last + SETTLE_NS || uncertain_between(last, inv.t_arrival + APPLY_NS)) continue;
      if (translated_between(r, last, inv.t_arrival) && r.egress_index < inv.beats_at_apply + INFLIGHT_BEATS) continue;
      count++;
      last = inv.t_arrival;
    end
    return count;
  endfunction

  // A timeout is written toward clk_core in turn with the messages taken
  // after it was due, at most one between two notices, so it may follow as
  // many later messages as there are timeouts due around it, plus one.
  function automatic real timeout_served(Translation t);
    real open_due;
    real due;
    int ahead;
    int first;
    open_due = t.open_sent + 4.0 * t.tick_high + RECORD_CYCLES;
    due = open_time(open_due);
    if (due >= 1.0e11) return 1.0e12;
    ahead = 1;
    foreach (sent_all[i]) begin
      Translation other;
      other = sent_all[i];
      if (other == t || other.open_sent > open_due + 8.0 * other.tick_high) continue;
      if (other.answered && other.open_answer < other.open_sent + 3.0 * other.tick_low) continue;
      if (other.open_sent + 4.0 * other.tick_high + RECORD_CYCLES < open_due - 8.0 * t.tick_high) continue;
      ahead++;
    end
    first = rx_arrivals.size();
    for (int i = rx_arrivals.size() - 1; i >= 0 && rx_arrivals[i] > due; i--) first = i;
    if (first + ahead >= rx_arrivals.size()) return 1.0e12;
    return served_time(rx_arrivals[first + ahead] + 0.5);
  endfunction

  function automatic bit timeout_legal(Request r, real now);
    key_t key;
    key = r.key();
    if (!by_key.exists(key)) return 0;
    for (int i = 0; i < by_key[key].size(); i++) begin
      Translation t;
      real due;
      t = by_key[key][i];
      if (t.core_epoch != r.core_epoch) continue;
      if (t.orphan && t.open_orphan < t.open_sent + 3.0 * t.tick_low) continue;
      if (t.answered && t.open_answer < t.open_sent + 3.0 * t.tick_low) continue;
      if (open_now() < t.open_sent + 3.0 * t.tick_low) continue;
      due = open_time(t.open_sent + 4.0 * t.tick_high + RECORD_CYCLES);
      if (due < 1.0e11 && r.t_last > served_time(due) + RACE_NS && r.t_last > timeout_served(t) + RACE_NS) continue;
      return 1;
    end
    return 0;
  endfunction

  // A completion taken within three tick lengths of open cycles after its
  // request must be used, however long it then waits inside. The request
  // is held to it when that translation is the only one of its key that
  // could have served it, the completion is not one that the block must
  // drop, and no invalidation or reset could have sent the request back.
  function automatic Completion bound_completion(Request r, real now);
    key_t key;
    Translation only;
    key = r.key();
    if (!by_key.exists(key) || !completions_by_key.exists(key) || possible_hits(r, now) != 0) return null;
    only = null;
    for (int i = 0; i < by_key[key].size(); i++) begin
      Translation t;
      t = by_key[key][i];
      if (t.core_epoch != r.core_epoch || t.t_sent >= now) continue;
      if (t.answered && served_time(t.t_answer) <= r.t_last - RACE_NS) continue;
      if (only != null) return null;
      only = t;
    end
    if (only == null) return null;
    if (!only.answered || only.orphan) return null;
    for (int i = 0; i < completions_by_key[key].size(); i++) begin
      Completion c;
      c = completions_by_key[key][i];
      if (c.translation != only || c.t_arrival != only.t_answer) continue;
      if (c.must_drop || c.open_arrival >= only.open_sent + 3.0 * only.tick_low) return null;
      return c;
    end
    return null;
  endfunction

  // RESET EFFECTS
  always @(negedge rst_core_n) begin
    t_core_assert = $realtime;
    core_applied = 0;
  end

  always @(negedge rst_pcie_n) begin
    t_pcie_assert = $realtime;
  end

  // After a clk_pcie reset alone, a tag that the core still holds is held
  // for two lifetimes of four ticks, and the tick restarts with the reset,
  // so the block releases it seven to eight tick lengths after the reset.
  // With both resets the block starts empty. The clk_pcie side takes the
  // written scale during its reset.
  always @(posedge rst_pcie_n) begin
    real tick;
    scale_low = scale_written;
    scale_high = scale_written;
    tick = tick_of(scale_written);
    pcie_releases.push_back(open_now());
    pcie_release_tick.push_back(tick);
    pcie_block_open = both_in_reset ? open_now() : open_now() + 8.0 * tick + reset_lag(tick);
    pcie_held_open = both_in_reset ? open_now() : open_now() + 8.0 * tick + reset_lag(tick) + SCALE_TAKE_NS;
    for (int t = 0; t < ENTRIES; t++) begin
      Translation orphan;
      orphan = by_tag[t];
      if (orphan != null && orphan.orphan && orphan.open_reuse < 0.0) begin
        orphan.open_reuse = both_in_reset ? open_now() : open_now() + 7.0 * tick;
        orphan.open_lifetime_end = both_in_reset ? open_now()
                                   : (orphan.open_sent > orphan.open_orphan ? orphan.open_sent : orphan.open_orphan)
                                     + 7.0 * (tick < orphan.tick_low ? tick : orphan.tick_low);
        orphan.tick_low = tick;
        orphan.tick_high = tick;
      end
    end
  end

  task automatic core_reset_apply();
    int lost;
    lost = 0;
    for (int q = 0; q < QUEUES; q++) begin
      lost += queue_fifo[q].size();
      queue_fifo[q].delete();
    end
    note($sformatf("clk_core reset: %0d parked requests lost", lost));
    core_epoch++;
    core_applied = 1;
    requests_parked = 0;
    for (int b = 0; b < BANKS; b++) bank_parked[b] = 0;
    unleft_by_key.delete();
    first_unleft_by_key.delete();
    aborted_by_key.delete();
    ingress_request = null;
    ingress_beat = 0;
    egress_request = null;
    egress_candidates.delete();
    steer_check = 0;
    for (int q = 0; q < QUEUES; q++) steering[q] = 2'(q % BANKS);
    budget_time.push_back($realtime);
    budget_value.push_back(3);
    scale_written = 12;
    scale_written_ns = $realtime;
  endtask

  // The reset acts on parked requests as soon as it reaches the core, so
  // it counts as an invalidation from the moment its pin falls.
  task automatic pcie_reset_begin();
    Invalidation inv;
    inv = new();
    inv.all = 1;
    inv.t_arrival = t_pcie_assert;
    inv.core_epoch = core_epoch;
    inv.clear_path = 1;
    foreach (inv_all[i]) if (!inv_all[i].surely_cleared($realtime)) inv.clear_path = 0;
    inv.beats_at_apply = egr_beats;
    inv.apply_known = 0;
    inv.t_cleared = -1.0;
    inv.done = 0;
    inv.lost = 0;
    inv_all.push_back(inv);
    inv_open.push_back(inv);
  endtask

  task automatic pcie_reset_apply();
    foreach (inv_pending[i]) inv_pending[i].lost = 1;
    inv_outstanding -= inv_pending.size();
    inv_pending.delete();
    for (int t = 0; t < ENTRIES; t++) begin
      Translation held;
      held = by_tag[t];
      if (held == null) continue;
      if (!held.orphan && !released(held, $realtime)) begin
        held.orphan = 1;
        held.t_orphan = t_pcie_assert;
        held.open_orphan = open_at(t_pcie_assert);
        held.open_reuse = -1.0;
      end else if (held.orphan && held.open_reuse >= 0.0 && !(held.answered && held.t_answer > held.t_orphan)
                   && open_now() < held.open_reuse + held.tick_high + reset_lag(held.tick_high)) begin
        // still held from an earlier reset, so the block holds it afresh
        held.open_reuse = -1.0;
      end
    end
    pcie_block_open = 1.0e12;
    note("clk_pcie reset applied");
  endtask

  // CONFIGURATION
  task automatic apply_config(logic [BEAT_BITS-1:0] data);
    case (data[CFG_OPCODE +: 2])
      CFG_STEER: begin
        if (steering[data[CFG_QUEUE +: 8]] != data[CFG_BANK +: 2]) begin
          steer_check = 1;
          steer_beats = 0;
          steer_queue = int'(data[CFG_QUEUE +: 8]);
          steer_old_bank = int'(steering[data[CFG_QUEUE +: 8]]);
        end
        steering[data[CFG_QUEUE +: 8]] = data[CFG_BANK +: 2];
      end
      CFG_RETRY: begin
        budget_time.push_back($realtime);
        budget_value.push_back(int'(data[CFG_BUDGET +: 4]));
      end
      CFG_TIMEOUT: begin
        scale_written = int'(data[CFG_SCALE +: 4]);
        scale_written_ns = $realtime;
      end
      default: ;
    endcase
  endtask

  // INGRESS
  task automatic finish_arrival(Request r);
    key_t key;
    r.t_last = $realtime;
    r.seq = arrival_seq++;
    queue_fifo[r.queue].push_back(r);
    requests_arrived++;
    requests_parked++;
    bank_parked[r.bank]++;
    key = r.key();
    if (!unleft_by_key.exists(key) || unleft_by_key[key] == 0) begin
      unleft_by_key[key] = 0;
      first_unleft_by_key[key] = $realtime;
    end
    unleft_by_key[key]++;
  endtask

  task automatic ingress_beat_taken();
    Request r;
    if (ingress_request == null) begin
      if (steer_check) begin
        int in_old_bank;
        in_old_bank = 0;
        for (int i = 0; i < queue_fifo[steer_queue].size(); i++) if (queue_fifo[steer_queue][i].bank == steer_old_bank) in_old_bank++;
        if (in_old_bank == 0) begin
          steer_check = 0;
        end else if (++steer_beats > INGRESS_HELD_BEATS) begin
          bench_fail($sformatf("ingress took %0d beats after queue %0d was steered away from bank %0d while %0d of its requests there had not left",
                               steer_beats, steer_queue, steer_old_bank, in_old_bank));
          steer_check = 0;
        end
      end
      if (ing_hdr[IH_KIND]) begin
        note($sformatf("configuration opcode %0d queue %0d bank %0d budget %0d scale %0d", ing_data[CFG_OPCODE +: 2],
                       ing_data[CFG_QUEUE +: 8], ing_data[CFG_BANK +: 2], ing_data[CFG_BUDGET +: 4], ing_data[CFG_SCALE +: 4]));
        apply_config(ing_data);
      end else begin
        r = new();
        r.queue = ing_hdr[IH_QUEUE +: QUEUE_BITS];
        r.beats = int'(ing_hdr[IH_BEATS +: 2]) + 1;
        r.bytes = ing_hdr[IH_BYTES +: 6];
        r.access = ing_hdr[IH_ACCESS +: ACCESS_BITS];
        r.pasid = ing_hdr[IH_PASID +: PASID_BITS];
        r.va = ing_hdr[IH_VA +: VA_BITS];
        r.data[0] = ing_data;
        r.bank = int'(steering[r.queue]);
        r.core_epoch = core_epoch;
        r.t_first = $realtime;
        r.id = ing_data[48 +: 16] == PAYLOAD_MARK ? int'(ing_data[31:0]) : -1;
        r.expected = expect_status.exists(r.id) ? expect_status[r.id] : -1;
        note($sformatf("arrival of %s", r.name()));
        if (r.beats == 1) begin
          finish_arrival(r);
        end else begin
          ingress_request = r;
          ingress_beat = 1;
        end
      end
    end else begin
      ingress_request.data[ingress_beat] = ing_data;
      ingress_beat++;
      if (ingress_beat == ingress_request.beats) begin
        finish_arrival(ingress_request);
        ingress_request = null;
      end
    end
  endtask

  // EGRESS
  task automatic depart(Request r, int status);
    key_t key;
    void'(queue_fifo[r.queue].pop_front());
    requests_left++;
    requests_parked--;
    bank_parked[r.bank]--;
    status_count[status]++;
    key = r.key();
    unleft_by_key[key]--;
    if (status == 2) aborted_by_key[key] = 1;
    egress_request = null;
  endtask

  task automatic first_beat(real now);
    Request r;
    int status;
    int queue;
    int beats_field;
    bit [5:0] bytes;
    bit [ACCESS_BITS-1:0] access;
    bit [PA_BITS-1:0] pa;
    string why;
    Completion bound;
    bit bound_failed;

    bound_failed = 0;
    status = int'(egr_hdr[EH_STATUS +: 2]);
    queue = int'(egr_hdr[EH_QUEUE +: QUEUE_BITS]);
    beats_field = int'(egr_hdr[EH_BEATS +: 2]);
    bytes = egr_hdr[EH_BYTES +: 6];
    access = egr_hdr[EH_ACCESS +: ACCESS_BITS];
    pa = egr_hdr[EH_PA +: PA_BITS];

    if (queue_fifo[queue].size() == 0) begin
      bench_fail($sformatf("egress started a request of queue %0d, which has none parked (header %h)", queue, egr_hdr));
      return;
    end
    r = queue_fifo[queue][0];
    r.egress_index = egr_beats;
    r.t_egress = now;

    if (bytes != r.bytes || access != r.access) begin
      bench_fail($sformatf("%s left with bytes %0d access %0d, expected bytes %0d access %0d",
                           r.name(), bytes, access, r.bytes, r.access));
    end
    if (r.expected >= 0 && status != r.expected) begin
      bench_fail($sformatf("%s left with status %0d, the test expects %0d", r.name(), status, r.expected));
    end

    // COMPLETION IN TIME
    bound = bound_completion(r, now);
    if (bound != null) begin
      int bound_status;
      bound_status = (bound.result != 0 || !grant_covers(bound.grant, r.access)) ? 1 : 0;
      if (status != bound_status || (status == 0 && pa[PA_BITS-1:OFFSET_BITS] != bound.ppage)) begin
        bench_fail($sformatf("%s left with status %0d and page %h, but the completion of tag %0d taken %0.2f tick lengths after its request at %0.3f ns must be used (status %0d, page %h)",
                             r.name(), status, pa[PA_BITS-1:OFFSET_BITS], bound.translation.tag,
                             (bound.open_arrival - bound.translation.open_sent) / bound.translation.tick_low,
                             bound.translation.t_sent, bound_status, bound.ppage));
        bound_failed = 1;
      end
    end

    if (status == 0) begin
      if (beats_field != r.beats - 1) begin
        bench_fail($sformatf("%s left translated with beats field %0d", r.name(), beats_field));
      end
      if (pa[OFFSET_BITS-1:0] != r.va[OFFSET_BITS-1:0]) begin
        bench_fail($sformatf("%s left with page offset %h, expected %h", r.name(), pa[OFFSET_BITS-1:0],
                             r.va[OFFSET_BITS-1:0]));
      end
      if (!host_mapping(r.key(), pa[PA_BITS-1:OFFSET_BITS])) begin
        bench_fail($sformatf("%s left with physical page %h, which the host never gave its page",
                             r.name(), pa[PA_BITS-1:OFFSET_BITS]));
      end
      find_candidates(r, pa[PA_BITS-1:OFFSET_BITS], now, egress_candidates, why);
      if (egress_candidates.size() == 0) begin
        bench_fail($sformatf("%s left with physical page %h, which no legal completion gave it: %s",
                             r.name(), pa[PA_BITS-1:OFFSET_BITS], why));
      end
      if (definite_hits(r, now) > budget_bound(r.t_first, now, 1)) begin
        bench_fail($sformatf("%s left translated after %0d invalidations that must have reached it while parked, budget %0d",
                             r.name(), definite_hits(r, now), budget_bound(r.t_first, now, 1)));
      end
    end else begin
      if (beats_field != 0 || pa != '0 || !egr_last) begin
        bench_fail($sformatf("%s left with status %0d as beats %0d, pa %h, last %b; expected one beat with pa 0",
                             r.name(), status, beats_field, pa, egr_last));
      end
      if (status == 1 && !fault_legal(r)) begin
        bench_fail($sformatf("%s left with a fault, but no completion for it failed or held back its access", r.name()));
      end
      if (status == 2 && possible_hits(r, now) <= budget_bound(r.t_first, now, 0)) begin
        bench_fail($sformatf("%s left with its retry budget spent after at most %0d covering invalidations, budget %0d",
                             r.name(), possible_hits(r, now), budget_bound(r.t_first, now, 0)));
      end
      if (status == 3 && !bound_failed && !timeout_legal(r, now)) begin
        bench_fail($sformatf("%s left timed out, but no translation for it went unanswered for three ticks", r.name()));
      end
    end

    if (egr_data !== r.data[0]) begin
      bench_fail($sformatf("%s beat 0 payload differs", r.name()));
    end

    note($sformatf("departure of %s with status %0d", r.name(), status));
    if (status != 0 || r.beats == 1) begin
      if (!egr_last) bench_fail($sformatf("%s: egr_last low on its only beat", r.name()));
      depart(r, status);
    end else begin
      if (egr_last) bench_fail($sformatf("%s: egr_last high on beat 0 of %0d", r.name(), r.beats));
      egress_request = r;
      egress_beat = 1;
    end
    bank_beats[r.bank]++;
  endtask

  task automatic later_beat(real now);
    Request r;
    bit last;
    r = egress_request;
    if (egr_data !== r.data[egress_beat]) begin
      bench_fail($sformatf("%s beat %0d payload differs", r.name(), egress_beat));
    end
    for (int i = egress_candidates.size() - 1; i >= 0; i--) begin
      string reason;
      reason = stale_reason(egress_candidates[i], r, now, 0);
      if (reason != "") begin
        if (egress_candidates.size() == 1) begin
          bench_fail($sformatf("%s beat %0d left with an invalidated address: %s", r.name(), egress_beat, reason));
        end
        egress_candidates.delete(i);
      end
    end
    last = egress_beat == r.beats - 1;
    if (egr_last != last) begin
      bench_fail($sformatf("%s: egr_last %b on beat %0d of %0d", r.name(), egr_last, egress_beat, r.beats));
    end
    bank_beats[r.bank]++;
    egress_beat++;
    if (last) depart(r, 0);
  endtask

  // ATS TRANSMIT
  task automatic ats_tx_taken(logic [ATS_BITS-1:0] data, real now);
    if (data[1:0] == ATS_TX_REQUEST) begin
      Translation t;
      Translation previous;
      key_t key;
      int tag;
      bit in_grace;
      int epoch;

      tag = int'(data[2 +: 6]);
      key = key_of(data[11 +: PASID_BITS], data[31 +: VPAGE_BITS], data[8 +: ACCESS_BITS]);
      if (data[ATS_BITS-1:83] != '0) bench_fail($sformatf("translation request with unused bits set: %h", data));
      // A request may still drain from the FIFO early in a core reset, and
      // the minimum reset length covers the handshake, so nothing old leaves
      // once the reset has ended.
      in_grace = !rst_core_n;
      epoch = (in_grace && core_applied) ? core_epoch - 1 : core_epoch;

      if (in_grace && now > t_core_assert + RESET_GRACE_NS) begin
        bench_fail($sformatf("translation request for %s while clk_core is in reset", key_text(key)));
      end
      previous = by_tag[tag];
      if (previous != null && !released(previous, now)) begin
        if (previous.orphan) begin
          bench_fail($sformatf("tag %0d reused for %s while its request of %0.3f ns for %s, lost in the clk_pcie reset of %0.3f ns, may still be answered for %0.0f more cycles with ats_rx_ready high",
                               tag, key_text(key), previous.t_sent, key_text(previous.key), previous.t_orphan,
                               previous.open_lifetime_end - open_now()));
        end else begin
          bench_fail($sformatf("tag %0d reused for %s while its request of %0.3f ns for %s may still be answered: %0.2f tick lengths of cycles with ats_rx_ready high have passed (%0.2f in all)",
                               tag, key_text(key), previous.t_sent, key_text(previous.key),
                               (open_now() - previous.open_sent) / previous.tick_low, (now - previous.t_sent) / previous.tick_low));
        end
      end
      if (!in_grace) begin
        if (!(unleft_by_key.exists(key) && unleft_by_key[key] > 0) && !aborted_by_key.exists(key)) begin
          bench_fail($sformatf("translation request tag %0d for %s, which no parked request needs", tag, key_text(key)));
        end
        if (by_key.exists(key)) begin
          for (int i = 0; i < by_key[key].size(); i++) begin
            Translation other;
            other = by_key[key][i];
            if (!other.answered && !other.orphan && other.core_epoch == epoch
                && open_now() < other.open_sent + 3.0 * other.tick_low
                && !possibly_stale(other)) begin
              bench_fail($sformatf("second translation request (tag %0d) for %s while tag %0d asked at %0.3f ns is outstanding",
                                   tag, key_text(key), other.tag, other.t_sent));
            end
          end
        end
      end

      t = new();
      t.tag = tag;
      t.key = key;
      t.t_sent = now;
      t.open_sent = open_now();
      t.tick_low = tick_of(scale_low);
      t.tick_high = tick_of(scale_high);
      t.core_epoch = epoch;
      t.answered = 0;
      t.orphan = 0;
      t.alloc_lower = (unleft_by_key.exists(key) && unleft_by_key[key] > 0) ? first_unleft_by_key[key] - RACE_NS : -1.0e9;
      by_tag[tag] = t;
      by_key[key].push_back(t);
      sent_all.push_back(t);
    end else if (data[1:0] == ATS_TX_INV_DONE) begin
      Invalidation inv;
      if (data[ATS_BITS-1:23] != '0) bench_fail($sformatf("invalidation completion with unused bits set: %h", data));
      if (inv_pending.size() == 0) begin
        bench_fail($sformatf("invalidation completion itag %0d with no invalidation outstanding", data[2 +: 5]));
        return;
      end
      inv = inv_pending[0];
      if (inv.itag != int'(data[2 +: 5]) || inv.requester != data[7 +: 16]) begin
        bench_fail($sformatf("invalidation completion itag %0d requester %h, expected itag %0d requester %h (arrival order)",
                             data[2 +: 5], data[7 +: 16], inv.itag, inv.requester));
      end
      void'(inv_pending.pop_front());
      inv.done = 1;
      inv.t_done = now;
      inv_outstanding--;
    end else begin
      bench_fail($sformatf("message of kind %0d on ats_tx_", data[1:0]));
    end
  endtask

  // ATS RECEIVE
  task automatic ats_rx_taken(logic [ATS_BITS-1:0] data, real now);
    if (data[1:0] == ATS_RX_COMPLETION) begin
      Completion c;
      Translation t;
      c = new();
      t = by_tag[data[2 +: 6]];
      c.translation = t;
      c.result = int'(data[8 +: 2]);
      c.grant = data[10 +: 4];
      c.ppage = data[14 +: PPAGE_BITS];
      c.t_arrival = now;
      c.open_arrival = open_now();
      if (t == null || t.answered || t.orphan) begin
        c.must_drop = 1;
        c.drop_reason = t == null || t.answered ? "its tag had no request outstanding" : "its request was lost in a clk_pcie reset";
        if (t != null) begin
          t.answered = 1;
          t.t_answer = now;
          t.open_answer = open_now();
        end
      end else begin
        t.answered = 1;
        t.t_answer = now;
        t.open_answer = open_now();
        c.must_drop = 1;
        if (t.core_epoch != core_epoch || !rst_core_n) c.drop_reason = "its request was sent before a clk_core reset";
        else if (open_now() > t.open_sent + 4.0 * t.tick_high + RECORD_CYCLES) c.drop_reason = "it came after the timeout";
        else if (stale_between(t.key, t.t_sent, now)) c.drop_reason = "an invalidation of its page came between request and completion";
        else c.must_drop = 0;
      end
      if (t != null) begin
        by_ppage[c.ppage].push_back(c);
        completions_by_key[t.key].push_back(c);
      end
      last_completion_ns = now;
      rx_arrivals.push_back(now);
    end else if (data[1:0] == ATS_RX_INVALIDATE) begin
      Invalidation inv;
      inv = new();
      inv.itag = int'(data[2 +: 5]);
      inv.requester = data[7 +: 16];
      inv.pasid_valid = data[23];
      inv.pasid = data[24 +: PASID_BITS];
      inv.page = data[44 +: VPAGE_BITS];
      inv.span = int'(data[96 +: SPAN_BITS]);
      inv.all = 0;
      inv.t_arrival = now;
      inv.core_epoch = core_epoch;
      inv.clear_path = 1;
      foreach (inv_all[i]) if (!inv_all[i].surely_cleared(now)) inv.clear_path = 0;
      inv.beats_at_apply = egr_beats;
      inv.apply_known = 0;
      inv.done = 0;
      inv.lost = 0;
      inv_all.push_back(inv);
      rx_arrivals.push_back(now);
      inv_pending.push_back(inv);
      inv_open.push_back(inv);
      inv_outstanding++;
    end
  endtask

  // CLK_CORE SIDE
  task automatic core_edge();
    real now;
    now = $realtime;
    core_cycle++;

    if (!rst_core_n) begin
      core_low_edges++;
      core_live_edges = 0;
      if (core_low_edges == 1 && t_core_assert < now - core_period_ns) begin
        t_core_assert = now - core_period_ns;
        core_applied = 0;
      end
      if (core_low_edges > LIVE_EDGES && (ing_ready !== 1'b0 || egr_valid !== 1'b0)) begin
        bench_fail($sformatf("ing_ready %b, egr_valid %b while clk_core logic is in reset", ing_ready, egr_valid));
      end
    end else begin
      core_low_edges = 0;
      core_live_edges++;
      if (core_live_edges > 2 * LIVE_EDGES && ($isunknown(ing_ready) || $isunknown(egr_valid))) begin
        bench_fail($sformatf("ing_ready %b, egr_valid %b unknown after reset", ing_ready, egr_valid));
      end
    end

    // Nothing is judged before the first reset has reached the logic
    if (core_epoch == 0) begin
      if (core_low_edges == LIVE_EDGES) core_reset_apply();
      return;
    end

    // EGRESS PROTOCOL
    if (rst_core_n && core_live_edges > 1 && prev_valid === 1'b1 && prev_ready !== 1'b1) begin
      if (egr_valid !== 1'b1 || egr_data !== prev_data || egr_last !== prev_last
          || (prev_first && egr_hdr !== prev_hdr)) begin
        bench_fail("egress beat withdrawn or changed before egr_ready took it");
      end
    end
    if (eco && rst_core_n && egress_request != null && egr_valid !== 1'b1) begin
      bench_fail($sformatf("egr_valid low inside %s after beat %0d", egress_request.name(), egress_beat));
    end
    if (egr_valid === 1'b1 && ($isunknown(egr_last) || $isunknown(egr_data)
                                || (egress_request == null && $isunknown(egr_hdr)))) begin
      bench_fail("egress beat with unknown bits");
    end

    if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
      note($sformatf("egr_ beat hdr %h last %b", egr_hdr, egr_last));
      if (egress_request == null) first_beat(now);
      else later_beat(now);
      egr_beats++;
    end
    egress_idle = egr_valid === 1'b1 ? 0 : egress_idle + 1;
    prev_valid = egr_valid;
    prev_ready = egr_ready;
    prev_data = egr_data;
    prev_hdr = egr_hdr;
    prev_last = egr_last;
    prev_first = egress_request == null;

    // INGRESS
    if (ing_valid === 1'b1 && ing_ready === 1'b1) begin
      note($sformatf("ing_ beat hdr %h last %b", ing_hdr, ing_last));
      ingress_beat_taken();
    end

    if (core_low_edges == LIVE_EDGES) core_reset_apply();

    // INVALIDATIONS STILL REACHING THE BANKS
    for (int i = inv_open.size() - 1; i >= 0; i--) begin
      Invalidation inv;
      inv = inv_open[i];
      if (!inv.apply_known) begin
        if (now <= inv.t_arrival + APPLY_NS) begin
          inv.beats_at_apply = egr_beats;
        end else begin
          inv.apply_known = 1;
          inv.beats_to_clear = inv.beats_at_apply + INFLIGHT_BEATS;
          if (!inv.all) inv_open.delete(i);
        end
      end else if (inv.all && (egr_beats >= inv.beats_to_clear
                               || (egress_idle >= 32 && now > inv.t_arrival + 2.0 * APPLY_NS))) begin
        inv.t_cleared = now + APPLY_NS;
        inv_open.delete(i);
      end
    end
  endtask

  always @(posedge clk_core) core_edge();

  // CLK_PCIE SIDE
  task automatic pcie_edge();
    real now;
    int in_use;
    bit old_tags;
    bit doubt;
    now = $realtime;
    pcie_cycle++;
    if (ats_rx_ready === 1'b1) open_edge_ns.push_back(now);

    if (!rst_pcie_n) begin
      pcie_low_edges++;
      pcie_live_edges = 0;
      if (pcie_low_edges == 1) begin
        both_in_reset = !rst_core_n;
        if (t_pcie_assert < now - 1.0) t_pcie_assert = now - 1.0;
        pcie_reset_begin();
      end else if (!rst_core_n) begin
        both_in_reset = 1;
      end
      if (pcie_low_edges > LIVE_EDGES && (ats_rx_ready !== 1'b0 || ats_tx_valid !== 1'b0)) begin
        bench_fail($sformatf("ats_rx_ready %b, ats_tx_valid %b while clk_pcie logic is in reset", ats_rx_ready, ats_tx_valid));
      end
    end else begin
      pcie_low_edges = 0;
      pcie_live_edges++;
      if (pcie_live_edges > 2 * LIVE_EDGES && rst_core_n && core_live_edges > 2 * LIVE_EDGES
          && ($isunknown(ats_rx_ready) || $isunknown(ats_tx_valid))) begin
        bench_fail($sformatf("ats_rx_ready %b, ats_tx_valid %b unknown after reset", ats_rx_ready, ats_tx_valid));
      end
    end
    if (!pcie_started) begin
      if (pcie_low_edges == LIVE_EDGES) begin
        pcie_started = 1;
        pcie_reset_apply();
      end
      return;
    end
    if (ats_tx_valid === 1'b1 && $isunknown(ats_tx_data)) bench_fail("ats_tx_ message with unknown bits");

    // A completion taken at the edge at which its tag leaves again belongs
    // to the tag's earlier request, since the tag's record changes a cycle
    // after the send.
    if (ats_rx_valid === 1'b1 && ats_rx_ready === 1'b1) begin
      note($sformatf("ats_rx_ %h", ats_rx_data));
      ats_rx_taken(ats_rx_data, now);
    end
    if (ats_tx_valid === 1'b1 && ats_tx_ready === 1'b1) begin
      note($sformatf("ats_tx_ %h", ats_tx_data));
      ats_tx_taken(ats_tx_data, now);
    end

    if (pcie_low_edges == LIVE_EDGES) pcie_reset_apply();
    follow_scale(now);

    // TIMES WHEN A LOOKUP MAY WAIT WITHOUT BOUND
    in_use = 0;
    old_tags = 0;
    for (int t = 0; t < ENTRIES; t++) begin
      if (by_tag[t] != null && !released(by_tag[t], now)) begin
        in_use++;
        if (by_tag[t].core_epoch < core_epoch) old_tags = 1;
      end
    end
    doubt = in_use >= NEAR_FULL || old_tags || (ats_tx_valid === 1'b1 && ats_tx_ready !== 1'b1)
            || !rst_core_n || !rst_pcie_n || open_now() < pcie_block_open || now < t_core_assert + RESET_GRACE_NS;
    if (doubt) begin
      if (!uncertain_now) begin
        uncertain_begin.push_back(now);
        uncertain_end.push_back(now);
      end
      uncertain_end[uncertain_end.size() - 1] = now;
    end else if (uncertain_now) begin
      uncertain_end[uncertain_end.size() - 1] = now;
    end
    uncertain_now = doubt;
  endtask

  always @(posedge clk_pcie) pcie_edge();

  // Counted at the falling edge, so that every process at the next rising
  // edge sees the cycle that ends there.
  always @(negedge clk_pcie) if (ats_rx_ready === 1'b1) rx_open_cycles++;

  // END OF RUN
  function automatic void report_leftovers();
    int shown;
    shown = 0;
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = 0; i < queue_fifo[q].size(); i++) begin
        if (shown < 8) $display("  never left: %s, arrived %0.3f ns", queue_fifo[q][i].name(), queue_fifo[q][i].t_last);
        shown++;
      end
    end
    foreach (inv_pending[i]) begin
      $display("  no completion for invalidation itag %0d requester %h of %0.3f ns",
               inv_pending[i].itag, inv_pending[i].requester, inv_pending[i].t_arrival);
    end
  endfunction

endmodule
