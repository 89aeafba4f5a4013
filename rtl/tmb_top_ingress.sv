// Ingress: pin registers, configuration decode and steering of each request to its bank.
module tmb_top_ingress
  import tmb_pkg::*;
#(
  parameter int HELD_BITS = 4
) (
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // INGRESS PINS
  input  logic                            ing_valid,
  output logic                            ing_ready,
  input  logic [BEAT_BITS-1:0]            ing_data,
  input  logic [ING_HDR_BITS-1:0]         ing_hdr,
  input  logic                            ing_last,

  // BANK STREAMS, ONE REGISTER PER COLUMN
  output logic [BANKS-1:0]                bank_valid,
  input  logic [BANKS-1:0]                bank_ready,
  output logic [BEAT_BITS-1:0]            west_data,    // banks 0 and 2
  output logic [BANK_HDR_BITS-1:0]        west_hdr,
  output logic                            west_last,
  output logic [BEAT_BITS-1:0]            east_data,    // banks 1 and 3
  output logic [BANK_HDR_BITS-1:0]        east_hdr,
  output logic                            east_last,

  // QUEUE QUERY
  output logic [QUEUE_BITS-1:0]           query_queue,
  input  logic [BANKS-1:0]                query_busy,

  // EGRESS ACCOUNTING
  input  logic [BANKS-1:0]                counted,      // taken on egress, a cycle later
  input  logic [BANKS-1:0][HELD_BITS-1:0] held_next,

  // CONFIGURATION REGISTERS
  output logic [RETRY_BITS-1:0]           retry_budget,
  output logic [3:0]                      timeout_scale
);

  localparam logic [RETRY_BITS-1:0] BUDGET_RESET = RETRY_BITS'(3);
  localparam logic [3:0] SCALE_RESET = 4'd12;

  // qry_busy answers for the queue given two cycles before, and a bank shows a new slot two
  // cycles after its first beat is taken, so the answer is read four cycles after the old bank's
  // column register has emptied.
  localparam int QUERY_WAIT = 4;

  // A bank frees a slot at its last payload read, two cycles before that beat is on out_, and
  // qry_busy reports it a cycle late. The snapshot of the held beats waits four cycles, which
  // covers that and leaves room for a longer read pipeline.
  localparam int SETTLE_WAIT = 4;

  localparam int BEAT_WIDTH = 1 + ING_HDR_BITS + BEAT_BITS;

  typedef enum logic [1:0] {
    HOLD_IDLE,
    HOLD_QUERY,                             // wait for the old bank to hold no slot of the queue
    HOLD_SETTLE,                            // let its last beats reach the buffer
    HOLD_DRAIN                              // wait for those beats to leave on egress
  } hold_state_t;

  logic                    beat_valid;
  logic                    beat_ready;
  logic [BEAT_BITS-1:0]    beat_data;
  logic [ING_HDR_BITS-1:0] beat_hdr;
  logic                    beat_last;

  logic                    message_open;    // a request has begun and not ended
  logic [1:0]              message_bank;
  logic [1:0]              steering [QUEUES];

  logic                    configuration;
  logic [1:0]              opcode;
  logic [QUEUE_BITS-1:0]   config_queue;
  logic [1:0]              config_bank;
  logic [QUEUE_BITS-1:0]   request_queue;
  logic [1:0]              table_bank;
  logic [1:0]              old_bank;
  logic [1:0]              target;
  logic                    column_free;
  logic                    holding;
  logic                    steer;
  logic                    apply;
  logic                    move;
  logic                    load_columns;
  logic                    west_clk;
  logic                    east_clk;

  hold_state_t             hold_state;
  logic [1:0]              hold_bank;
  logic [2:0]              hold_timer;
  logic [HELD_BITS-1:0]    hold_count;

  // PIN REGISTERS AND SKID
  tmb_top_skid #(
    .WIDTH        (BEAT_WIDTH),
    .CONTROL_BITS (1)
  ) u_pins (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ing_valid),
    .in_ready  (ing_ready),
    .in_beat   ({ing_last, ing_hdr, ing_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_beat  ({beat_last, beat_hdr, beat_data})
  );

  // DECODE
  assign configuration = !message_open & beat_hdr[IH_KIND];
  assign opcode = beat_data[CFG_OPCODE +: 2];
  assign config_queue = beat_data[CFG_QUEUE +: QUEUE_BITS];
  assign config_bank = beat_data[CFG_BANK +: 2];

  // The table has a read port for requests and one for the queue that a steering message
  // moves, so neither address waits for the kind bit.
  assign request_queue = beat_hdr[IH_QUEUE +: QUEUE_BITS];
  assign table_bank = steering[request_queue];
  assign old_bank = steering[config_queue];
  assign target = message_open ? message_bank : table_bank;

  // HANDSHAKE
  assign column_free = ~|(bank_valid & ~bank_ready);
  assign holding = hold_state != HOLD_IDLE;
  assign steer = beat_valid & !configuration & !holding & column_free;
  assign apply = beat_valid & configuration & !holding;
  assign move = apply & (opcode == CFG_STEER) & (old_bank != config_bank);
  assign beat_ready = steer | apply;

  // STEERING TABLE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        steering[q] <= 2'(q);
      end
    end else if (apply && opcode == CFG_STEER) begin
      steering[config_queue] <= config_bank;
    end
  end

  // RETRY BUDGET AND TIMEOUT SCALE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retry_budget <= BUDGET_RESET;
      timeout_scale <= SCALE_RESET;
    end else if (apply) begin
      if (opcode == CFG_RETRY) begin
        retry_budget <= beat_data[CFG_BUDGET +: RETRY_BITS];
      end
      if (opcode == CFG_TIMEOUT) begin
        timeout_scale <= beat_data[CFG_SCALE +: 4];
      end
    end
  end

  // REQUEST TRACKING
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      message_open <= 1'b0;
      message_bank <= '0;
    end else if (steer) begin
      message_open <= !beat_last;
      message_bank <= target;
    end
  end

  // COLUMN REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else if (column_free) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_valid[b] <= steer && target == 2'(b);
      end
    end
  end

  // Both columns take every beat that moves on, whatever its bank, so their clock gates need
  // no table lookup. Only the bank with in_valid reads it.
  assign load_columns = column_free & beat_valid;

  tmb_clock_gate u_west_gate (
    .clk         (clk_core),
    .enable      (load_columns),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  tmb_clock_gate u_east_gate (
    .clk         (clk_core),
    .enable      (load_columns),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    {west_hdr, west_data} <= {beat_hdr[ING_HDR_BITS-1:1], beat_data};
  end

  always_ff @(posedge east_clk) begin
    {east_hdr, east_data} <= {beat_hdr[ING_HDR_BITS-1:1], beat_data};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      west_last <= 1'b0;
      east_last <= 1'b0;
    end else if (column_free) begin
      west_last <= steer & beat_last;
      east_last <= steer & beat_last;
    end
  end

  // STEERING CHANGE HOLD
  // A queue moved to another bank holds ingress until the old bank has no slot of the queue, no
  // beat for that bank waits in a column register, and every beat the bank had sent by then has
  // been taken on egress. Ingress stays in order, so the beats counted are the older ones.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold_state <= HOLD_IDLE;
      hold_bank <= '0;
      hold_timer <= '0;
      hold_count <= '0;
      query_queue <= '0;
    end else begin
      case (hold_state)
        HOLD_IDLE: begin
          hold_timer <= 3'(QUERY_WAIT);
          if (apply) begin
            hold_bank <= old_bank;
            query_queue <= config_queue;
          end
          if (move) begin
            hold_state <= HOLD_QUERY;
          end
        end
        HOLD_QUERY: begin
          if (bank_valid[hold_bank]) begin
            hold_timer <= 3'(QUERY_WAIT);
          end else if (hold_timer != '0) begin
            hold_timer <= hold_timer - 1'b1;
          end else if (!query_busy[hold_bank]) begin
            hold_state <= HOLD_SETTLE;
            hold_timer <= 3'(SETTLE_WAIT);
          end
        end
        HOLD_SETTLE: begin
          if (hold_timer != '0) begin
            hold_timer <= hold_timer - 1'b1;
          end else begin
            hold_state <= HOLD_DRAIN;
            hold_count <= held_next[hold_bank];
          end
        end
        default: begin
          if (hold_count == '0) begin
            hold_state <= HOLD_IDLE;
          end else if (counted[hold_bank]) begin
            hold_count <= hold_count - 1'b1;
          end
        end
      endcase
    end
  end

endmodule
