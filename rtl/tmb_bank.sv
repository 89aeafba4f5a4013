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
  input  logic [BANK_CHAINS-1:0]     scan_in,
  output logic [BANK_CHAINS-1:0]     scan_out
);

endmodule
