// Bank egress: reads a started request from the macros and registers its beats to the top.
module tmb_bank_egress
  import tmb_pkg::*;
#(
  parameter int SLOTS = BANK_SLOTS
) (
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             scan_en,

  // SCHEDULER
  input  logic [SLOTS-1:0]                 pick,
  input  logic                             pick_any,
  input  logic                             credit_avail,
  input  logic                             wq_clear,
  output logic                             start_ok,
  output logic                             beat_credit,

  // SLOTS
  input  logic [SLOTS-1:0][1:0]            slot_status,
  input  logic [SLOTS-1:0][1:0]            slot_send_beats,
  input  logic [SLOTS-1:0][PPAGE_BITS-1:0] slot_ppage,
  output logic [SLOTS-1:0]                 finish,

  // MACROS
  output logic                             read_en,
  output logic [7:0]                       read_address,
  output logic                             record_read,
  output logic [SLOT_BITS-1:0]             record_address,
  input  logic [BEAT_BITS-1:0]             read_data,
  input  logic [QUEUE_BITS-1:0]            record_queue,
  input  logic [5:0]                       record_bytes,
  input  logic [ACCESS_BITS-1:0]           record_access,
  input  logic [OFFSET_BITS-1:0]           record_offset,

  // EGRESS TO THE TOP BUFFER
  output logic                             out_valid,
  output logic [BEAT_BITS-1:0]             out_data,
  output logic [EGR_HDR_BITS-1:0]          out_hdr,
  output logic                             out_last
);

  // PICKED SLOT
  logic [SLOTS-1:0]      picked;
  logic                  picked_any;
  logic [SLOT_BITS-1:0]  picked_slot;
  logic [1:0]            picked_status;
  logic [1:0]            picked_beats;
  logic [PPAGE_BITS-1:0] picked_ppage;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      picked <= '0;
      picked_any <= 1'b0;
    end else begin
      picked <= pick;
      picked_any <= pick_any;
    end
  end

  always_comb begin
    picked_slot = '0;
    picked_status = '0;
    picked_beats = '0;
    picked_ppage = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (picked[i]) begin
        picked_slot = picked_slot | SLOT_BITS'(i);
        picked_status = picked_status | slot_status[i];
        picked_beats = picked_beats | slot_send_beats[i];
        picked_ppage = picked_ppage | slot_ppage[i];
      end
    end
  end

  // READ SEQUENCE
  // Beat 0 is read in the cycle after the pick. Each later beat takes its credit one cycle
  // before its read, and no start is allowed while a beat is still to be issued. The count
  // of beats to issue is therefore zero in the cycle after a pick, so the two sources of
  // remain are ORed, which keeps picked_any off the start condition.
  logic                 issue;                 // a later beat is read this cycle
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0]           read_beat;
  logic [1:0]           remain;                // beats not yet issued after this cycle's read
  logic [SLOT_BITS-1:0] sequence_slot;
  logic [1:0]           sequence_beat;
  logic [1:0]           sequence_remain;
  logic                 more;
  logic                 last_read;

  assign read_en = picked_any | issue;
  assign read_slot = picked_any ? picked_slot : sequence_slot;
  assign read_beat = picked_any ? 2'd0 : sequence_beat;
  assign remain = picked_beats | sequence_remain;
  assign more = (remain != 2'd0);
  assign beat_credit = more & credit_avail;
  assign start_ok = ~more & wq_clear;
  assign last_read = read_en & ~more;
  assign read_address = {read_slot, read_beat};
  assign record_read = picked_any;
  assign record_address = picked_slot;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      issue <= 1'b0;
      sequence_slot <= '0;
      sequence_beat <= '0;
      sequence_remain <= '0;
    end else begin
      issue <= beat_credit;
      sequence_slot <= read_slot;
      sequence_remain <= remain - 2'(beat_credit);
      if (read_en) begin
        sequence_beat <= read_beat + 2'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      finish[i] = last_read & (picked_any ? picked[i] : (sequence_slot == SLOT_BITS'(i)));
    end
  end

  // HEADER STAGE
  logic                  beat_valid;
  logic                  beat_first;
  logic                  beat_last;
  logic [1:0]            header_status;
  logic [1:0]            header_beats;
  logic [PPAGE_BITS-1:0] header_ppage;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= read_en;
      beat_first <= picked_any;
      beat_last <= last_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (picked_any) begin
      header_status <= picked_status;
      header_beats <= picked_beats;
      header_ppage <= picked_ppage;
    end
  end

  // OUTPUT REGISTERS
  logic                  data_clk;
  logic [EGR_HDR_BITS-1:0] header;
  logic                  translated;

  assign translated = (header_status == STATUS_OK);

  always_comb begin
    header = '0;
    header[EH_STATUS +: 2] = header_status;
    header[EH_QUEUE +: QUEUE_BITS] = record_queue;
    header[EH_BEATS +: 2] = header_beats;
    header[EH_BYTES +: 6] = record_bytes;
    header[EH_ACCESS +: ACCESS_BITS] = record_access;
    header[EH_PA +: PA_BITS] = translated ? {header_ppage, record_offset} : '0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= beat_valid;
      out_last <= beat_valid & beat_last;
    end
  end

  // The macros drive unknown data in cycles without a read, so the data register loads only after one.
  tmb_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= read_data;
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid & beat_first) begin
      out_hdr <= header;
    end
  end

endmodule
