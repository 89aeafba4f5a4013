// Tag lifetimes on the clk_pcie side: completion timeout and reuse hold-off for every ATS tag.
module tmb_xlat_tags
  import tmb_pkg::ENTRIES;
  import tmb_pkg::ENTRY_BITS;
(
  input  logic                  clk_pcie,
  input  logic                  rst_pcie_n,
  input  logic [3:0]            cfg_scale,          // level from the clk_core register
  input  logic                  core_reset,         // core reset seen in clk_pcie
  input  logic [ENTRIES-1:0]    core_mask,          // entries in use at clk_core, synchronized
  input  logic                  open,               // ats_rx_ready: the cycle counts toward ticks

  // EVENTS
  input  logic                  send,               // request left on ats_tx_
  input  logic [ENTRY_BITS-1:0] send_tag,
  output logic [ENTRIES-1:0]    usable,             // a completion taken now is used
  output logic [ENTRIES-1:0]    expired,            // used as a release
  input  logic                  judged,             // a completion taken a cycle ago is used
  input  logic [ENTRY_BITS-1:0] judged_tag,
  input  logic                  passed,             // a used completion left the input stage
  input  logic [ENTRY_BITS-1:0] passed_tag,
  input  logic                  notice_sent,        // the notice below was written

  // NOTICES TO CLK_CORE
  output logic                  notice,
  output logic [ENTRY_BITS-1:0] notice_tag,
  output logic                  notice_release,     // 0 timeout, 1 release
  output logic [ENTRIES-1:0]    busy                // tags not idle
);

  localparam logic [2:0] TAG_IDLE = 3'd0;
  localparam logic [2:0] TAG_OUTSTANDING = 3'd1;
  localparam logic [2:0] TAG_TIMEOUT_DUE = 3'd2;      // timed out, notice not yet written
  localparam logic [2:0] TAG_EXPIRED = 3'd3;
  localparam logic [2:0] TAG_RELEASE_DUE = 3'd4;      // lifetime over, notice not yet written
  localparam logic [2:0] TAG_ANSWERED = 3'd5;         // completion taken, waits in the input stage
  localparam logic [1:0] LAST_TICK = 2'd3;            // the fourth tick ends a phase
  localparam int TICK_STAGES = 19;                    // 2^(15+4) cycles at the largest scale

  logic [3:0]             scale_sync;
  logic [3:0]             scale_seen;
  logic [3:0]             scale;
  logic [TICK_STAGES-1:0] half;
  logic [TICK_STAGES:0]   pulse;
  logic                   tick;
  logic                   tick_taken;
  logic [2:0]             state [ENTRIES];
  logic [1:0]             age [ENTRIES];
  logic [ENTRIES-1:0]     long_hold;                  // expired by a core reset: two phases
  logic [ENTRIES-1:0]     timeout_due;
  logic [ENTRIES-1:0]     release_due;
  logic [ENTRY_BITS-1:0]  timeout_next;
  logic [ENTRY_BITS-1:0]  release_next;
  logic [ENTRY_BITS-1:0]  timeout_tag;
  logic [ENTRY_BITS-1:0]  release_tag;
  logic                   timeout_pick;
  logic                   release_pick;
  logic                   timeout_ready;
  logic                   release_ready;
  logic                   all_idle;
  logic                   scale_take;
  logic                   scale_change;

  // TIMEOUT SCALE
  // The scale is quasi-static. It is taken once two samples agree and no
  // tag is in use, so a change never cuts a running lifetime short.
  tmb_sync #(
    .WIDTH (4)
  ) u_scale_sync (
    .clk      (clk_pcie),
    .rst_n    (1'b1),
    .async_in (cfg_scale),
    .sync_out (scale_sync)
  );

  assign scale_take = scale_sync == scale_seen && (!rst_pcie_n || all_idle);
  assign scale_change = scale_take && scale_sync != scale;

  always_ff @(posedge clk_pcie) begin
    scale_seen <= scale_sync;
    if (scale_take) begin
      scale <= scale_sync;
    end
  end

  // TICK
  // A chain of halving stages, each with a registered pulse, keeps every
  // path short. Pulse k comes once every 2^k cycles.
  // The chain and the tags' use of its tick move only in cycles in which
  // ats_rx_ready is high, so no lifetime runs while the block refuses the
  // host's messages, and the chain's latency stays a fixed count of those
  // cycles. The tick register is cleared in the cycle in which a new scale
  // is taken, so a tick drawn from the old scale's stage never counts under
  // the new one and a tag's first tick comes from the scale in force.
  assign pulse[0] = 1'b1;
  assign tick_taken = tick && open;

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      half <= '0;
      pulse[TICK_STAGES:1] <= '0;
      tick <= 1'b0;
    end else begin
      if (open) begin
        for (int k = 0; k < TICK_STAGES; k++) begin
          half[k] <= half[k] ^ pulse[k];
          pulse[k + 1] <= pulse[k] && half[k];
        end
      end
      if (scale_change) begin
        tick <= 1'b0;
      end else if (open) begin
        tick <= pulse[{1'b0, scale} + 5'd4];
      end
    end
  end

  // TAG STATES
  // A completion is judged by its tag's state in the cycle in which it is
  // taken on ats_rx_. One that finds the tag outstanding or expired is used
  // (passed on, or dropped with a release): the tag waits, without ticks,
  // until the completion leaves the input stage. One that meets a due
  // notice or an idle tag is dropped, and a due notice may be written in the
  // same cycle. The input stage judges a completion in the cycle after its
  // transfer from the states of the transfer's cycle, which keeps the
  // ats_rx_ pins off the record, and no notice of that tag can be written
  // in between.
  // A reset of clk_pcie loses what was sent before, and a core reset the
  // waiters of every outstanding tag. Either may come just after a request
  // left, so a tag that the core still holds at a clk_pcie reset, and an
  // outstanding one at a core reset, stays expired for two phases, which
  // covers the whole lifetime that its completion may still take. Other
  // tags start idle at a clk_pcie reset.
  always_ff @(posedge clk_pcie) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_pcie_n) begin
        state[i] <= core_mask[i] ? TAG_EXPIRED : TAG_IDLE;
        age[i] <= '0;
        long_hold[i] <= core_mask[i];
      end else if (send && send_tag == ENTRY_BITS'(i)) begin
        state[i] <= TAG_OUTSTANDING;
        age[i] <= '0;
        long_hold[i] <= 1'b0;
      end else if (judged && judged_tag == ENTRY_BITS'(i)) begin
        state[i] <= passed && passed_tag == ENTRY_BITS'(i) ? TAG_IDLE : TAG_ANSWERED;
      end else if (passed && passed_tag == ENTRY_BITS'(i) && state[i] == TAG_ANSWERED) begin
        state[i] <= TAG_IDLE;
      end else if (notice_sent && notice_tag == ENTRY_BITS'(i)) begin
        state[i] <= notice_release ? TAG_IDLE : TAG_EXPIRED;
        age[i] <= '0;
      end else if (core_reset && (state[i] == TAG_OUTSTANDING || state[i] == TAG_TIMEOUT_DUE)) begin
        state[i] <= TAG_EXPIRED;
        age[i] <= '0;
        long_hold[i] <= 1'b1;
      end else if (tick_taken && state[i] == TAG_OUTSTANDING) begin
        if (age[i] != LAST_TICK) begin
          age[i] <= age[i] + 2'd1;
        end else begin
          state[i] <= TAG_TIMEOUT_DUE;
        end
      end else if (tick_taken && state[i] == TAG_EXPIRED) begin
        if (age[i] != LAST_TICK) begin
          age[i] <= age[i] + 2'd1;
        end else if (long_hold[i]) begin
          age[i] <= '0;
          long_hold[i] <= 1'b0;
        end else begin
          state[i] <= TAG_RELEASE_DUE;
        end
      end
    end
  end


  // NOTICE PICK
  // Timeout and release picks are registered to keep the priority encoders
  // off the state update. A pick leaves out the tag picked in the cycle
  // before, and a pick whose tag has changed state meanwhile is not offered.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      timeout_due[i] = state[i] == TAG_TIMEOUT_DUE && !(timeout_pick && timeout_tag == ENTRY_BITS'(i));
      release_due[i] = state[i] == TAG_RELEASE_DUE && !(release_pick && release_tag == ENTRY_BITS'(i));
      busy[i] = state[i] != TAG_IDLE;
      usable[i] = state[i] == TAG_OUTSTANDING || state[i] == TAG_EXPIRED;
      expired[i] = state[i] == TAG_EXPIRED;
    end
  end

  always_comb begin
    logic [ENTRIES-1:0] timeout_below;
    logic [ENTRIES-1:0] release_below;
    timeout_below = timeout_due << 1;
    release_below = release_due << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      timeout_below = timeout_below | (timeout_below << step);
      release_below = release_below | (release_below << step);
    end
    timeout_next = '0;
    release_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (timeout_due[i] && !timeout_below[i]) begin
        timeout_next = timeout_next | ENTRY_BITS'(i);
      end
      if (release_due[i] && !release_below[i]) begin
        release_next = release_next | ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      timeout_pick <= 1'b0;
      release_pick <= 1'b0;
    end else begin
      timeout_pick <= |timeout_due;
      release_pick <= |release_due;
    end
    timeout_tag <= timeout_next;
    release_tag <= release_next;
  end

  assign timeout_ready = timeout_pick && state[timeout_tag] == TAG_TIMEOUT_DUE;
  assign release_ready = release_pick && state[release_tag] == TAG_RELEASE_DUE;
  assign notice = timeout_ready || release_ready;
  assign notice_release = !timeout_ready;
  assign notice_tag = timeout_ready ? timeout_tag : release_tag;
  assign all_idle = ~|busy;

endmodule
