// Reset synchronizer: the pin reset is sampled into the clock domain and released after two cycles.
module tmb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Flops of the kit have no asynchronous reset, so assertion also waits for the clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Test mode hands the reset to the pin so that capture can control it.
  tmb_reset_mux u_bypass (
    .scan_mode   (scan_mode),
    .rst_pin_n   (rst_pin_n),
    .rst_local_n (stage2),
    .rst_n       (rst_sync_n)
  );

endmodule
