// Field layouts and sizes shared by every level of the translation miss buffer.
package tmb_pkg;

  // SIZES
  localparam int BANKS = 4;
  localparam int BANK_SLOTS = 46;          // slots per bank, 32 to 64
  localparam int ENTRIES = 64;             // outstanding translations
  localparam int QUEUES = 256;
  localparam int BEAT_BITS = 512;
  localparam int MAX_BEATS = 4;
  localparam int BUFFER_BEATS = 9;         // top buffer per bank: credit loop of six plus three
  localparam int ATS_BITS = 128;

  // SCAN CHAINS
  localparam int BANK_CHAINS = 10;
  localparam int XLAT_CORE_CHAINS = 6;
  localparam int XLAT_PCIE_CHAINS = 2;
  localparam int XLAT_CHAINS = XLAT_CORE_CHAINS + XLAT_PCIE_CHAINS;
  localparam int TOP_CORE_CHAINS = 12;
  localparam int TOP_PCIE_CHAINS = 1;
  localparam int TOP_OWN_CHAINS = TOP_CORE_CHAINS + TOP_PCIE_CHAINS;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + XLAT_CHAINS + TOP_OWN_CHAINS;

  // FIELD WIDTHS
  localparam int QUEUE_BITS = 8;
  localparam int PASID_BITS = 20;
  localparam int VA_BITS = 64;
  localparam int VPAGE_BITS = 52;          // 4 KiB pages
  localparam int OFFSET_BITS = 12;
  localparam int PPAGE_BITS = 40;          // 52-bit physical address
  localparam int PA_BITS = 52;
  localparam int ACCESS_BITS = 3;          // write, execute, privileged
  localparam int ENTRY_BITS = 6;
  localparam int SLOT_BITS = 6;
  localparam int RETRY_BITS = 4;
  localparam int SPAN_BITS = 6;            // log2 of the pages an invalidation covers

  // INGRESS HEADER (ing_hdr, valid on the first beat)
  localparam int IH_KIND = 0;              // 0 request, 1 configuration
  localparam int IH_QUEUE = 1;             // 8 bits
  localparam int IH_BEATS = 9;             // beats minus one, 2 bits
  localparam int IH_BYTES = 11;            // last-beat bytes minus one, 6 bits
  localparam int IH_ACCESS = 17;           // 3 bits
  localparam int IH_PASID = 20;            // 20 bits
  localparam int IH_VA = 40;               // 64 bits
  localparam int ING_HDR_BITS = 104;

  // BANK INGRESS HEADER (in_hdr): ing_hdr without the kind bit
  localparam int BANK_HDR_BITS = ING_HDR_BITS - 1;

  // EGRESS HEADER (egr_hdr, valid on the first beat)
  localparam int EH_STATUS = 0;            // 2 bits
  localparam int EH_QUEUE = 2;             // 8 bits
  localparam int EH_BEATS = 10;            // beats on egress minus one, 2 bits
  localparam int EH_BYTES = 12;            // 6 bits
  localparam int EH_ACCESS = 18;           // 3 bits
  localparam int EH_PA = 21;               // 52 bits
  localparam int EGR_HDR_BITS = 73;

  // EGRESS STATUS
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;     // failed or not granted
  localparam logic [1:0] STATUS_RETRIES = 2'd2;   // retry budget spent
  localparam logic [1:0] STATUS_TIMEOUT = 2'd3;   // completion timed out

  // CONFIGURATION MESSAGE (in ing_data of a configuration beat)
  localparam int CFG_OPCODE = 0;           // 2 bits
  localparam logic [1:0] CFG_STEER = 2'd0;
  localparam logic [1:0] CFG_RETRY = 2'd1;
  localparam logic [1:0] CFG_TIMEOUT = 2'd2;
  localparam int CFG_QUEUE = 8;            // 8 bits
  localparam int CFG_BANK = 16;            // 2 bits
  localparam int CFG_BUDGET = 32;          // 4 bits
  localparam int CFG_SCALE = 40;           // 4 bits

  // TRANSLATION MESSAGES TO THE BANKS (xm_kind)
  localparam logic [1:0] XM_JOIN = 2'd0;
  localparam logic [1:0] XM_COMPLETE = 2'd1;
  localparam logic [1:0] XM_INVALIDATE = 2'd2;

  // ATS MESSAGE KINDS (bits 1:0 of ats_tx_data and ats_rx_data)
  localparam logic [1:0] ATS_TX_REQUEST = 2'd0;
  localparam logic [1:0] ATS_TX_INV_DONE = 2'd1;
  localparam logic [1:0] ATS_RX_COMPLETION = 2'd0;
  localparam logic [1:0] ATS_RX_INVALIDATE = 2'd1;

endpackage
