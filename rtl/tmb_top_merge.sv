// Merges two beat streams at request boundaries in round-robin order.
module tmb_top_merge #(
  parameter int WIDTH = 1,
  parameter int LAST_BIT = 0                // position of the last-beat flag
) (
  input  logic             clk_core,
  input  logic             rst_n,

  // LEFT SOURCE
  input  logic             left_valid,
  output logic             left_ready,
  input  logic [WIDTH-1:0] left_beat,

  // RIGHT SOURCE
  input  logic             right_valid,
  output logic             right_ready,
  input  logic [WIDTH-1:0] right_beat,

  // MERGED STREAM
  output logic             merged_valid,
  input  logic             merged_ready,
  output logic [WIDTH-1:0] merged_beat
);

  logic locked;                             // inside a request
  logic owner_right;                        // source of that request
  logic prefer_right;                       // round-robin turn
  logic select_right;
  logic transfer;

  // SOURCE CHOICE
  // A source is chosen only while its first beat is present and is then kept to its last beat.
  always_comb begin
    if (locked) begin
      select_right = owner_right;
    end else if (left_valid && right_valid) begin
      select_right = prefer_right;
    end else begin
      select_right = right_valid;
    end
  end

  assign merged_valid = select_right ? right_valid : left_valid;
  assign merged_beat = select_right ? right_beat : left_beat;
  assign left_ready = merged_ready & !select_right;
  assign right_ready = merged_ready & select_right;
  assign transfer = merged_valid & merged_ready;

  // REQUEST STATE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner_right <= 1'b0;
      prefer_right <= 1'b0;
    end else if (transfer) begin
      locked <= !merged_beat[LAST_BIT];
      owner_right <= select_right;
      if (!locked) begin
        prefer_right <= !select_right;
      end
    end
  end

endmodule
