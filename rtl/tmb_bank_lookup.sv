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

  // OUTPUT AND HOLD REGISTERS
  // The candidate is taken whenever the hold register is empty, so a slot leaves lookup
  // pending without waiting on lk_ready. The pin reaches only the output clock gate and the
  // two valid flops; the hold register loads on every take and counts only when the output
  // could not.
  logic                   hold_valid;
  logic [PASID_BITS-1:0]  hold_pasid;
  logic [VPAGE_BITS-1:0]  hold_page;
  logic [ACCESS_BITS-1:0] hold_access;
  logic [SLOT_BITS-1:0]   hold_slot;
  logic                   output_load;
  logic                   output_clk;
  logic                   hold_clk;

  assign take = candidate_valid & ~hold_valid;
  assign lookup_take = take ? candidate : '0;
  assign output_load = ~lk_valid | lk_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lk_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (output_load) begin
        lk_valid <= hold_valid | take;
      end
      if (output_load) begin
        hold_valid <= 1'b0;
      end else if (take) begin
        hold_valid <= 1'b1;
      end
    end
  end

  tmb_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (hold_valid) begin
      lk_pasid <= hold_pasid;
      lk_page <= hold_page;
      lk_access <= hold_access;
      lk_slot <= hold_slot;
    end else begin
      lk_pasid <= candidate_pasid;
      lk_page <= candidate_page;
      lk_access <= candidate_access;
      lk_slot <= candidate_slot;
    end
  end

  tmb_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_pasid <= candidate_pasid;
    hold_page <= candidate_page;
    hold_access <= candidate_access;
    hold_slot <= candidate_slot;
  end

endmodule
