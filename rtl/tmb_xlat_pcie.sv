// ATS side of the translation partition: message formats, tag lifetimes and the invalidation record.
module tmb_xlat_pcie
  import tmb_pkg::*;
(
  input  logic                   clk_pcie,
  input  logic                   rst_pcie_n,
  input  logic                   hold,                // FIFO halves closed
  input  logic                   port_hold,           // ats_ ports closed
  input  logic                   port_hold_next,
  input  logic                   core_reset,          // clk_core reset seen here
  input  logic [3:0]             cfg_scale,           // level from the clk_core register
  input  logic                   scan_en,

  // RESET HANDOVER
  input  logic [ENTRIES-1:0]     core_mask,           // entries in use at clk_core, synchronized
  output logic [ENTRIES-1:0]     tag_mask,            // tags in use here

  // ATS PORTS
  output logic                   ats_tx_valid,
  input  logic                   ats_tx_ready,
  output logic [ATS_BITS-1:0]    ats_tx_data,
  input  logic                   ats_rx_valid,
  output logic                   ats_rx_ready,
  // Received bits above the span are ignored by the message formats.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ATS_BITS-1:0]    ats_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // MESSAGES TO CLK_CORE
  output logic                   rx_write,
  input  logic                   rx_full,
  output logic [1:0]             rx_kind,
  output logic [ENTRY_BITS-1:0]  rx_tag,
  output logic                   rx_fault,
  output logic [ACCESS_BITS-1:0] rx_grant,
  output logic                   rx_any_pasid,
  output logic [PASID_BITS-1:0]  rx_pasid,
  output logic [VPAGE_BITS-1:0]  rx_page,             // physical page in the low bits for a completion
  output logic [SPAN_BITS-1:0]   rx_span,

  // MESSAGES FROM CLK_CORE
  output logic                   tx_read,
  input  logic                   tx_empty,
  input  logic                   tx_done,             // 1 invalidation applied, 0 translation request
  input  logic [ENTRY_BITS-1:0]  tx_tag,
  input  logic [ACCESS_BITS-1:0] tx_access,
  input  logic [PASID_BITS-1:0]  tx_pasid,
  input  logic [VPAGE_BITS-1:0]  tx_page
);

  localparam logic [1:0] RX_COMPLETION = 2'd0;
  localparam logic [1:0] RX_INVALIDATE = 2'd1;
  localparam logic [1:0] RX_TIMEOUT = 2'd2;
  localparam logic [1:0] RX_RELEASE = 2'd3;
  localparam int RXF_KIND = 0;
  localparam int HELD_BITS = 102;                     // received fields end with the span
  localparam int ITAG_BITS = 5;
  localparam int REQUESTER_BITS = 16;
  localparam int RECORD_BITS = 5;                     // 32 invalidations, one per itag
  localparam int RECORDS = 1 << RECORD_BITS;

  // ATS RX FIELDS
  localparam int RXF_TAG = 2;
  localparam int RXF_RESULT = 8;
  localparam int RXF_GRANTED = 10;
  localparam int RXF_PPAGE = 14;
  localparam int RXF_ITAG = 2;
  localparam int RXF_REQUESTER = 7;
  localparam int RXF_PASID_VALID = 23;
  localparam int RXF_PASID = 24;
  localparam int RXF_PAGE = 44;
  localparam int RXF_SPAN = 96;

  // ATS TX FIELDS
  localparam int TXF_TAG = 2;
  localparam int TXF_ACCESS = 8;
  localparam int TXF_PASID = 11;
  localparam int TXF_PAGE = 31;
  localparam int TXF_ITAG = 2;
  localparam int TXF_REQUESTER = 7;

  logic [HELD_BITS-1:0]      head;
  logic [HELD_BITS-1:0]      spare;
  logic                      head_use;            // completion used: passed on, or dropped with a release
  logic                      head_late;           // used as a release
  logic                      head_fresh;          // taken a cycle ago, judged now
  logic                      head_use_now;
  logic                      head_late_now;
  logic                      spare_use;
  logic                      spare_late;
  logic                      spare_fresh;
  logic                      spare_use_now;
  logic                      spare_late_now;
  logic [ENTRY_BITS-1:0]     fresh_tag;
  logic                      fresh_use;
  logic                      fresh_late;
  logic                      judged;
  logic [ENTRIES-1:0]        tags_usable;
  logic [ENTRIES-1:0]        tags_expired;
  logic [ENTRIES-1:0]        usable_seen;         // tag states of the cycle before
  logic [ENTRIES-1:0]        expired_seen;
  logic                      sent_seen;
  logic [ENTRY_BITS-1:0]     sent_tag_seen;
  logic [1:0]                held;
  logic [1:0]                held_next;
  logic                      accept;
  logic                      pop;

  logic [ENTRIES-1:0]        tags_busy;
  logic [ENTRIES-1:0]        tags_queued;

  logic                      head_valid;
  logic                      head_completion;
  logic                      head_invalidate;
  logic [ENTRY_BITS-1:0]     head_tag;
  logic                      head_forward;
  logic                      head_release;
  logic                      head_write;
  logic                      head_go;

  logic                      notice;
  logic [ENTRY_BITS-1:0]     notice_tag;
  logic                      notice_release;
  logic                      notice_go;
  logic                      notice_turn;

  logic [ITAG_BITS-1:0]      record_itag [RECORDS];
  logic [REQUESTER_BITS-1:0] record_requester [RECORDS];
  logic [RECORD_BITS:0]      record_write;
  logic [RECORD_BITS:0]      record_write_next;
  logic [RECORD_BITS:0]      record_answer;
  logic [RECORD_BITS:0]      record_read;
  logic                      record_room;
  logic                      record_push;
  logic                      record_answered;

  logic [1:0]                out_count;
  logic [1:0]                out_count_next;
  logic                      out_taken;
  logic                      out_load;
  logic [ATS_BITS-1:0]       out_message;
  logic [ATS_BITS-1:0]       spare_message;
  logic                      pin_request;
  logic                      spare_request;
  logic                      sent;
  logic [ENTRY_BITS-1:0]     sent_tag;
  logic                      load_completion;
  logic                      load_request;
  logic                      done_taken;
  logic                      pin_move;
  logic                      pin_clk;

  // ATS RX INPUT
  // Two held messages let ats_rx_ready come from a flop: a transfer in the
  // cycle in which ready falls still finds room.
  assign accept = ats_rx_valid && ats_rx_ready;

  always_comb begin
    held_next = held;
    if (accept && !pop) begin
      held_next = held + 2'd1;
    end else if (pop && !accept) begin
      held_next = held - 2'd1;
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      held <= '0;
      ats_rx_ready <= 1'b0;
    end else begin
      held <= held_next;
      ats_rx_ready <= !port_hold_next && held_next != 2'd2;
    end
  end

  // COMPLETION DECISION
  // A completion's outcome is fixed by its tag's state in the cycle in which
  // it is taken, and travels with it through the two places. An outstanding
  // tag's completion is passed on. An expired tag's completion is dropped
  // and releases the tag. A completion after the timeout is dropped while
  // the timeout notice still waits, since the notice may wait behind held
  // messages for longer than the tag's lifetime, and so is one of an idle
  // tag or one whose release is due. The record takes a send a cycle after
  // the request's transfer, so a completion taken in that cycle is used.
  // The states of the transfer's cycle are kept for one cycle and the
  // completion is judged from them in the next, which keeps the pins off the
  // tag record.
  always_ff @(posedge clk_pcie) begin
    usable_seen <= tags_usable;
    expired_seen <= tags_expired;
    sent_seen <= sent;
    sent_tag_seen <= sent_tag;
    fresh_tag <= ats_rx_data[RXF_TAG +: ENTRY_BITS];
  end

  assign fresh_use = usable_seen[fresh_tag] || (sent_seen && sent_tag_seen == fresh_tag);
  assign fresh_late = expired_seen[fresh_tag];
  assign head_use_now = head_fresh ? fresh_use : head_use;
  assign head_late_now = head_fresh ? fresh_late : head_late;
  assign spare_use_now = spare_fresh ? fresh_use : spare_use;
  assign spare_late_now = spare_fresh ? fresh_late : spare_late;
  assign judged = fresh_use && ((head_fresh && head[RXF_KIND +: 2] == ATS_RX_COMPLETION)
                             || (spare_fresh && spare[RXF_KIND +: 2] == ATS_RX_COMPLETION));

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      head_fresh <= 1'b0;
      spare_fresh <= 1'b0;
    end else begin
      head_fresh <= accept && (held == 2'd0 || (held == 2'd1 && pop));
      spare_fresh <= accept && ((held == 2'd1 && !pop) || held == 2'd2);
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (accept && (held == 2'd0 || (held == 2'd1 && pop))) begin
      head <= ats_rx_data[HELD_BITS-1:0];
    end else if (pop && held == 2'd2) begin
      head <= spare;
      head_use <= spare_use_now;
      head_late <= spare_late_now;
    end else begin
      head_use <= head_use_now;
      head_late <= head_late_now;
    end
    if (accept && ((held == 2'd1 && !pop) || held == 2'd2)) begin
      spare <= ats_rx_data[HELD_BITS-1:0];
    end else begin
      spare_use <= spare_use_now;
      spare_late <= spare_late_now;
    end
  end

  // HEAD DECISION
  // Completions wait while the core is in reset, so the tags handed over
  // in the reset handshake stay as they were. Invalidations are answered
  // here during a core reset.
  assign head_valid = held != 2'd0;
  assign head_completion = head[1:0] == ATS_RX_COMPLETION;
  assign head_invalidate = head[1:0] == ATS_RX_INVALIDATE;
  assign head_tag = head[RXF_TAG +: ENTRY_BITS];

  assign head_forward = head_completion && head_use_now && !head_late_now;
  assign head_release = head_completion && head_use_now && head_late_now;
  assign head_write = head_forward || head_release || (head_invalidate && !core_reset);

  assign notice_go = notice && !hold && !rx_full && (notice_turn || !(head_valid && head_write));
  assign head_go = head_valid && !port_hold && (!head_invalidate || record_room)
                && (!head_write || (!hold && !rx_full && !notice_go));
  assign pop = head_go;

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      notice_turn <= 1'b0;
    end else if (notice && head_valid && head_write && !hold && !rx_full) begin
      notice_turn <= !notice_turn;
    end
  end

  // MESSAGES TO CLK_CORE
  always_comb begin
    rx_write = notice_go || (head_go && head_write);
    rx_kind = RX_COMPLETION;
    rx_tag = head_tag;
    rx_fault = head[RXF_RESULT +: 2] != 2'd0 || !head[RXF_GRANTED];
    rx_grant = head[RXF_GRANTED + 1 +: ACCESS_BITS];
    rx_any_pasid = !head[RXF_PASID_VALID];
    rx_pasid = head[RXF_PASID +: PASID_BITS];
    rx_page = head[RXF_PAGE +: VPAGE_BITS];
    rx_span = head[RXF_SPAN +: SPAN_BITS];
    if (notice_go) begin
      rx_kind = notice_release ? RX_RELEASE : RX_TIMEOUT;
      rx_tag = notice_tag;
    end else if (head_release) begin
      rx_kind = RX_RELEASE;
    end else if (head_invalidate) begin
      rx_kind = RX_INVALIDATE;
    end else begin
      rx_page = VPAGE_BITS'(head[RXF_PPAGE +: PPAGE_BITS]);
    end
  end

  // TAG LIFETIMES
  tmb_xlat_tags u_tags (
    .clk_pcie       (clk_pcie),
    .rst_pcie_n     (rst_pcie_n),
    .cfg_scale      (cfg_scale),
    .core_reset     (core_reset),
    .core_mask      (core_mask),
    .open           (ats_rx_ready),
    .send           (sent),
    .send_tag       (sent_tag),
    .usable         (tags_usable),
    .expired        (tags_expired),
    .judged         (judged),
    .judged_tag     (fresh_tag),
    .passed         (head_go && head_completion && head_use_now),
    .passed_tag     (head_tag),
    .notice_sent    (notice_go),
    .notice         (notice),
    .notice_tag     (notice_tag),
    .notice_release (notice_release),
    .busy           (tags_busy)
  );

  // TAG MASK
  // A request queued at the pins, or sent in the cycle before, counts as
  // in use, so the mask handed to a resetting core never misses a tag that
  // is about to become outstanding. The mask is empty during an own reset.
  always_comb begin
    tags_queued = '0;
    if (out_count != 2'd0 && pin_request) begin
      tags_queued[ats_tx_data[TXF_TAG +: ENTRY_BITS]] = 1'b1;
    end
    if (out_count == 2'd2 && spare_request) begin
      tags_queued[spare_message[TXF_TAG +: ENTRY_BITS]] = 1'b1;
    end
    if (sent) begin
      tags_queued[sent_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      tag_mask <= '0;
    end else begin
      tag_mask <= tags_busy | tags_queued;
    end
  end

  // INVALIDATION RECORD
  // Entries from read to answer are answered and wait for ats_tx_, entries
  // from answer to write wait for the core. A core reset answers them all.
  assign record_room = (record_write - record_read) != (RECORD_BITS + 1)'(RECORDS);
  assign record_push = head_go && head_invalidate;
  assign record_answered = record_read != record_answer;
  assign record_write_next = record_write + (RECORD_BITS + 1)'(record_push);

  always_ff @(posedge clk_pcie) begin
    if (record_push) begin
      record_itag[record_write[RECORD_BITS-1:0]] <= head[RXF_ITAG +: ITAG_BITS];
      record_requester[record_write[RECORD_BITS-1:0]] <= head[RXF_REQUESTER +: REQUESTER_BITS];
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      record_write <= '0;
      record_answer <= '0;
      record_read <= '0;
    end else begin
      record_write <= record_write_next;
      if (core_reset) begin
        record_answer <= record_write_next;
      end else if (done_taken && record_answer != record_write) begin
        record_answer <= record_answer + 1'b1;
      end
      if (load_completion) begin
        record_read <= record_read + 1'b1;
      end
    end
  end

  // MESSAGES FROM CLK_CORE
  assign done_taken = !hold && !tx_empty && tx_done;
  assign tx_read = done_taken || load_request;

  // ATS TX OUTPUT
  // A two-message queue at the pins keeps ats_tx_ready off the internal
  // logic. The ready input only moves the queue, and the loads see its
  // occupancy from a flop. The pin register is clock gated by ready, and
  // the spare loads whenever the pin register holds a message, so the late
  // ready pin reaches the gate and the count flops only.
  assign out_taken = ats_tx_valid && ats_tx_ready;
  assign load_completion = out_count != 2'd2 && !port_hold && record_answered;
  assign load_request = out_count != 2'd2 && !hold && !record_answered && !tx_empty && !tx_done;
  assign out_load = load_completion || load_request;

  always_comb begin
    out_message = '0;
    if (load_completion) begin
      out_message[1:0] = ATS_TX_INV_DONE;
      out_message[TXF_ITAG +: ITAG_BITS] = record_itag[record_read[RECORD_BITS-1:0]];
      out_message[TXF_REQUESTER +: REQUESTER_BITS] = record_requester[record_read[RECORD_BITS-1:0]];
    end else begin
      out_message[1:0] = ATS_TX_REQUEST;
      out_message[TXF_TAG +: ENTRY_BITS] = tx_tag;
      out_message[TXF_ACCESS +: ACCESS_BITS] = tx_access;
      out_message[TXF_PASID +: PASID_BITS] = tx_pasid;
      out_message[TXF_PAGE +: VPAGE_BITS] = tx_page;
    end
  end

  always_comb begin
    out_count_next = out_count;
    if (out_load && !out_taken) begin
      out_count_next = out_count + 2'd1;
    end else if (out_taken && !out_load) begin
      out_count_next = out_count - 2'd1;
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      out_count <= '0;
      ats_tx_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      out_count <= out_count_next;
      ats_tx_valid <= !port_hold_next && out_count_next != 2'd0;
      sent <= out_taken && pin_request;
    end
  end

  assign pin_move = out_taken || out_count == 2'd0;

  tmb_clock_gate u_pin_gate (
    .clk         (clk_pcie),
    .enable      (pin_move),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (out_count == 2'd2) begin
      ats_tx_data <= spare_message;
      pin_request <= spare_request;
    end else begin
      ats_tx_data <= out_message;
      pin_request <= load_request;
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (out_load && out_count != 2'd0) begin
      spare_message <= out_message;
      spare_request <= load_request;
    end
    sent_tag <= ats_tx_data[TXF_TAG +: ENTRY_BITS];
  end

endmodule
