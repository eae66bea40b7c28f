// Ingress FIFO from src_clk to clk, with Gray-coded pointers
//
// The write side owns src_ready and is cleared by src_rst. The write pointer
// is cleared one src_clk cycle after src_rst rises, while the read side gets
// src_rst through a synchronizer and holds its own reset three clk cycles
// longer. So the read side is in reset before the jump of the write pointer
// can reach it, and leaves reset only after the cleared pointer has arrived.

module scl_async_fifo #(
  parameter int WIDTH = 25,
  parameter int ADDRESS_BITS = 4
) (
  // write side
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  // read side
  input  logic             clk,
  output logic             read_reset,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             read
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int HOLD_CYCLES = 3;

  logic [WIDTH-1:0] storage [DEPTH];

  // read side pointers
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] write_gray_clk;

  // write side
  logic                  src_rst_delayed;
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray_next;
  logic [ADDRESS_BITS:0] write_gray_after;
  logic [ADDRESS_BITS:0] read_gray_src;
  logic [ADDRESS_BITS:0] full_pattern;
  logic                  write_take;

  assign write_take = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge src_clk) begin
    src_rst_delayed <= src_rst;
  end

  always_ff @(posedge src_clk) begin
    if (src_rst_delayed) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge src_clk) begin
    if (write_take) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  scl_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk (src_clk),
    .d   (read_gray),
    .q   (read_gray_src)
  );

  // ready for the next edge only if one more entry still fits after this one
  assign write_gray_after = write_take ? write_gray_next : write_gray;
  assign full_pattern = {~read_gray_src[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_src[ADDRESS_BITS-2:0]};

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_gray_after != full_pattern;
    end
  end

  // read side reset
  logic                   src_rst_clk;
  logic                   source_reset;
  logic [HOLD_CYCLES-1:0] reset_hold;

  scl_sync u_reset_sync (
    .clk (clk),
    .d   (src_rst),
    .q   (src_rst_clk)
  );

  // In test mode the synchronizer flops are scan flops, so the read side's
  // reset is controlled through the chain and needs no bypass.
  assign source_reset = src_rst_clk;

  always_ff @(posedge clk) begin
    reset_hold <= {reset_hold[HOLD_CYCLES-2:0], source_reset};
  end

  assign read_reset = source_reset | (|reset_hold);

  // read side
  scl_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_clk)
  );

  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign head_valid = ~read_reset & (read_gray != write_gray_clk);
  assign head_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
