`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int EXTRA = 200;               // cycles beyond the longest chain
  localparam int CYCLES = MAX_LENGTH + EXTRA;
  localparam int STATE_CHECKS = 64;         // last cycles in which every flop is compared
  localparam real HALF_PERIOD = 5.0;        // shift clock 100 MHz

  logic                  clock;
  logic                  scan_en;
  logic                  scan_mode;
  logic [CHAINS-1:0]     scan_in;
  wire  [CHAINS-1:0]     scan_out;
  wire  [MAX_LENGTH-1:0] state [CHAINS];

  scan_level level (
    .clock     (clock),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .state     (state)
  );

  // PATTERN
  // Each chain gets its own random stream, so a chain that takes another's input or drops a stage
  // shows a wrong bit within a few cycles.
  logic [CYCLES-1:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = 1'($urandom);
    end
  end

  // Bit that the scan input took at cycle, after the given number of inverting stages
  function automatic logic shifted(int chain, int cycle, int stages);
    if (cycle < 0) return 1'bx;
    return pattern[chain][cycle] ^ 1'(stages % 2);
  endfunction

  // SHIFT
  int output_errors [CHAINS];
  int state_errors [CHAINS];
  int compared [CHAINS];
  int errors;

  task automatic report(string message);
    errors++;
    if (errors <= 20) $error("scan: %s", message);
  endtask

  initial begin
    clock = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      state_errors[chain] = 0;
      compared[chain] = 0;
    end
    $display("scan: %s, %0d chains, longest %0d flops, %0d shift cycles", LEVEL, CHAINS, MAX_LENGTH, CYCLES);
    #1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;

      // The scan output follows the last of a chain's stages through a buffer.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (cycle < length - 1) continue;
        expected = shifted(chain, cycle - length + 1, length);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          output_errors[chain]++;
          report($sformatf("scan_out[%0d] is %b after shift cycle %0d, expected %b", chain, scan_out[chain],
                           cycle, expected));
        end
      end

      // STATE OF EVERY FLOP
      // The stage at a position holds the bit of that many cycles ago, so the order of the chain
      // table is checked and not only its length. Two flops that trade places hold equal bits in a
      // cycle with a chance of one half, so the state is compared in many cycles.
      if (cycle >= CYCLES - STATE_CHECKS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            logic expected;
            expected = shifted(chain, cycle - position, position + 1);
            if (state[chain][position] !== expected) begin
              state_errors[chain]++;
              report($sformatf("chain %0d position %0d holds %b after shift cycle %0d, expected %b", chain,
                               position, state[chain][position], cycle, expected));
            end
          end
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0s at scan_out, %0d output bits compared, %0d wrong, %0d wrong flop states",
               chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain] % 2 ? "inverted" : "true", compared[chain],
               output_errors[chain], state_errors[chain]);
    end
    if (errors > 0) begin
      $display("SCAN FAIL: %s, %0d wrong bits", LEVEL, errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %s, %0d chains", LEVEL, CHAINS);
    $finish;
  end

endmodule
