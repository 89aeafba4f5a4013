// Two-entry valid/ready stage whose ready output comes straight from a flop.
module tmb_top_skid #(
  parameter int WIDTH = 1,
  parameter int CONTROL_BITS = 0           // upper beat bits cleared by reset
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_en,

  // UPSTREAM
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_beat,

  // DOWNSTREAM
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_beat
);

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;

  logic                 main_valid;
  logic [DATA_BITS-1:0] main_data;
  logic                 spare_valid;
  logic [DATA_BITS-1:0] spare_data;
  logic                 ready_q;
  logic                 accept;
  logic                 advance;
  logic                 load_main;
  logic                 spare_clk;
  logic                 main_clk;

  assign accept = in_valid & ready_q;
  assign advance = !main_valid | out_ready;
  assign load_main = advance & (spare_valid | accept);

  // CONTROL
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else if (advance) begin
      main_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
      ready_q <= 1'b1;
    end else if (accept) begin
      spare_valid <= 1'b1;
      ready_q <= 1'b0;
    end else begin
      ready_q <= !spare_valid;
    end
  end

  // DATA, BEHIND CLOCK GATES
  tmb_clock_gate u_spare_gate (
    .clk         (clk_core),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  tmb_clock_gate u_main_gate (
    .clk         (clk_core),
    .enable      (load_main),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_beat[DATA_BITS-1:0];
  end

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_beat[DATA_BITS-1:0];
  end

  assign out_beat[DATA_BITS-1:0] = main_data;

  // Control bits such as the last flag are cleared by reset and while the stage is empty, so
  // they are never unknown.
  if (CONTROL_BITS > 0) begin : g_control
    logic [CONTROL_BITS-1:0] main_control;
    logic [CONTROL_BITS-1:0] spare_control;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        main_control <= '0;
        spare_control <= '0;
      end else begin
        if (advance) begin
          if (spare_valid) begin
            main_control <= spare_control;
          end else if (accept) begin
            main_control <= in_beat[WIDTH-1:DATA_BITS];
          end else begin
            main_control <= '0;
          end
        end
        if (ready_q) begin
          spare_control <= in_beat[WIDTH-1:DATA_BITS];
        end
      end
    end

    assign out_beat[WIDTH-1:DATA_BITS] = main_control;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;

endmodule
