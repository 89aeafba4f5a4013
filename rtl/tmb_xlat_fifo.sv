// Asynchronous FIFO with Gray-coded pointers, emptied on both sides by the reset handshake.
module tmb_xlat_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 3
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_zero,      // hold the write pointer at zero
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [ADDRESS_BITS:0] write_level,  // entries held, as seen from the write side

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_zero,       // hold the read pointer at zero
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0]        storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic [POINTER_BITS-1:0] read_binary_at_write;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_at_read;

  // WRITE POINTER
  // The pointers have no reset. The handshake zeroes them only while the
  // other side ignores them, so a synchronized copy never sees a jump.
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge write_clk) begin
    if (write_zero) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write && !write_full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write && !write_full && !write_zero) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  tmb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  assign write_full = write_gray == {~read_gray_at_write[POINTER_BITS-1 -: 2],
                                     read_gray_at_write[POINTER_BITS-3:0]};

  // The level lags the reads, so it never shows less than is held.
  always_comb begin
    read_binary_at_write[POINTER_BITS-1] = read_gray_at_write[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_binary_at_write[i] = read_binary_at_write[i + 1] ^ read_gray_at_write[i];
    end
  end

  assign write_level = write_binary - read_binary_at_write;

  // READ POINTER
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge read_clk) begin
    if (read_zero) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  tmb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  assign read_empty = read_gray == write_gray_at_read;

  // Storage is read across the clocks: an entry is stable from its write
  // until the read pointer passes it.
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
