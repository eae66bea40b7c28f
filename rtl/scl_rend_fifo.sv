// Elastic FIFO of one rendition, with a fill threshold for the ready network

module scl_rend_fifo #(
  parameter int WIDTH = 14,
  parameter int DEPTH = 32,
  parameter int THRESHOLD = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-1:0] head_data,
  output logic             readable,
  output logic             at_threshold
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [COUNT_BITS-1:0]   count;

  always_ff @(posedge clk) begin
    if (write) begin
      storage[write_address] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
    end else if (write) begin
      write_address <= (write_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : write_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= '0;
    end else if (read) begin
      read_address <= (read_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : read_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (write != read) begin
      if (write) begin
        count <= count + 1'b1;
      end else begin
        count <= count - 1'b1;
      end
    end
  end

  // The read mux covers every address code, and codes past the last entry
  // read 0, so no read passes the end of storage when DEPTH is not a power
  // of two.
  logic [WIDTH-1:0] read_word [2**ADDRESS_BITS];

  for (genvar entry = 0; entry < 2**ADDRESS_BITS; entry++) begin : g_read_word
    if (entry < DEPTH) begin : g_entry
      assign read_word[entry] = storage[entry];
    end else begin : g_past_end
      assign read_word[entry] = '0;
    end
  end

  assign head_data = read_word[read_address];

  // a word is there to read at the next edge
  assign readable = write | (count > COUNT_BITS'(1)) | ((count == COUNT_BITS'(1)) & ~read);
  assign at_threshold = count >= COUNT_BITS'(THRESHOLD);

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (write & ~read) |-> (count != COUNT_BITS'(DEPTH)))
    else $error("rendition FIFO written while full");

  no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read |-> (count != '0))
    else $error("rendition FIFO read while empty");

endmodule
