// Bank lookup port: sends each pending slot's key to the translation partition in round-robin order.
module tmb_bank_lookup
  import tmb_pkg::*;
#(
  parameter int SLOTS = BANK_SLOTS
) (
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              scan_en,

  // SLOTS
  input  logic [SLOTS-1:0]                  slot_pending,
  input  logic [SLOTS-1:0][PASID_BITS-1:0]  slot_pasid,
  input  logic [SLOTS-1:0][VPAGE_BITS-1:0]  slot_page,
  input  logic [SLOTS-1:0][ACCESS_BITS-1:0] slot_access,
  output logic [SLOTS-1:0]                  lookup_take,    // slot moves to lookup sent

  // LOOKUP TO THE TRANSLATION PARTITION
  output logic                              lk_valid,
  input  logic                              lk_ready,
  output logic [PASID_BITS-1:0]             lk_pasid,
  output logic [VPAGE_BITS-1:0]             lk_page,
  output logic [ACCESS_BITS-1:0]            lk_access,
  output logic [SLOT_BITS-1:0]              lk_slot
);

  // ROUND-ROBIN CANDIDATE
  logic [SLOTS-1:1] after_last;                // slots above the one taken last
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] candidate_above;           // slots above the candidate
  logic             candidate_valid;
  logic             take;

  always_comb begin
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] search;
    logic [SLOTS-1:0] below;
    upper = slot_pending & {after_last, 1'b0};
    search = (|upper) ? upper : slot_pending;
    below = search << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    candidate = search & ~below;
    candidate_above = candidate << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      candidate_above = candidate_above | (candidate_above << step);
    end
  end

  assign candidate_valid = |slot_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      after_last <= '0;
    end else if (take) begin
      after_last <= candidate_above[SLOTS-1:1];
    end
  end

  // CANDIDATE KEY
  logic [PASID_BITS-1:0]  candidate_pasid;
  logic [VPAGE_BITS-1:0]  candidate_page;
  logic [ACCESS_BITS-1:0] candidate_access;
  logic [SLOT_BITS-1:0]   candidate_slot;

  always_comb begin
    candidate_pasid = '0;
    candidate_page = '0;
    candidate_access = '0;
    candidate_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (candidate[i]) begin
        candidate_pasid = candidate_pasid | slot_pasid[i];
        candidate_page = candidate_page | slot_page[i];
        candidate_access = candidate_access | slot_access[i];
        candidate_slot = candidate_slot | SLOT_BITS'(i);
      end
    end
  end

  // OUTPUT REGISTERS
  // Two register sets take turns at the port, so lk_ready reaches only the valid flags and the
  // set select: it arrives late in the cycle, too late for an enable on the whole key. The
  // candidate is taken whenever a set is free, into the set at the port if that one is empty and
  // into the other set otherwise. The select is kept in equal copies, each driving a sixth of the
  // port's multiplexers, since one flop with its buffer tree misses the output budget.
  localparam int KEY_BITS = PASID_BITS + VPAGE_BITS + ACCESS_BITS + SLOT_BITS;
  localparam int SELECT_COPIES = 6;

  logic [SELECT_COPIES-1:0] set_select;        // set B is at the port
  logic                     set_a_valid;
  logic                     set_b_valid;
  logic [KEY_BITS-1:0]      candidate_key;
  logic [KEY_BITS-1:0]      set_a_key;
  logic [KEY_BITS-1:0]      set_b_key;
  logic [KEY_BITS-1:0]      port_key;
  logic                     port_valid;
  logic                     write_port_set;
  logic                     write_other_set;
  logic                     write_a;
  logic                     write_b;
  logic                     sent;
  logic                     set_a_clk;
  logic                     set_b_clk;

  assign port_valid = set_select[0] ? set_b_valid : set_a_valid;
  assign take = candidate_valid & ~(set_a_valid & set_b_valid);
  assign lookup_take = take ? candidate : '0;
  assign write_port_set = take & ~port_valid;
  assign write_other_set = take & port_valid;
  assign write_a = set_select[0] ? write_other_set : write_port_set;
  assign write_b = set_select[0] ? write_port_set : write_other_set;
  assign sent = port_valid & lk_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      set_select <= '0;
      set_a_valid <= 1'b0;
      set_b_valid <= 1'b0;
    end else begin
      if (sent) begin
        set_select <= ~set_select;
      end
      if (sent && !set_select[0]) begin
        set_a_valid <= 1'b0;
      end else if (write_a) begin
        set_a_valid <= 1'b1;
      end
      if (sent && set_select[0]) begin
        set_b_valid <= 1'b0;
      end else if (write_b) begin
        set_b_valid <= 1'b1;
      end
    end
  end

  assign candidate_key = {candidate_slot, candidate_access, candidate_page, candidate_pasid};

  tmb_clock_gate u_set_a_gate (
    .clk         (clk_core),
    .enable      (write_a),
    .test_enable (scan_en),
    .gated_clk   (set_a_clk)
  );

  always_ff @(posedge set_a_clk) begin
    set_a_key <= candidate_key;
  end

  tmb_clock_gate u_set_b_gate (
    .clk         (clk_core),
    .enable      (write_b),
    .test_enable (scan_en),
    .gated_clk   (set_b_clk)
  );

  always_ff @(posedge set_b_clk) begin
    set_b_key <= candidate_key;
  end

  // PORT
  always_comb begin
    for (int i = 0; i < KEY_BITS; i++) begin
      port_key[i] = set_select[i * SELECT_COPIES / KEY_BITS] ? set_b_key[i] : set_a_key[i];
    end
  end

  assign lk_valid = port_valid;
  assign {lk_slot, lk_access, lk_page, lk_pasid} = port_key;

endmodule
