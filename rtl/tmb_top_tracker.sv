// Counts each bank's beats held in the top and clears an invalidation once they drain.
module tmb_top_tracker
  import tmb_pkg::*;
#(
  parameter int HELD_BITS = 4
) (
  input  logic                                clk_core,
  input  logic                                rst_n,

  // BEAT ACCOUNTING
  input  logic [BANKS-1:0]                    arrive,       // written into a buffer
  input  logic [BANKS-1:0]                    taken,        // taken on egress
  output logic [BANKS-1:0]                    counted,      // taken, a cycle later
  output logic [BANKS-1:0][HELD_BITS-1:0]     held_next,

  // INVALIDATION
  input  logic [BANKS-1:0]                    inv_done,
  output logic                                inv_clear
);

  logic [BANKS-1:0][HELD_BITS-1:0] held;
  logic [BANKS-1:0][HELD_BITS-1:0] remaining;
  logic [BANKS-1:0]                done_seen;
  logic [BANKS-1:0]                done_all;
  logic                            draining;
  logic                            drained;

  // HELD BEATS
  // Egress beats are counted a cycle late, so that egr_ready reaches only a flop here. A beat
  // then counts as held for one cycle more, which only delays the drains.
  for (genvar b = 0; b < BANKS; b++) begin : g_held
    assign held_next[b] = held[b] + HELD_BITS'(arrive[b]) - HELD_BITS'(counted[b]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held <= '0;
      counted <= '0;
    end else begin
      held <= held_next;
      counted <= taken;
    end
  end

  // ACKNOWLEDGEMENTS
  assign done_all = done_seen | inv_done;
  assign drained = remaining == '0;

  // The snapshot counts down only on the bank's own egress beats. Each bank's beats leave in
  // order, so the first beats taken after the snapshot are exactly the ones it counted.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_seen <= '0;
      remaining <= '0;
      draining <= 1'b0;
      inv_clear <= 1'b0;
    end else begin
      inv_clear <= 1'b0;
      if (&done_all && !draining) begin
        done_seen <= '0;
        remaining <= held_next;
        draining <= 1'b1;
      end else begin
        done_seen <= done_all;
        if (draining && drained) begin
          draining <= 1'b0;
          inv_clear <= 1'b1;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (counted[b] && remaining[b] != '0) begin
            remaining[b] <= remaining[b] - 1'b1;
          end
        end
      end
    end
  end

endmodule
