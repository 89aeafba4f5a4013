`timescale 1ns/1ps
module tmb_xcheck_tb;
  import tmb_pkg::*;

  localparam int RESET_CYCLES = 16;         // minimum reset length of each clock

  // The pin reset reaches every register through the two synchronizer flops and two flops of
  // distribution, so the outputs are checked from the eighth cycle of reset on.
  localparam int RESET_ACTED = 8;

  // PORTS
  logic                       clk_core;
  logic                       clk_pcie;
  logic                       rst_core_n;
  logic                       rst_pcie_n;
  logic                       ing_valid;
  logic                       ing_ready;
  logic [BEAT_BITS-1:0]       ing_data;
  logic [ING_HDR_BITS-1:0]    ing_hdr;
  logic                       ing_last;
  logic                       egr_valid;
  logic                       egr_ready;
  logic [BEAT_BITS-1:0]       egr_data;
  logic [EGR_HDR_BITS-1:0]    egr_hdr;
  logic                       egr_last;
  logic                       ats_tx_valid;
  logic                       ats_tx_ready;
  logic [ATS_BITS-1:0]        ats_tx_data;
  logic                       ats_rx_valid;
  logic                       ats_rx_ready;
  logic [ATS_BITS-1:0]        ats_rx_data;
  logic                       scan_en;
  logic                       scan_mode;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  tmb_top dut (
    .clk_core     (clk_core),
    .clk_pcie     (clk_pcie),
    .rst_core_n   (rst_core_n),
    .rst_pcie_n   (rst_pcie_n),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_hdr      (ing_hdr),
    .ing_last     (ing_last),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_hdr      (egr_hdr),
    .egr_last     (egr_last),
    .ats_tx_valid (ats_tx_valid),
    .ats_tx_ready (ats_tx_ready),
    .ats_tx_data  (ats_tx_data),
    .ats_rx_valid (ats_rx_valid),
    .ats_rx_ready (ats_rx_ready),
    .ats_rx_data  (ats_rx_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // IDLE INPUTS
  assign ing_valid = 1'b0;
  assign ing_data = '0;
  assign ing_hdr = '0;
  assign ing_last = 1'b0;
  assign egr_ready = 1'b1;
  assign ats_tx_ready = 1'b1;
  assign ats_rx_valid = 1'b0;
  assign ats_rx_data = '0;
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // RUN OPTIONS
  int check_cycles;
  int core_extra;
  int pcie_extra;
  int pcie_phase_ps;
  int release_offset_ps;

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) check_cycles = 400;
    core_extra = $urandom_range(2, 0);
    pcie_extra = $urandom_range(2, 0);
    pcie_phase_ps = $urandom_range(999, 0);
    release_offset_ps = $urandom_range(800, 50);
    $display("xcheck: reset %0d+%0d clk_core and %0d+%0d clk_pcie cycles, clk_pcie phase %0d ps, release %0d ps after the edge",
             RESET_CYCLES, core_extra, RESET_CYCLES, pcie_extra, pcie_phase_ps, release_offset_ps);
  end

  // CLOCKS
  // clk_core is 851 ps, split 425 ps high and 426 ps low.
  initial begin
    clk_core = 1'b0;
    #1;
    forever begin
      #0.426 clk_core = 1'b1;
      #0.425 clk_core = 1'b0;
    end
  end

  initial begin
    clk_pcie = 1'b0;
    #1;
    #(pcie_phase_ps * 1ps);
    forever begin
      #0.5 clk_pcie = 1'b1;
      #0.5 clk_pcie = 1'b0;
    end
  end

  // RESETS
  // Both resets are asserted from time zero, when every register is unknown, and each is held for at
  // least its minimum length before it is released between two edges of its clock.
  int core_cycle;
  int pcie_cycle;
  bit core_released;
  bit pcie_released;

  initial begin
    rst_core_n = 1'b0;
    core_released = 0;
    repeat (RESET_CYCLES + core_extra) @(posedge clk_core);
    #(release_offset_ps * 1ps);
    rst_core_n = 1'b1;
    core_released = 1;
  end

  initial begin
    rst_pcie_n = 1'b0;
    pcie_released = 0;
    repeat (RESET_CYCLES + pcie_extra) @(posedge clk_pcie);
    #(release_offset_ps * 1ps);
    rst_pcie_n = 1'b1;
    pcie_released = 1;
  end

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle away from every register update.
  int errors;
  int core_after;
  int pcie_after;
  int ing_ready_rise;
  int ats_rx_ready_rise;
  int failures [string];

  task automatic fail(string signal, string message);
    errors++;
    if (failures.exists(signal)) failures[signal]++;
    else failures[signal] = 1;
    if (errors <= 20) $error("xcheck: %s %s", signal, message);
  endtask

  initial begin
    errors = 0;
    core_cycle = 0;
    pcie_cycle = 0;
    core_after = 0;
    pcie_after = 0;
    ing_ready_rise = -1;
    ats_rx_ready_rise = -1;
  end

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_pcie) pcie_cycle++;

  always @(negedge clk_core) begin
    if (core_cycle >= RESET_ACTED && !core_released) begin
      if (ing_ready !== 1'b0) fail("ing_ready", $sformatf("is %b in clk_core reset cycle %0d", ing_ready, core_cycle));
      if (egr_valid !== 1'b0) fail("egr_valid", $sformatf("is %b in clk_core reset cycle %0d", egr_valid, core_cycle));
    end
    if (core_released) begin
      core_after++;
      if ($isunknown(ing_ready)) fail("ing_ready", $sformatf("is %b in cycle %0d after the clk_core reset", ing_ready, core_after));
      if ($isunknown(egr_valid)) fail("egr_valid", $sformatf("is %b in cycle %0d after the clk_core reset", egr_valid, core_after));
      if ($isunknown(egr_last)) fail("egr_last", $sformatf("is %b in cycle %0d after the clk_core reset", egr_last, core_after));
      if (egr_valid === 1'b1 && $isunknown(egr_hdr[EH_STATUS +: 2])) begin
        fail("egr_hdr", $sformatf("status is %b with egr_valid in cycle %0d after the clk_core reset",
                       egr_hdr[EH_STATUS +: 2], core_after));
      end
      if (ing_ready === 1'b1 && ing_ready_rise < 0) ing_ready_rise = core_after;
    end
  end

  always @(negedge clk_pcie) begin
    if (pcie_cycle >= RESET_ACTED && !pcie_released) begin
      if (ats_rx_ready !== 1'b0) fail("ats_rx_ready", $sformatf("is %b in clk_pcie reset cycle %0d", ats_rx_ready, pcie_cycle));
      if (ats_tx_valid !== 1'b0) fail("ats_tx_valid", $sformatf("is %b in clk_pcie reset cycle %0d", ats_tx_valid, pcie_cycle));
    end
    if (pcie_released) begin
      pcie_after++;
      if ($isunknown(ats_rx_ready)) fail("ats_rx_ready", $sformatf("is %b in cycle %0d after the clk_pcie reset", ats_rx_ready, pcie_after));
      if ($isunknown(ats_tx_valid)) fail("ats_tx_valid", $sformatf("is %b in cycle %0d after the clk_pcie reset", ats_tx_valid, pcie_after));
      if (ats_rx_ready === 1'b1 && ats_rx_ready_rise < 0) ats_rx_ready_rise = pcie_after;
    end
  end

  // VERDICT
  initial begin
    wait (core_released && pcie_released);
    repeat (check_cycles) @(posedge clk_core);
    @(negedge clk_core);
    $display("FIGURE ing_ready first high %0d clk_core cycles after release, ats_rx_ready %0d clk_pcie cycles after release (-1: never)",
             ing_ready_rise, ats_rx_ready_rise);
    if (errors > 0) begin
      foreach (failures[signal]) $display("xcheck: %s failed in %0d samples", signal, failures[signal]);
      $display("XCHECK FAIL: %0d unknown or active control outputs in %0d clk_core cycles after reset", errors, check_cycles);
      $fatal(1, "xcheck failed");
    end
    $display("XCHECK PASS: control outputs known for %0d clk_core cycles after reset", check_cycles);
    $finish;
  end

endmodule
