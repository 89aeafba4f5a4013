`timescale 1ns/1ps
module tmb_sink
  import tmb_pkg::*;
  import tmb_tb_pkg::*;
(
  input  logic clk_core,
  output logic egr_ready
);

  Rng rng;

  initial begin
    rng = new(64'(seed) * 64'd7 + 64'd2);
    egr_ready = 1'b0;
  end

  always @(posedge clk_core) begin
    bit ready;
    ready = sink_pattern.step(rng);
    egr_ready <= ready;
  end

endmodule
