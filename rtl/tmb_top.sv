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

endmodule
