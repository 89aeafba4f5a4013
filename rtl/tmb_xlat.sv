// Translation partition: tracks outstanding ATS translations and orders their results.
module tmb_xlat
  import tmb_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_pcie,
  input  logic                           rst_core_n,    // synchronized to clk_core at the top
  input  logic                           rst_pcie_n,    // synchronized to clk_pcie at the top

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

  // CONFIGURATION
  input  logic [3:0]                     cfg_scale,

  // ATS PORTS
  output logic                           ats_tx_valid,
  input  logic                           ats_tx_ready,
  output logic [ATS_BITS-1:0]            ats_tx_data,
  input  logic                           ats_rx_valid,
  output logic                           ats_rx_ready,
  input  logic [ATS_BITS-1:0]            ats_rx_data,

  // SCAN
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [XLAT_CHAINS-1:0]         scan_in,
  output logic [XLAT_CHAINS-1:0]         scan_out
);

endmodule
