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
  // Scan inputs are read only after chain stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [XLAT_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [XLAT_CHAINS-1:0]         scan_out
);

  localparam int RX_BITS = 2 + ENTRY_BITS + 1 + ACCESS_BITS + 1 + PASID_BITS + VPAGE_BITS + SPAN_BITS;
  localparam int TX_BITS = 1 + ENTRY_BITS + ACCESS_BITS + PASID_BITS + VPAGE_BITS;
  localparam int FIFO_ADDRESS_BITS = 3;

  logic                   core_reset_q;
  logic                   pcie_reset_q;
  logic                   core_reset_n;
  logic                   pcie_reset_n;
  logic [ENTRIES-1:0]     core_mask;
  logic [ENTRIES-1:0]     core_mask_at_pcie;
  logic [ENTRIES-1:0]     tag_mask;
  logic [ENTRIES-1:0]     tag_mask_at_core;
  logic [FIFO_ADDRESS_BITS:0] tx_level;
  logic                   core_hold;
  logic                   core_zero;
  logic                   core_sees_pcie_reset;
  logic                   pcie_hold;
  logic                   pcie_zero;
  logic                   pcie_sees_core_reset;
  logic                   pcie_port_hold;
  logic                   pcie_port_hold_next;
  logic [3:0]             scale;

  logic                   rx_write;
  logic                   rx_full;
  // The level of the FIFO toward the core is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIFO_ADDRESS_BITS:0] rx_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RX_BITS-1:0]     rx_write_data;
  logic                   rx_read;
  logic                   rx_empty;
  logic [RX_BITS-1:0]     rx_read_data;
  logic                   tx_write;
  logic                   tx_full;
  logic [TX_BITS-1:0]     tx_write_data;
  logic                   tx_read;
  logic                   tx_empty;
  logic [TX_BITS-1:0]     tx_read_data;

  logic [1:0]             pcie_rx_kind;
  logic [ENTRY_BITS-1:0]  pcie_rx_tag;
  logic                   pcie_rx_fault;
  logic [ACCESS_BITS-1:0] pcie_rx_grant;
  logic                   pcie_rx_any_pasid;
  logic [PASID_BITS-1:0]  pcie_rx_pasid;
  logic [VPAGE_BITS-1:0]  pcie_rx_page;
  logic [SPAN_BITS-1:0]   pcie_rx_span;
  logic [1:0]             core_rx_kind;
  logic [ENTRY_BITS-1:0]  core_rx_tag;
  logic                   core_rx_fault;
  logic [ACCESS_BITS-1:0] core_rx_grant;
  logic                   core_rx_any_pasid;
  logic [PASID_BITS-1:0]  core_rx_pasid;
  logic [VPAGE_BITS-1:0]  core_rx_page;
  logic [SPAN_BITS-1:0]   core_rx_span;
  logic                   core_tx_done;
  logic [ENTRY_BITS-1:0]  core_tx_tag;
  logic [ACCESS_BITS-1:0] core_tx_access;
  logic [PASID_BITS-1:0]  core_tx_pasid;
  logic [VPAGE_BITS-1:0]  core_tx_page;
  logic                   pcie_tx_done;
  logic [ENTRY_BITS-1:0]  pcie_tx_tag;
  logic [ACCESS_BITS-1:0] pcie_tx_access;
  logic [PASID_BITS-1:0]  pcie_tx_pasid;
  logic [VPAGE_BITS-1:0]  pcie_tx_page;

  // RESET INPUT REGISTERS
  // Each reset takes one flop here, counted in the top's distribution.
  // Test mode passes the pins straight on.
  always_ff @(posedge clk_core) begin
    core_reset_q <= rst_core_n;
  end

  always_ff @(posedge clk_pcie) begin
    pcie_reset_q <= rst_pcie_n;
  end

  tmb_reset_mux u_core_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_core_n),
    .rst_local_n (core_reset_q),
    .rst_n       (core_reset_n)
  );

  tmb_reset_mux u_pcie_reset_mux (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_pcie_n),
    .rst_local_n (pcie_reset_q),
    .rst_n       (pcie_reset_n)
  );

  // RESET HANDSHAKE
  tmb_xlat_link u_link (
    .clk_core             (clk_core),
    .rst_core_n           (core_reset_n),
    .clk_pcie             (clk_pcie),
    .rst_pcie_n           (pcie_reset_n),
    .core_hold            (core_hold),
    .core_zero            (core_zero),
    .core_sees_pcie_reset (core_sees_pcie_reset),
    .pcie_hold            (pcie_hold),
    .pcie_zero            (pcie_zero),
    .pcie_sees_core_reset (pcie_sees_core_reset),
    .pcie_port_hold       (pcie_port_hold),
    .pcie_port_hold_next  (pcie_port_hold_next)
  );

  // CORE SIDE
  tmb_xlat_core u_core (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .hold           (core_hold),
    .pcie_reset     (core_sees_pcie_reset),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_pasid       (lk_pasid),
    .lk_page        (lk_page),
    .lk_access      (lk_access),
    .lk_slot        (lk_slot),
    .xm_valid       (xm_valid),
    .xm_kind        (xm_kind),
    .xm_slot        (xm_slot),
    .xm_entry       (xm_entry),
    .xm_status      (xm_status),
    .xm_ppage       (xm_ppage),
    .xm_grant       (xm_grant),
    .xm_pasid       (xm_pasid),
    .xm_page        (xm_page),
    .xm_span        (xm_span),
    .xm_any_pasid   (xm_any_pasid),
    .xm_all         (xm_all),
    .inv_clear      (inv_clear),
    .rx_read        (rx_read),
    .rx_empty       (rx_empty),
    .rx_kind        (core_rx_kind),
    .rx_tag         (core_rx_tag),
    .rx_fault       (core_rx_fault),
    .rx_grant       (core_rx_grant),
    .rx_any_pasid   (core_rx_any_pasid),
    .rx_pasid       (core_rx_pasid),
    .rx_page        (core_rx_page),
    .rx_span        (core_rx_span),
    .tx_write       (tx_write),
    .tx_full        (tx_full),
    .tx_level       (tx_level),
    .tx_done        (core_tx_done),
    .tx_tag         (core_tx_tag),
    .tx_access      (core_tx_access),
    .tx_pasid       (core_tx_pasid),
    .tx_page        (core_tx_page),
    .pcie_mask      (tag_mask_at_core),
    .core_mask      (core_mask)
  );

  // RESET HANDOVER
  // Each side's mask of tags in use is read by the other only at the end
  // of a reset, long after it last changed, so a two-flop synchronizer on
  // every bit gives a settled copy.
  tmb_sync #(
    .WIDTH (ENTRIES)
  ) u_tag_mask_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (tag_mask),
    .sync_out (tag_mask_at_core)
  );

  tmb_sync #(
    .WIDTH (ENTRIES)
  ) u_core_mask_sync (
    .clk      (clk_pcie),
    .rst_n    (1'b1),
    .async_in (core_mask),
    .sync_out (core_mask_at_pcie)
  );

  // The scale is registered here so that its synchronizer in clk_pcie
  // takes a flop of this partition. It has no reset, since the register it
  // follows has one.
  always_ff @(posedge clk_core) begin
    scale <= cfg_scale;
  end

  // CROSSING FIFOS
  assign rx_write_data = {pcie_rx_kind, pcie_rx_tag, pcie_rx_fault, pcie_rx_grant,
                          pcie_rx_any_pasid, pcie_rx_pasid, pcie_rx_page, pcie_rx_span};
  assign {core_rx_kind, core_rx_tag, core_rx_fault, core_rx_grant,
          core_rx_any_pasid, core_rx_pasid, core_rx_page, core_rx_span} = rx_read_data;
  assign tx_write_data = {core_tx_done, core_tx_tag, core_tx_access, core_tx_pasid, core_tx_page};
  assign {pcie_tx_done, pcie_tx_tag, pcie_tx_access, pcie_tx_pasid, pcie_tx_page} = tx_read_data;

  tmb_xlat_fifo #(
    .WIDTH        (RX_BITS),
    .ADDRESS_BITS (FIFO_ADDRESS_BITS)
  ) u_rx_fifo (
    .write_clk  (clk_pcie),
    .write_zero (pcie_zero),
    .write      (rx_write),
    .write_data (rx_write_data),
    .write_full (rx_full),
    .write_level (rx_level),
    .read_clk   (clk_core),
    .read_zero  (core_zero),
    .read       (rx_read),
    .read_data  (rx_read_data),
    .read_empty (rx_empty)
  );

  tmb_xlat_fifo #(
    .WIDTH        (TX_BITS),
    .ADDRESS_BITS (FIFO_ADDRESS_BITS)
  ) u_tx_fifo (
    .write_clk  (clk_core),
    .write_zero (core_zero),
    .write      (tx_write),
    .write_data (tx_write_data),
    .write_full (tx_full),
    .write_level (tx_level),
    .read_clk   (clk_pcie),
    .read_zero  (pcie_zero),
    .read       (tx_read),
    .read_data  (tx_read_data),
    .read_empty (tx_empty)
  );

  // PCIE SIDE
  tmb_xlat_pcie u_pcie (
    .clk_pcie       (clk_pcie),
    .rst_pcie_n     (pcie_reset_n),
    .hold           (pcie_hold),
    .port_hold      (pcie_port_hold),
    .port_hold_next (pcie_port_hold_next),
    .core_reset     (pcie_sees_core_reset),
    .cfg_scale      (scale),
    .scan_en        (scan_en),
    .core_mask      (core_mask_at_pcie),
    .tag_mask       (tag_mask),
    .ats_tx_valid   (ats_tx_valid),
    .ats_tx_ready   (ats_tx_ready),
    .ats_tx_data    (ats_tx_data),
    .ats_rx_valid   (ats_rx_valid),
    .ats_rx_ready   (ats_rx_ready),
    .ats_rx_data    (ats_rx_data),
    .rx_write       (rx_write),
    .rx_full        (rx_full),
    .rx_kind        (pcie_rx_kind),
    .rx_tag         (pcie_rx_tag),
    .rx_fault       (pcie_rx_fault),
    .rx_grant       (pcie_rx_grant),
    .rx_any_pasid   (pcie_rx_any_pasid),
    .rx_pasid       (pcie_rx_pasid),
    .rx_page        (pcie_rx_page),
    .rx_span        (pcie_rx_span),
    .tx_read        (tx_read),
    .tx_empty       (tx_empty),
    .tx_done        (pcie_tx_done),
    .tx_tag         (pcie_tx_tag),
    .tx_access      (pcie_tx_access),
    .tx_pasid       (pcie_tx_pasid),
    .tx_page        (pcie_tx_page)
  );

  // SCAN
  assign scan_out = '0;

endmodule
