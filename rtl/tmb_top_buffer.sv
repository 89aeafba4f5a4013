// Egress buffer of one bank, written by the bank against the credits it returns.
module tmb_top_buffer
  import tmb_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // BEATS FROM THE BANK
  input  logic                    write_valid,
  input  logic [BEAT_BITS-1:0]    write_data,
  input  logic [EGR_HDR_BITS-1:0] write_hdr,
  input  logic                    write_last,
  output logic                    credit,

  // OLDEST BEAT
  output logic                    head_valid,
  input  logic                    head_ready,
  output logic [BEAT_BITS-1:0]    head_data,
  output logic [EGR_HDR_BITS-1:0] head_hdr,
  output logic                    head_last
);

  localparam int LEVEL_BITS = $clog2(BUFFER_BEATS + 1);
  localparam int STORED_BITS = 1 + EGR_HDR_BITS + BEAT_BITS;

  logic [STORED_BITS-1:0]  entries [BUFFER_BEATS];
  logic [BUFFER_BEATS-1:0] write_select;    // one-hot
  logic [BUFFER_BEATS-1:0] read_select;     // one-hot
  logic [LEVEL_BITS-1:0]   level;
  logic [LEVEL_BITS-1:0]   level_next;
  logic                    occupied;
  logic                    pop;
  logic [STORED_BITS-1:0]  head;

  // ENTRIES, ONE CLOCK GATE EACH
  for (genvar i = 0; i < BUFFER_BEATS; i++) begin : g_entry
    logic                   entry_clk;
    logic [STORED_BITS-1:0] stored;

    tmb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_last, write_hdr, write_data};
    end

    assign entries[i] = stored;
  end

  // POINTERS AND LEVEL
  // The pointers are one-hot because each of their bits selects a whole 586-bit entry.
  assign head_valid = occupied;
  assign pop = occupied & head_ready;
  assign level_next = level + LEVEL_BITS'(write_valid) - LEVEL_BITS'(pop);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_select <= BUFFER_BEATS'(1);
      read_select <= BUFFER_BEATS'(1);
      level <= '0;
      occupied <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[BUFFER_BEATS-2:0], write_select[BUFFER_BEATS-1]};
      end
      if (pop) begin
        read_select <= {read_select[BUFFER_BEATS-2:0], read_select[BUFFER_BEATS-1]};
      end
      level <= level_next;
      occupied <= level_next != '0;
      credit <= pop;
    end
  end

  // READ
  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER_BEATS; i++) begin
      head = head | ({STORED_BITS{read_select[i]}} & entries[i]);
    end
  end

  assign {head_last, head_hdr, head_data} = head;

endmodule
