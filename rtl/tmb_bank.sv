// Slot bank: parks up to SLOTS requests and releases them oldest first per queue.
module tmb_bank
  import tmb_pkg::*;
#(
  parameter int SLOTS = BANK_SLOTS
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,        // synchronized at the top

  // INGRESS FROM THE TOP
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [BEAT_BITS-1:0]       in_data,
  input  logic [BANK_HDR_BITS-1:0]   in_hdr,
  input  logic                       in_last,

  // EGRESS TO THE TOP BUFFER
  output logic                       out_valid,
  output logic [BEAT_BITS-1:0]       out_data,
  output logic [EGR_HDR_BITS-1:0]    out_hdr,
  output logic                       out_last,
  input  logic                       out_credit,

  // CONFIGURATION AND QUEUE QUERY
  input  logic [RETRY_BITS-1:0]      cfg_budget,
  input  logic [QUEUE_BITS-1:0]      qry_queue,
  output logic                       qry_busy,

  // LOOKUP TO THE TRANSLATION PARTITION
  output logic                       lk_valid,
  input  logic                       lk_ready,
  output logic [PASID_BITS-1:0]      lk_pasid,
  output logic [VPAGE_BITS-1:0]      lk_page,
  output logic [ACCESS_BITS-1:0]     lk_access,
  output logic [SLOT_BITS-1:0]       lk_slot,

  // TRANSLATION MESSAGES
  input  logic                       xm_valid,
  input  logic [1:0]                 xm_kind,
  input  logic [SLOT_BITS-1:0]       xm_slot,
  input  logic [ENTRY_BITS-1:0]      xm_entry,
  input  logic [1:0]                 xm_status,
  input  logic [PPAGE_BITS-1:0]      xm_ppage,
  input  logic [ACCESS_BITS-1:0]     xm_grant,
  input  logic [PASID_BITS-1:0]      xm_pasid,
  input  logic [VPAGE_BITS-1:0]      xm_page,
  input  logic [SPAN_BITS-1:0]       xm_span,
  input  logic                       xm_any_pasid,
  input  logic                       xm_all,
  output logic                       inv_done,

  // SCAN
  input  logic                       scan_en,
  input  logic                       scan_mode,
  // Scan inputs are read only after chain stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]     scan_out
);

  // RECORD LAYOUT
  localparam int REC_QUEUE = 0;
  localparam int REC_BYTES = REC_QUEUE + QUEUE_BITS;
  localparam int REC_ACCESS = REC_BYTES + 6;
  localparam int REC_OFFSET = REC_ACCESS + ACCESS_BITS;

  // UNIT CONNECTIONS
  logic [SLOTS-1:0]                  alloc_slot;
  logic [SLOT_BITS-1:0]              alloc_index;
  logic [QUEUE_BITS-1:0]             alloc_queue;
  logic [1:0]                        alloc_beats;
  logic [5:0]                        alloc_bytes;
  logic [ACCESS_BITS-1:0]            alloc_access;
  logic [PASID_BITS-1:0]             alloc_pasid;
  logic [VA_BITS-1:0]                alloc_va;
  logic [SLOTS-1:0]                  alloc_same;
  logic [SLOTS-1:0]                  fill_done;
  logic                              wq_clear;

  logic [SLOTS-1:0]                  slot_free;
  logic [SLOTS-1:0]                  slot_pending;
  logic [SLOTS-1:0]                  slot_ready;
  logic [SLOTS-1:0]                  slot_present;
  logic [SLOTS-1:0][PASID_BITS-1:0]  slot_pasid;
  logic [SLOTS-1:0][VPAGE_BITS-1:0]  slot_page;
  logic [SLOTS-1:0][ACCESS_BITS-1:0] slot_access;
  logic [SLOTS-1:0][1:0]             slot_status;
  logic [SLOTS-1:0][1:0]             slot_send_beats;
  logic [SLOTS-1:0][PPAGE_BITS-1:0]  slot_ppage;
  logic [SLOTS-1:0]                  lookup_take;

  logic [SLOTS-1:0]                  pick;
  logic                              pick_any;
  logic                              start_ok;
  logic                              beat_credit;
  logic                              credit_avail;
  logic [SLOTS-1:0]                  finish;

  logic                              write_en;
  logic [7:0]                        write_address;
  logic [BEAT_BITS-1:0]              write_data;
  logic                              read_en;
  logic [7:0]                        read_address;
  logic [BEAT_BITS-1:0]              read_data;
  logic                              record_read;
  logic [SLOT_BITS-1:0]              record_address;
  // The record macro is wider than the fields it holds.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                       record_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                              reset_q;
  logic                              reset_n;

  // RESET INPUT REGISTER
  // The top counts this flop in its reset distribution. Test mode passes the pin through.
  always_ff @(posedge clk_core) begin
    reset_q <= rst_core_n;
  end

  tmb_reset_mux u_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_core_n),
    .rst_local_n (reset_q),
    .rst_n       (reset_n)
  );

  // INGRESS
  tmb_bank_ingress #(
    .SLOTS (SLOTS)
  ) u_ingress (
    .clk_core      (clk_core),
    .rst_core_n    (reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_hdr        (in_hdr),
    .in_last       (in_last),
    .slot_free     (slot_free),
    .alloc_slot    (alloc_slot),
    .alloc_index   (alloc_index),
    .alloc_queue   (alloc_queue),
    .alloc_beats   (alloc_beats),
    .alloc_bytes   (alloc_bytes),
    .alloc_access  (alloc_access),
    .alloc_pasid   (alloc_pasid),
    .alloc_va      (alloc_va),
    .port_busy     (read_en),
    .write_en      (write_en),
    .write_address (write_address),
    .write_data    (write_data),
    .fill_done     (fill_done),
    .wq_clear      (wq_clear)
  );

  // SLOT TABLE
  tmb_bank_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk_core        (clk_core),
    .rst_core_n      (reset_n),
    .scan_en         (scan_en),
    .alloc_slot      (alloc_slot),
    .alloc_queue     (alloc_queue),
    .alloc_beats     (alloc_beats),
    .alloc_access    (alloc_access),
    .alloc_pasid     (alloc_pasid),
    .alloc_page      (alloc_va[VA_BITS-1:OFFSET_BITS]),
    .fill_done       (fill_done),
    .alloc_same      (alloc_same),
    .lookup_take     (lookup_take),
    .slot_pending    (slot_pending),
    .slot_pasid      (slot_pasid),
    .slot_page       (slot_page),
    .slot_access     (slot_access),
    .xm_valid        (xm_valid),
    .xm_kind         (xm_kind),
    .xm_slot         (xm_slot),
    .xm_entry        (xm_entry),
    .xm_status       (xm_status),
    .xm_ppage        (xm_ppage),
    .xm_grant        (xm_grant),
    .xm_pasid        (xm_pasid),
    .xm_page         (xm_page),
    .xm_span         (xm_span),
    .xm_any_pasid    (xm_any_pasid),
    .xm_all          (xm_all),
    .cfg_budget      (cfg_budget),
    .inv_done        (inv_done),
    .pick            (pick),
    .finish          (finish),
    .slot_free       (slot_free),
    .slot_ready      (slot_ready),
    .slot_present    (slot_present),
    .slot_status     (slot_status),
    .slot_send_beats (slot_send_beats),
    .slot_ppage      (slot_ppage),
    .qry_queue       (qry_queue),
    .qry_busy        (qry_busy)
  );

  // LOOKUP
  tmb_bank_lookup #(
    .SLOTS (SLOTS)
  ) u_lookup (
    .clk_core     (clk_core),
    .rst_core_n   (reset_n),
    .scan_en      (scan_en),
    .slot_pending (slot_pending),
    .slot_pasid   (slot_pasid),
    .slot_page    (slot_page),
    .slot_access  (slot_access),
    .lookup_take  (lookup_take),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_pasid     (lk_pasid),
    .lk_page      (lk_page),
    .lk_access    (lk_access),
    .lk_slot      (lk_slot)
  );

  // SCHEDULER
  tmb_bank_master #(
    .SLOTS (SLOTS)
  ) u_master (
    .clk_core      (clk_core),
    .rst_core_n    (reset_n),
    .scan_en       (scan_en),
    .slot_ready    (slot_ready),
    .slot_present  (slot_present),
    .slot_beats    (slot_send_beats),
    .alloc_slot    (alloc_slot),
    .alloc_same    (alloc_same),
    .start_ok      (start_ok),
    .beat_credit   (beat_credit),
    .credit_return (out_credit),
    .credit_avail  (credit_avail),
    .pick          (pick),
    .pick_any      (pick_any)
  );

  // EGRESS
  tmb_bank_egress #(
    .SLOTS (SLOTS)
  ) u_egress (
    .clk_core        (clk_core),
    .rst_core_n      (reset_n),
    .scan_en         (scan_en),
    .pick            (pick),
    .pick_any        (pick_any),
    .credit_avail    (credit_avail),
    .wq_clear        (wq_clear),
    .start_ok        (start_ok),
    .beat_credit     (beat_credit),
    .slot_status     (slot_status),
    .slot_send_beats (slot_send_beats),
    .slot_ppage      (slot_ppage),
    .finish          (finish),
    .read_en         (read_en),
    .read_address    (read_address),
    .record_read     (record_read),
    .record_address  (record_address),
    .read_data       (read_data),
    .record_queue    (record_data[REC_QUEUE +: QUEUE_BITS]),
    .record_bytes    (record_data[REC_BYTES +: 6]),
    .record_access   (record_data[REC_ACCESS +: ACCESS_BITS]),
    .record_offset   (record_data[REC_OFFSET +: OFFSET_BITS]),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_hdr         (out_hdr),
    .out_last        (out_last)
  );

  // PAYLOAD MACROS
  // Reads of a started request own the port; the write queue only writes in free cycles.
  logic       payload_enable;
  logic [7:0] payload_address;

  assign payload_enable = read_en | write_en;
  assign payload_address = write_en ? write_address : read_address;

  for (genvar m = 0; m < BEAT_BITS / 128; m++) begin : g_payload
    tmb_payload_ram u_ram (
      .clk        (clk_core),
      .enable     (payload_enable),
      .write      (write_en),
      .address    (payload_address),
      .write_data (write_data[m*128 +: 128]),
      .read_data  (read_data[m*128 +: 128])
    );
  end

  // RECORD MACRO
  logic [63:0] record_write_data;

  always_comb begin
    record_write_data = '0;
    record_write_data[REC_QUEUE +: QUEUE_BITS] = alloc_queue;
    record_write_data[REC_BYTES +: 6] = alloc_bytes;
    record_write_data[REC_ACCESS +: ACCESS_BITS] = alloc_access;
    record_write_data[REC_OFFSET +: OFFSET_BITS] = alloc_va[OFFSET_BITS-1:0];
  end

  tmb_record_ram u_record (
    .clk           (clk_core),
    .read          (record_read),
    .read_address  (record_address),
    .read_data     (record_data),
    .write         (|alloc_slot),
    .write_address (alloc_index),
    .write_data    (record_write_data)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
