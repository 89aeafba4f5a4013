// Bank ingress: takes beats, allocates slots and queues payload writes for the macros.
module tmb_bank_ingress
  import tmb_pkg::*;
#(
  parameter int SLOTS = BANK_SLOTS,
  parameter int WQ_DEPTH = 8
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,

  // INGRESS FROM THE TOP
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [BEAT_BITS-1:0]       in_data,
  input  logic [BANK_HDR_BITS-1:0]   in_hdr,
  input  logic                       in_last,

  // ALLOCATION
  input  logic [SLOTS-1:0]           slot_free,
  output logic [SLOTS-1:0]           alloc_slot,     // one-hot, zero without an allocation
  output logic [SLOT_BITS-1:0]       alloc_index,
  output logic [QUEUE_BITS-1:0]      alloc_queue,
  output logic [1:0]                 alloc_beats,
  output logic [5:0]                 alloc_bytes,
  output logic [ACCESS_BITS-1:0]     alloc_access,
  output logic [PASID_BITS-1:0]      alloc_pasid,
  output logic [VA_BITS-1:0]         alloc_va,

  // PAYLOAD WRITES
  input  logic                       port_busy,      // a read holds the payload port this cycle
  output logic                       write_en,
  output logic [7:0]                 write_address,
  output logic [BEAT_BITS-1:0]       write_data,
  output logic [SLOTS-1:0]           fill_done,
  output logic                       wq_clear        // empty, or its one beat is written now
);

  localparam int WQ_BITS = $clog2(WQ_DEPTH);
  localparam int COUNT_BITS = $clog2(WQ_DEPTH + 1);

  // Header fields of in_hdr, which is ing_hdr without the kind bit
  localparam int HDR_QUEUE = IH_QUEUE - 1;
  localparam int HDR_BEATS = IH_BEATS - 1;
  localparam int HDR_BYTES = IH_BYTES - 1;
  localparam int HDR_ACCESS = IH_ACCESS - 1;
  localparam int HDR_PASID = IH_PASID - 1;
  localparam int HDR_VA = IH_VA - 1;

  // INPUT REGISTER
  // Pins go straight into flops. The beat counts as taken when valid met the ready of that cycle.
  logic                     beat_valid_pin;
  logic                     ready_sampled;
  logic [BEAT_BITS-1:0]     beat_data;
  logic [BANK_HDR_BITS-1:0] beat_hdr;
  logic                     beat_last;
  logic                     beat_valid;
  logic                     input_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid_pin <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      beat_valid_pin <= in_valid;
      ready_sampled <= in_ready;
    end
  end

  tmb_clock_gate u_input_gate (
    .clk         (clk_core),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= in_data;
    beat_hdr <= in_hdr;
    beat_last <= in_last;
  end

  assign beat_valid = beat_valid_pin & ready_sampled;

  // STREAM POSITION
  logic                 expect_first;
  logic                 beat_first;
  logic [SLOT_BITS-1:0] current_slot;
  logic [1:0]           current_beat;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [1:0]           beat_index;

  assign beat_first = beat_valid & expect_first;
  assign beat_slot = expect_first ? alloc_index : current_slot;
  assign beat_index = expect_first ? 2'd0 : current_beat + 2'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      expect_first <= 1'b1;
      current_slot <= '0;
      current_beat <= '0;
    end else if (beat_valid) begin
      expect_first <= beat_last;
      current_slot <= beat_slot;
      current_beat <= beat_index;
    end
  end

  // ALLOCATION
  // The lowest free slot is taken. The first two free slots also give the counts that in_ready needs.
  logic [SLOTS-1:0] free_first;
  logic [SLOTS-1:0] free_rest;
  logic [SLOTS-1:0] free_second;
  logic             free_one;
  logic             free_two;
  logic             free_three;

  always_comb begin
    logic [SLOTS-1:0] below;
    below = slot_free << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    free_first = slot_free & ~below;
    free_rest = slot_free & ~free_first;
    below = free_rest << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    free_second = free_rest & ~below;
  end

  assign free_one = |slot_free;
  assign free_two = |free_rest;
  assign free_three = |(free_rest & ~free_second);

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (free_first[i]) begin
        alloc_index = alloc_index | SLOT_BITS'(i);
      end
    end
  end

  assign alloc_slot = beat_first ? free_first : '0;
  assign alloc_queue = beat_hdr[HDR_QUEUE +: QUEUE_BITS];
  assign alloc_beats = beat_hdr[HDR_BEATS +: 2];
  assign alloc_bytes = beat_hdr[HDR_BYTES +: 6];
  assign alloc_access = beat_hdr[HDR_ACCESS +: ACCESS_BITS];
  assign alloc_pasid = beat_hdr[HDR_PASID +: PASID_BITS];
  assign alloc_va = beat_hdr[HDR_VA +: VA_BITS];

  // WRITE QUEUE
  logic [WQ_BITS-1:0]    head;
  logic [WQ_BITS-1:0]    tail;
  logic [COUNT_BITS-1:0] count;
  logic                  push;
  logic                  pop;

  logic [BEAT_BITS-1:0]  entry_data [WQ_DEPTH];
  logic [SLOT_BITS-1:0]  entry_slot [WQ_DEPTH];
  logic [1:0]            entry_beat [WQ_DEPTH];
  logic                  entry_last [WQ_DEPTH];

  assign push = beat_valid;
  assign pop = (count != '0) & ~port_busy;
  // A start reads in the next cycle, so the queue only has to empty in this one. A beat that
  // arrives meanwhile waits one read, and the next start then waits for its write.
  assign wq_clear = (count == '0) | ((count == COUNT_BITS'(1)) & ~port_busy);

  for (genvar k = 0; k < WQ_DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           beat;
    logic                 last;

    tmb_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (push & (tail == WQ_BITS'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      slot <= beat_slot;
      beat <= beat_index;
      last <= beat_last;
    end

    assign entry_data[k] = data;
    assign entry_slot[k] = slot;
    assign entry_beat[k] = beat;
    assign entry_last[k] = last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  // PAYLOAD WRITE
  logic [SLOT_BITS-1:0] head_slot;

  assign head_slot = entry_slot[head];
  assign write_en = pop;
  assign write_address = {head_slot, entry_beat[head]};
  assign write_data = entry_data[head];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fill_done[i] = pop & entry_last[head] & (head_slot == SLOT_BITS'(i));
    end
  end

  // READY
  // in_ready for the next cycle leaves room for the beat in the input register and for one
  // more that may be taken in this cycle, since in_valid is not seen until the next. A free
  // slot is needed only where the next beat can start a request, so a request that took the
  // last slot still completes.
  logic [COUNT_BITS+1:0] count_ahead;
  logic                  room_ok;
  logic                  first_after;          // a beat after the input register starts a request
  logic                  first_possible;
  logic [1:0]            slots_needed;
  logic                  slots_ok;

  assign count_ahead = (COUNT_BITS+2)'(count) + (COUNT_BITS+2)'(push) + (COUNT_BITS+2)'(in_ready)
                     - (COUNT_BITS+2)'(pop);
  assign room_ok = (count_ahead < (COUNT_BITS+2)'(WQ_DEPTH));
  assign first_after = beat_valid ? beat_last : expect_first;
  assign first_possible = in_ready | first_after;
  assign slots_needed = 2'(beat_first) + 2'(in_ready & first_after);

  always_comb begin
    case (slots_needed)
      2'd0:    slots_ok = free_one;
      2'd1:    slots_ok = free_two;
      default: slots_ok = free_three;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= room_ok & (slots_ok | ~first_possible);
    end
  end

endmodule
