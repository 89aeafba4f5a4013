`timescale 1ns/1ps
module tmb_source
  import tmb_pkg::*;
  import tmb_tb_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  output logic                    ing_valid,
  input  logic                    ing_ready,
  output logic [BEAT_BITS-1:0]    ing_data,
  output logic [ING_HDR_BITS-1:0] ing_hdr,
  output logic                    ing_last
);

  Rng rng;
  IngMsg message;
  int beat;
  int idle_left;
  int reset_edges;
  logic offer;
  logic offer_in_reset;

  // The descriptor engine shares the core reset, so an offer drops as soon
  // as the reset pin falls, before the block's own synchronizer sees it.
  assign ing_valid = offer && (rst_core_n || offer_in_reset);

  initial begin
    rng = new(64'(seed) * 64'd7 + 64'd1);
    message = null;
    beat = 0;
    idle_left = 0;
    reset_edges = 0;
    offer = 1'b0;
    offer_in_reset = 1'b0;
    ing_data = '0;
    ing_hdr = '0;
    ing_last = 1'b0;
  end

  function automatic bit [BEAT_BITS-1:0] payload(IngMsg m, int index);
    bit [BEAT_BITS-1:0] data;
    data = rng.beat();
    data[31:0] = m.id;
    data[63:32] = {PAYLOAD_MARK, 8'(index), 8'(m.beats)};
    return data;
  endfunction

  function automatic bit [ING_HDR_BITS-1:0] junk_header();
    return ING_HDR_BITS'({rng.next(), rng.next()});
  endfunction

  // Values are worked out before the nonblocking assignments, because one
  // simulator was seen to read a class handle on their right side late.
  task automatic present();
    bit [BEAT_BITS-1:0] data;
    bit [ING_HDR_BITS-1:0] header;
    bit last;
    data = message.is_config ? message.cfg_data : payload(message, beat);
    header = (beat == 0) ? request_header(message) : junk_header();
    last = message.is_config || beat == message.beats - 1;
    ing_data <= data;
    ing_hdr <= header;
    ing_last <= last;
    offer <= 1'b1;
  endtask

  task automatic idle();
    bit [BEAT_BITS-1:0] data;
    bit [ING_HDR_BITS-1:0] header;
    bit last;
    data = rng.beat();
    header = junk_header();
    last = rng.chance(50);
    offer <= 1'b0;
    ing_data <= data;
    ing_hdr <= header;
    ing_last <= last;
  endtask

  function automatic bit take_next();
    if (ing_queue.size() == 0) return 0;
    message = ing_queue.pop_front();
    beat = 0;
    idle_left = message.gap;
    source_busy = 1;
    return 1;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_edges++;

      // SEND NOTHING IN THE FIRST CYCLES OF A RESET
      if (reset_edges == 1) begin
        if (message != null && (beat > 0 || (offer && offer_in_reset))) begin
          message = null;
          source_busy = 0;
        end
        offer_in_reset <= 1'b0;
        idle();
      end

      // OFFER THE NEXT FIRST BEAT WHILE STILL IN RESET
      if (reset_edges == LIVE_EDGES + 1) begin
        if (message != null || take_next()) begin
          beat = 0;
          offer_in_reset <= 1'b1;
          present();
        end
      end
    end else begin
      reset_edges = 0;

      // BEAT TAKEN
      if (ing_valid && ing_ready) begin
        beat++;
        if (message.is_config || beat == message.beats) begin
          message = null;
          source_done++;
          source_busy = 0;
        end else if (message.stall_cycles > 0 && beat >= message.stall_beat) begin
          idle_left = message.stall_cycles;
        end
      end

      // NEXT BEAT
      if (ing_valid && !ing_ready) begin
        // an offered beat is held until taken
      end else if (message != null || take_next()) begin
        if (idle_left > 0) begin
          idle_left--;
          idle();
        end else if (beat > 0 && rng.chance(message.gap_percent)) begin
          idle();
        end else begin
          present();
        end
      end else begin
        idle();
      end
    end
  end

endmodule
