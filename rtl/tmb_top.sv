// Translation miss buffer: steers requests to four slot banks and merges their egress.
module tmb_top
  import tmb_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_pcie,
  input  logic                       rst_core_n,
  input  logic                       rst_pcie_n,

  // INGRESS STREAM
  input  logic                       ing_valid,
  output logic                       ing_ready,
  input  logic [BEAT_BITS-1:0]       ing_data,
  input  logic [ING_HDR_BITS-1:0]    ing_hdr,
  input  logic                       ing_last,

  // EGRESS STREAM
  output logic                       egr_valid,
  input  logic                       egr_ready,
  output logic [BEAT_BITS-1:0]       egr_data,
  output logic [EGR_HDR_BITS-1:0]    egr_hdr,
  output logic                       egr_last,

  // ATS PORTS
  output logic                       ats_tx_valid,
  input  logic                       ats_tx_ready,
  output logic [ATS_BITS-1:0]        ats_tx_data,
  input  logic                       ats_rx_valid,
  output logic                       ats_rx_ready,
  input  logic [ATS_BITS-1:0]        ats_rx_data,

  // SCAN
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // Beats of a bank can sit in its buffer, in both registers of the east and egress stages, and
  // count one cycle more while their egress is counted.
  localparam int HELD_BITS = $clog2(BUFFER_BEATS + 5);
  localparam int STREAM_BITS = 2 + 1 + EGR_HDR_BITS + BEAT_BITS;
  localparam int LAST_BIT = EGR_HDR_BITS + BEAT_BITS;
  localparam int TOP_SCAN_BASE = BANKS * BANK_CHAINS + XLAT_CHAINS;

  // RESETS
  logic                    core_reset_sync_n;
  logic                    pcie_reset_sync_n;
  logic [BANKS-1:0]        bank_reset_q;
  logic                    xlat_core_reset_q;
  logic                    xlat_pcie_reset_q;
  logic                    ingress_reset_p;
  logic [BANKS-1:0]        buffer_reset_p;
  logic                    east_reset_p;
  logic                    egress_reset_p;
  logic                    ingress_reset_q;
  logic [BANKS-1:0]        buffer_reset_q;
  logic                    east_reset_q;
  logic                    egress_reset_q;
  logic [BANKS-1:0]        bank_reset_n;
  logic                    xlat_core_reset_n;
  logic                    xlat_pcie_reset_n;
  logic                    ingress_reset_n;
  logic [BANKS-1:0]        buffer_reset_n;
  logic                    east_reset_n;
  logic                    egress_reset_n;

  // BANK STREAMS
  logic [BANKS-1:0]        in_valid;
  logic [BANKS-1:0]        in_ready;
  logic [BEAT_BITS-1:0]    west_data;
  logic [BANK_HDR_BITS-1:0] west_hdr;
  logic                    west_last;
  logic [BEAT_BITS-1:0]    east_data;
  logic [BANK_HDR_BITS-1:0] east_hdr;
  logic                    east_last;
  logic [BANKS-1:0]        out_valid;
  logic [BEAT_BITS-1:0]    out_data [BANKS];
  logic [EGR_HDR_BITS-1:0] out_hdr [BANKS];
  logic [BANKS-1:0]        out_last;
  logic [BANKS-1:0]        out_credit;

  // CONFIGURATION AND QUERY
  logic [RETRY_BITS-1:0]   cfg_budget;
  logic [3:0]              cfg_scale;
  logic [QUEUE_BITS-1:0]   qry_queue;
  logic [BANKS-1:0]        qry_busy;

  // LOOKUPS AND TRANSLATION MESSAGES
  logic [BANKS-1:0]             lk_valid;
  logic [BANKS-1:0]             lk_ready;
  logic [BANKS*PASID_BITS-1:0]  lk_pasid;
  logic [BANKS*VPAGE_BITS-1:0]  lk_page;
  logic [BANKS*ACCESS_BITS-1:0] lk_access;
  logic [BANKS*SLOT_BITS-1:0]   lk_slot;
  logic [BANKS-1:0]             xm_valid;
  logic [1:0]                   xm_kind;
  logic [SLOT_BITS-1:0]         xm_slot;
  logic [ENTRY_BITS-1:0]        xm_entry;
  logic [1:0]                   xm_status;
  logic [PPAGE_BITS-1:0]        xm_ppage;
  logic [ACCESS_BITS-1:0]       xm_grant;
  logic [PASID_BITS-1:0]        xm_pasid;
  logic [VPAGE_BITS-1:0]        xm_page;
  logic [SPAN_BITS-1:0]         xm_span;
  logic                         xm_any_pasid;
  logic                         xm_all;
  logic [BANKS-1:0]             inv_done;
  logic                         inv_clear;

  // BUFFERS AND MERGE
  logic [BANKS-1:0]        head_valid;
  logic [BANKS-1:0]        head_ready;
  logic [BEAT_BITS-1:0]    head_data [BANKS];
  logic [EGR_HDR_BITS-1:0] head_hdr [BANKS];
  logic [BANKS-1:0]        head_last;
  logic [STREAM_BITS-1:0]  head_beat [BANKS];
  logic                    east_merged_valid;
  logic                    east_merged_ready;
  logic [STREAM_BITS-1:0]  east_merged_beat;
  logic                    east_valid;
  logic                    east_ready;
  logic [STREAM_BITS-1:0]  east_beat;
  logic                    final_valid;
  logic                    final_ready;
  logic [STREAM_BITS-1:0]  final_beat;
  logic [1:0]              egr_bank;
  logic [BANKS-1:0]        taken;
  logic [BANKS-1:0]        counted;
  logic [BANKS-1:0][HELD_BITS-1:0] held_next;

  // RESET SYNCHRONIZERS
  tmb_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_sync_n)
  );

  tmb_reset_sync u_pcie_reset_sync (
    .clk        (clk_pcie),
    .rst_pin_n  (rst_pcie_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pcie_reset_sync_n)
  );

  // RESET DISTRIBUTION
  // Every level and every group of the top's own logic gets its own flops after the synchronizer.
  // Each partition registers its reset input once more, so the top's own groups take two flops
  // here and all levels leave reset in the same cycle. Test mode passes the pin through, as the
  // synchronizers do.
  always_ff @(posedge clk_core) begin
    bank_reset_q <= {BANKS{core_reset_sync_n}};
    xlat_core_reset_q <= core_reset_sync_n;
    ingress_reset_p <= core_reset_sync_n;
    buffer_reset_p <= {BANKS{core_reset_sync_n}};
    east_reset_p <= core_reset_sync_n;
    egress_reset_p <= core_reset_sync_n;
    ingress_reset_q <= ingress_reset_p;
    buffer_reset_q <= buffer_reset_p;
    east_reset_q <= east_reset_p;
    egress_reset_q <= egress_reset_p;
  end

  always_ff @(posedge clk_pcie) begin
    xlat_pcie_reset_q <= pcie_reset_sync_n;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    tmb_reset_mux u_mux (
      .scan_mode   (scan_mode),
      .rst_pin_n   (rst_core_n),
      .rst_local_n (bank_reset_q[b]),
      .rst_n       (bank_reset_n[b])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer_reset
    tmb_reset_mux u_mux (
      .scan_mode   (scan_mode),
      .rst_pin_n   (rst_core_n),
      .rst_local_n (buffer_reset_q[b]),
      .rst_n       (buffer_reset_n[b])
    );
  end

  tmb_reset_mux u_xlat_core_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_core_n),
    .rst_local_n (xlat_core_reset_q),
    .rst_n       (xlat_core_reset_n)
  );

  tmb_reset_mux u_xlat_pcie_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_pcie_n),
    .rst_local_n (xlat_pcie_reset_q),
    .rst_n       (xlat_pcie_reset_n)
  );

  tmb_reset_mux u_ingress_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_core_n),
    .rst_local_n (ingress_reset_q),
    .rst_n       (ingress_reset_n)
  );

  tmb_reset_mux u_east_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_core_n),
    .rst_local_n (east_reset_q),
    .rst_n       (east_reset_n)
  );

  tmb_reset_mux u_egress_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_core_n),
    .rst_local_n (egress_reset_q),
    .rst_n       (egress_reset_n)
  );

  // INGRESS AND STEERING
  tmb_top_ingress #(
    .HELD_BITS (HELD_BITS)
  ) u_ingress (
    .clk_core      (clk_core),
    .rst_n         (ingress_reset_n),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_hdr       (ing_hdr),
    .ing_last      (ing_last),
    .bank_valid    (in_valid),
    .bank_ready    (in_ready),
    .west_data     (west_data),
    .west_hdr      (west_hdr),
    .west_last     (west_last),
    .east_data     (east_data),
    .east_hdr      (east_hdr),
    .east_last     (east_last),
    .query_queue   (qry_queue),
    .query_busy    (qry_busy),
    .counted       (counted),
    .held_next     (held_next),
    .retry_budget  (cfg_budget),
    .timeout_scale (cfg_scale)
  );

  // BANK 0
  tmb_bank u_bank0 (
    .clk_core     (clk_core),
    .rst_core_n   (bank_reset_n[0]),
    .in_valid     (in_valid[0]),
    .in_ready     (in_ready[0]),
    .in_data      (west_data),
    .in_hdr       (west_hdr),
    .in_last      (west_last),
    .out_valid    (out_valid[0]),
    .out_data     (out_data[0]),
    .out_hdr      (out_hdr[0]),
    .out_last     (out_last[0]),
    .out_credit   (out_credit[0]),
    .cfg_budget   (cfg_budget),
    .qry_queue    (qry_queue),
    .qry_busy     (qry_busy[0]),
    .lk_valid     (lk_valid[0]),
    .lk_ready     (lk_ready[0]),
    .lk_pasid     (lk_pasid[0*PASID_BITS +: PASID_BITS]),
    .lk_page      (lk_page[0*VPAGE_BITS +: VPAGE_BITS]),
    .lk_access    (lk_access[0*ACCESS_BITS +: ACCESS_BITS]),
    .lk_slot      (lk_slot[0*SLOT_BITS +: SLOT_BITS]),
    .xm_valid     (xm_valid[0]),
    .xm_kind      (xm_kind),
    .xm_slot      (xm_slot),
    .xm_entry     (xm_entry),
    .xm_status    (xm_status),
    .xm_ppage     (xm_ppage),
    .xm_grant     (xm_grant),
    .xm_pasid     (xm_pasid),
    .xm_page      (xm_page),
    .xm_span      (xm_span),
    .xm_any_pasid (xm_any_pasid),
    .xm_all       (xm_all),
    .inv_done     (inv_done[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  // BANK 1
  tmb_bank u_bank1 (
    .clk_core     (clk_core),
    .rst_core_n   (bank_reset_n[1]),
    .in_valid     (in_valid[1]),
    .in_ready     (in_ready[1]),
    .in_data      (east_data),
    .in_hdr       (east_hdr),
    .in_last      (east_last),
    .out_valid    (out_valid[1]),
    .out_data     (out_data[1]),
    .out_hdr      (out_hdr[1]),
    .out_last     (out_last[1]),
    .out_credit   (out_credit[1]),
    .cfg_budget   (cfg_budget),
    .qry_queue    (qry_queue),
    .qry_busy     (qry_busy[1]),
    .lk_valid     (lk_valid[1]),
    .lk_ready     (lk_ready[1]),
    .lk_pasid     (lk_pasid[1*PASID_BITS +: PASID_BITS]),
    .lk_page      (lk_page[1*VPAGE_BITS +: VPAGE_BITS]),
    .lk_access    (lk_access[1*ACCESS_BITS +: ACCESS_BITS]),
    .lk_slot      (lk_slot[1*SLOT_BITS +: SLOT_BITS]),
    .xm_valid     (xm_valid[1]),
    .xm_kind      (xm_kind),
    .xm_slot      (xm_slot),
    .xm_entry     (xm_entry),
    .xm_status    (xm_status),
    .xm_ppage     (xm_ppage),
    .xm_grant     (xm_grant),
    .xm_pasid     (xm_pasid),
    .xm_page      (xm_page),
    .xm_span      (xm_span),
    .xm_any_pasid (xm_any_pasid),
    .xm_all       (xm_all),
    .inv_done     (inv_done[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  // BANK 2
  tmb_bank u_bank2 (
    .clk_core     (clk_core),
    .rst_core_n   (bank_reset_n[2]),
    .in_valid     (in_valid[2]),
    .in_ready     (in_ready[2]),
    .in_data      (west_data),
    .in_hdr       (west_hdr),
    .in_last      (west_last),
    .out_valid    (out_valid[2]),
    .out_data     (out_data[2]),
    .out_hdr      (out_hdr[2]),
    .out_last     (out_last[2]),
    .out_credit   (out_credit[2]),
    .cfg_budget   (cfg_budget),
    .qry_queue    (qry_queue),
    .qry_busy     (qry_busy[2]),
    .lk_valid     (lk_valid[2]),
    .lk_ready     (lk_ready[2]),
    .lk_pasid     (lk_pasid[2*PASID_BITS +: PASID_BITS]),
    .lk_page      (lk_page[2*VPAGE_BITS +: VPAGE_BITS]),
    .lk_access    (lk_access[2*ACCESS_BITS +: ACCESS_BITS]),
    .lk_slot      (lk_slot[2*SLOT_BITS +: SLOT_BITS]),
    .xm_valid     (xm_valid[2]),
    .xm_kind      (xm_kind),
    .xm_slot      (xm_slot),
    .xm_entry     (xm_entry),
    .xm_status    (xm_status),
    .xm_ppage     (xm_ppage),
    .xm_grant     (xm_grant),
    .xm_pasid     (xm_pasid),
    .xm_page      (xm_page),
    .xm_span      (xm_span),
    .xm_any_pasid (xm_any_pasid),
    .xm_all       (xm_all),
    .inv_done     (inv_done[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  // BANK 3
  tmb_bank u_bank3 (
    .clk_core     (clk_core),
    .rst_core_n   (bank_reset_n[3]),
    .in_valid     (in_valid[3]),
    .in_ready     (in_ready[3]),
    .in_data      (east_data),
    .in_hdr       (east_hdr),
    .in_last      (east_last),
    .out_valid    (out_valid[3]),
    .out_data     (out_data[3]),
    .out_hdr      (out_hdr[3]),
    .out_last     (out_last[3]),
    .out_credit   (out_credit[3]),
    .cfg_budget   (cfg_budget),
    .qry_queue    (qry_queue),
    .qry_busy     (qry_busy[3]),
    .lk_valid     (lk_valid[3]),
    .lk_ready     (lk_ready[3]),
    .lk_pasid     (lk_pasid[3*PASID_BITS +: PASID_BITS]),
    .lk_page      (lk_page[3*VPAGE_BITS +: VPAGE_BITS]),
    .lk_access    (lk_access[3*ACCESS_BITS +: ACCESS_BITS]),
    .lk_slot      (lk_slot[3*SLOT_BITS +: SLOT_BITS]),
    .xm_valid     (xm_valid[3]),
    .xm_kind      (xm_kind),
    .xm_slot      (xm_slot),
    .xm_entry     (xm_entry),
    .xm_status    (xm_status),
    .xm_ppage     (xm_ppage),
    .xm_grant     (xm_grant),
    .xm_pasid     (xm_pasid),
    .xm_page      (xm_page),
    .xm_span      (xm_span),
    .xm_any_pasid (xm_any_pasid),
    .xm_all       (xm_all),
    .inv_done     (inv_done[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  // TRANSLATION PARTITION
  tmb_xlat u_xlat (
    .clk_core     (clk_core),
    .clk_pcie     (clk_pcie),
    .rst_core_n   (xlat_core_reset_n),
    .rst_pcie_n   (xlat_pcie_reset_n),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_pasid     (lk_pasid),
    .lk_page      (lk_page),
    .lk_access    (lk_access),
    .lk_slot      (lk_slot),
    .xm_valid     (xm_valid),
    .xm_kind      (xm_kind),
    .xm_slot      (xm_slot),
    .xm_entry     (xm_entry),
    .xm_status    (xm_status),
    .xm_ppage     (xm_ppage),
    .xm_grant     (xm_grant),
    .xm_pasid     (xm_pasid),
    .xm_page      (xm_page),
    .xm_span      (xm_span),
    .xm_any_pasid (xm_any_pasid),
    .xm_all       (xm_all),
    .inv_clear    (inv_clear),
    .cfg_scale    (cfg_scale),
    .ats_tx_valid (ats_tx_valid),
    .ats_tx_ready (ats_tx_ready),
    .ats_tx_data  (ats_tx_data),
    .ats_rx_valid (ats_rx_valid),
    .ats_rx_ready (ats_rx_ready),
    .ats_rx_data  (ats_rx_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[BANKS*BANK_CHAINS +: XLAT_CHAINS]),
    .scan_out     (scan_out[BANKS*BANK_CHAINS +: XLAT_CHAINS])
  );

  // EGRESS BUFFERS
  tmb_top_buffer u_buffer0 (
    .clk_core    (clk_core),
    .rst_n       (buffer_reset_n[0]),
    .scan_en     (scan_en),
    .write_valid (out_valid[0]),
    .write_data  (out_data[0]),
    .write_hdr   (out_hdr[0]),
    .write_last  (out_last[0]),
    .credit      (out_credit[0]),
    .head_valid  (head_valid[0]),
    .head_ready  (head_ready[0]),
    .head_data   (head_data[0]),
    .head_hdr    (head_hdr[0]),
    .head_last   (head_last[0])
  );

  tmb_top_buffer u_buffer1 (
    .clk_core    (clk_core),
    .rst_n       (buffer_reset_n[1]),
    .scan_en     (scan_en),
    .write_valid (out_valid[1]),
    .write_data  (out_data[1]),
    .write_hdr   (out_hdr[1]),
    .write_last  (out_last[1]),
    .credit      (out_credit[1]),
    .head_valid  (head_valid[1]),
    .head_ready  (head_ready[1]),
    .head_data   (head_data[1]),
    .head_hdr    (head_hdr[1]),
    .head_last   (head_last[1])
  );

  tmb_top_buffer u_buffer2 (
    .clk_core    (clk_core),
    .rst_n       (buffer_reset_n[2]),
    .scan_en     (scan_en),
    .write_valid (out_valid[2]),
    .write_data  (out_data[2]),
    .write_hdr   (out_hdr[2]),
    .write_last  (out_last[2]),
    .credit      (out_credit[2]),
    .head_valid  (head_valid[2]),
    .head_ready  (head_ready[2]),
    .head_data   (head_data[2]),
    .head_hdr    (head_hdr[2]),
    .head_last   (head_last[2])
  );

  tmb_top_buffer u_buffer3 (
    .clk_core    (clk_core),
    .rst_n       (buffer_reset_n[3]),
    .scan_en     (scan_en),
    .write_valid (out_valid[3]),
    .write_data  (out_data[3]),
    .write_hdr   (out_hdr[3]),
    .write_last  (out_last[3]),
    .credit      (out_credit[3]),
    .head_valid  (head_valid[3]),
    .head_ready  (head_ready[3]),
    .head_data   (head_data[3]),
    .head_hdr    (head_hdr[3]),
    .head_last   (head_last[3])
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_head
    assign head_beat[b] = {2'(b), head_last[b], head_hdr[b], head_data[b]};
  end

  // EAST MERGE
  // Banks 1 and 3 are merged before their stream crosses to the west, so only one bus crosses.
  tmb_top_merge #(
    .WIDTH    (STREAM_BITS),
    .LAST_BIT (LAST_BIT)
  ) u_east_merge (
    .clk_core     (clk_core),
    .rst_n        (east_reset_n),
    .left_valid   (head_valid[1]),
    .left_ready   (head_ready[1]),
    .left_beat    (head_beat[1]),
    .right_valid  (head_valid[3]),
    .right_ready  (head_ready[3]),
    .right_beat   (head_beat[3]),
    .merged_valid (east_merged_valid),
    .merged_ready (east_merged_ready),
    .merged_beat  (east_merged_beat)
  );

  tmb_top_skid #(
    .WIDTH        (STREAM_BITS),
    .CONTROL_BITS (3)
  ) u_east_stage (
    .clk_core  (clk_core),
    .rst_n     (east_reset_n),
    .scan_en   (scan_en),
    .in_valid  (east_merged_valid),
    .in_ready  (east_merged_ready),
    .in_beat   (east_merged_beat),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_beat  (east_beat)
  );

  // WEST BUFFERS WITH THE EAST STREAM
  tmb_top_final_merge #(
    .WIDTH    (STREAM_BITS),
    .LAST_BIT (LAST_BIT)
  ) u_final_merge (
    .clk_core     (clk_core),
    .rst_n        (egress_reset_n),
    .lower_valid  (head_valid[0]),
    .lower_ready  (head_ready[0]),
    .lower_beat   (head_beat[0]),
    .upper_valid  (head_valid[2]),
    .upper_ready  (head_ready[2]),
    .upper_beat   (head_beat[2]),
    .east_valid   (east_valid),
    .east_ready   (east_ready),
    .east_beat    (east_beat),
    .merged_valid (final_valid),
    .merged_ready (final_ready),
    .merged_beat  (final_beat)
  );

  // EGRESS REGISTERS
  tmb_top_skid #(
    .WIDTH        (STREAM_BITS),
    .CONTROL_BITS (3)
  ) u_egress_stage (
    .clk_core  (clk_core),
    .rst_n     (egress_reset_n),
    .scan_en   (scan_en),
    .in_valid  (final_valid),
    .in_ready  (final_ready),
    .in_beat   (final_beat),
    .out_valid (egr_valid),
    .out_ready (egr_ready),
    .out_beat  ({egr_bank, egr_last, egr_hdr, egr_data})
  );

  // BEAT ACCOUNTING AND INVALIDATION
  for (genvar b = 0; b < BANKS; b++) begin : g_taken
    assign taken[b] = egr_valid & egr_ready & (egr_bank == 2'(b));
  end

  tmb_top_tracker #(
    .HELD_BITS (HELD_BITS)
  ) u_tracker (
    .clk_core  (clk_core),
    .rst_n     (egress_reset_n),
    .arrive    (out_valid),
    .taken     (taken),
    .counted   (counted),
    .held_next (held_next),
    .inv_done  (inv_done),
    .inv_clear (inv_clear)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched by location after placement, so their outputs are tied
  // off here and their inputs are left open until then.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:TOP_SCAN_BASE];
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

endmodule
