// Merges the west buffers and the east stream at request boundaries in round-robin order.
module tmb_top_final_merge #(
  parameter int WIDTH = 1,
  parameter int LAST_BIT = 0                // position of the last-beat flag
) (
  input  logic             clk_core,
  input  logic             rst_n,

  // WEST BUFFERS (BANKS 0 AND 2)
  input  logic             lower_valid,
  output logic             lower_ready,
  input  logic [WIDTH-1:0] lower_beat,
  input  logic             upper_valid,
  output logic             upper_ready,
  input  logic [WIDTH-1:0] upper_beat,

  // EAST STREAM
  input  logic             east_valid,
  output logic             east_ready,
  input  logic [WIDTH-1:0] east_beat,

  // MERGED STREAM
  output logic             merged_valid,
  input  logic             merged_ready,
  output logic [WIDTH-1:0] merged_beat
);

  localparam int LOWER = 0;
  localparam int UPPER = 1;
  localparam int EAST = 2;

  logic       locked;                       // inside a request
  logic [2:0] owner;                        // one-hot source of that request
  logic       prefer_upper;                 // round-robin turn between the west buffers
  logic       prefer_east;                  // round-robin turn between west and east
  logic       pick_upper;
  logic       pick_east;
  logic [2:0] choice;
  logic [2:0] grant;
  logic       transfer;

  // SOURCE CHOICE
  // The three-way choice is flattened into one-hot grants, so each data bit passes a single
  // and-or level behind the grant buffers instead of two cascaded muxes.
  assign pick_upper = upper_valid & (!lower_valid | prefer_upper);
  assign pick_east = east_valid & (!(lower_valid | upper_valid) | prefer_east);
  assign choice[EAST] = pick_east;
  assign choice[UPPER] = !pick_east & pick_upper;
  assign choice[LOWER] = !pick_east & !pick_upper & lower_valid;
  assign grant = locked ? owner : choice;

  assign merged_valid = |(grant & {east_valid, upper_valid, lower_valid});
  assign merged_beat = ({WIDTH{grant[LOWER]}} & lower_beat)
                     | ({WIDTH{grant[UPPER]}} & upper_beat)
                     | ({WIDTH{grant[EAST]}} & east_beat);
  assign lower_ready = merged_ready & grant[LOWER];
  assign upper_ready = merged_ready & grant[UPPER];
  assign east_ready = merged_ready & grant[EAST];
  assign transfer = merged_valid & merged_ready;

  // REQUEST STATE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= '0;
      prefer_upper <= 1'b0;
      prefer_east <= 1'b0;
    end else if (transfer) begin
      locked <= !merged_beat[LAST_BIT];
      owner <= grant;
      if (!locked) begin
        prefer_east <= !grant[EAST];
        if (!grant[EAST]) begin
          prefer_upper <= grant[LOWER];
        end
      end
    end
  end

endmodule
