`timescale 1ns/1ps
package tmb_model_pkg;
  import tmb_pkg::*;
  import tmb_tb_pkg::*;

  // A transmit request as it arrived on ingress
  class Request;
    int id;
    int seq;
    bit [QUEUE_BITS-1:0] queue;
    int beats;
    bit [5:0] bytes;
    bit [ACCESS_BITS-1:0] access;
    bit [PASID_BITS-1:0] pasid;
    bit [VA_BITS-1:0] va;
    bit [BEAT_BITS-1:0] data[MAX_BEATS];
    int bank;
    int core_epoch;
    real t_first;
    real t_last;
    int expected;
    real t_egress;
    longint egress_index;

    function key_t key();
      return key_of(pasid, va[VA_BITS-1:OFFSET_BITS], access);
    endfunction

    function string name();
      return $sformatf("request %0d (queue %0d, bank %0d, pasid %h, page %h, access %0d, %0d beats)",
                       id, queue, bank, pasid, va[VA_BITS-1:OFFSET_BITS], access, beats);
    endfunction
  endclass

  // A translation request seen on ats_tx_. Lifetimes are kept in open
  // cycles, the clk_pcie cycles with ats_rx_ready high counted from the start.
  class Translation;
    int tag;
    key_t key;
    real t_sent;
    real open_sent;
    real tick_low;                        // tick lengths that may be in force for it
    real tick_high;
    int core_epoch;
    bit answered;
    real t_answer;
    real open_answer;
    real alloc_lower;
    bit orphan;
    real t_orphan;
    real open_orphan;
    real open_reuse;                      // earliest release by the block after a clk_pcie reset
    real open_lifetime_end;               // no completion may arrive after this, once orphaned
  endclass

  // A translation completion seen on ats_rx_
  class Completion;
    Translation translation;
    int result;
    bit [3:0] grant;
    bit [PPAGE_BITS-1:0] ppage;
    real t_arrival;
    real open_arrival;
    bit must_drop;
    string drop_reason;
  endclass

  // An invalidation seen on ats_rx_, or a clk_pcie reset acting as one
  class Invalidation;
    int itag;
    bit [15:0] requester;
    bit pasid_valid;
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] page;
    int span;
    bit all;
    real t_arrival;
    int core_epoch;
    bit clear_path;                       // nothing was ahead of it, so its apply time is bounded
    longint beats_at_apply;
    bit apply_known;
    longint beats_to_clear;
    real t_cleared;
    bit done;
    real t_done;
    bit lost;

    function bit covers(key_t key);
      if (all) return 1;
      return span_covers(pasid_valid, pasid, page, span, key[ACCESS_BITS+VPAGE_BITS +: PASID_BITS],
                         key[ACCESS_BITS +: VPAGE_BITS]);
    endfunction

    function bit surely_cleared(real now);
      if (all) return apply_known && t_cleared >= 0.0 && now >= t_cleared;
      return done || lost;
    endfunction
  endclass

endpackage
