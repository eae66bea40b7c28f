// Line buffer of the vertical filter: MACROS single-port macros behind one port.
//
// Each 120-bit word holds the three earlier rows of four adjacent columns. Column
// lane l (0 to 3) sits at bits [30*l +: 30], with the newest row in [9:0], the one
// before in [19:10] and the oldest in [29:20]. Luma groups start at word 0 and
// chroma groups at word MAX_WIDTH/4. Every group of four samples costs one read,
// issued ahead of the group into a two-entry word buffer, and one write back.
// The write register always takes the port in the cycle after it is loaded and
// reads use the free cycles, so a read never overtakes a write to the same word.

module scl_linebuf #(
  parameter int MACROS    = 5,
  parameter int MAX_WIDTH = 2560
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [9:0]   row_groups,

  input  logic         read_open,
  input  logic         read_chroma,
  input  logic         read_more,

  output logic [119:0] word,
  output logic         word_valid,
  input  logic         word_pop,

  input  logic         write_valid,
  input  logic         write_chroma,
  input  logic [9:0]   write_group,
  input  logic [119:0] write_data
);

  localparam int GROUPS      = MAX_WIDTH / 4;
  localparam int ADDR_BITS   = $clog2(MACROS * 256);
  localparam int MACRO_BITS  = (MACROS > 1) ? $clog2(MACROS) : 1;

  localparam logic [ADDR_BITS-1:0] CHROMA_BASE = ADDR_BITS'(GROUPS);
  localparam logic [9:0]           GROUP_MAX   = 10'(GROUPS);

  // groups per row, kept inside the address range
  logic [9:0] group_limit;

  always_ff @(posedge clk) begin
    if (row_groups > GROUP_MAX) begin
      group_limit <= GROUP_MAX;
    end else begin
      group_limit <= row_groups;
    end
  end

  // read-ahead requests
  logic [9:0]           read_next;
  logic [9:0]           read_end;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 read_go;
  logic                 write_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next <= '0;
      read_end  <= '0;
      read_addr <= '0;
    end else if (read_open) begin
      read_next <= '0;
      if (group_limit > 10'd1) begin
        read_end <= 10'd2;
      end else begin
        read_end <= group_limit;
      end
      if (read_chroma) begin
        read_addr <= CHROMA_BASE;
      end else begin
        read_addr <= '0;
      end
    end else begin
      if (read_go) begin
        read_next <= read_next + 10'd1;
        read_addr <= read_addr + 1'b1;
      end
      if (read_more && read_end < group_limit) begin
        read_end <= read_end + 10'd1;
      end
    end
  end

  // write register
  logic                 write_pending;
  logic [ADDR_BITS-1:0] write_addr;
  logic [119:0]         write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (write_valid && write_group < GROUP_MAX) begin
      write_pending <= 1'b1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_word <= write_data;
      if (write_chroma) begin
        write_addr <= CHROMA_BASE + ADDR_BITS'(write_group);
      end else begin
        write_addr <= ADDR_BITS'(write_group);
      end
    end
  end

  // port order: the write register first, then the read-ahead
  assign write_go = write_pending;
  assign read_go  = !write_pending && (read_next != read_end);

  logic [MACROS-1:0] read_ce;
  logic [MACROS-1:0] write_ce;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_ce[m]  = read_go && (read_addr[ADDR_BITS-1:8] == (ADDR_BITS-8)'(m));
      write_ce[m] = write_go && (write_addr[ADDR_BITS-1:8] == (ADDR_BITS-8)'(m));
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_one_access
    one_access_per_macro: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_ce[m] && write_ce[m]))
      else $error("line-buffer macro %0d has a read and a write in one cycle", m);
  end

  // macro port registers
  logic [MACROS-1:0] port_ce;
  logic              port_we;
  logic [7:0]        port_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= '0;
    end else begin
      port_ce <= read_ce | write_ce;
    end
  end

  always_ff @(posedge clk) begin
    port_we <= write_go;
    if (write_go) begin
      port_addr <= write_addr[7:0];
    end else begin
      port_addr <= read_addr[7:0];
    end
  end

  // macros
  logic [119:0] macro_rdata [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    scl_sram u_sram (
      .clk       (clk),
      .ce        (port_ce[m]),
      .we        (port_we),
      .addr      (port_addr),
      .wdata     (write_word),
      .rdata     (macro_rdata[m]),
      .test_mode (test_mode)
    );
  end

  // read return: port register, macro access, bank register
  logic                  access_read;
  logic [MACRO_BITS-1:0] access_macro;
  logic                  return_read;
  logic [MACRO_BITS-1:0] return_macro;
  logic                  bank_valid;
  logic [119:0]          bank_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read <= 1'b0;
      return_read <= 1'b0;
      bank_valid  <= 1'b0;
    end else begin
      access_read <= read_go;
      return_read <= access_read;
      bank_valid  <= return_read;
    end
  end

  always_ff @(posedge clk) begin
    access_macro <= MACRO_BITS'(read_addr[ADDR_BITS-1:8]);
    return_macro <= access_macro;
  end

  // bank mux, registered before the filter
  always_ff @(posedge clk) begin
    if (return_read) begin
      for (int m = 0; m < MACROS; m++) begin
        if (return_macro == MACRO_BITS'(m)) begin
          bank_word <= macro_rdata[m];
        end
      end
    end
  end

  // two-entry word buffer
  logic [119:0] buffer_head;
  logic [119:0] buffer_next;
  logic [1:0]   buffer_count;
  logic         pop;

  assign pop = word_pop && (buffer_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || read_open) begin
      buffer_count <= 2'd0;
    end else if (bank_valid != pop) begin
      if (pop) begin
        buffer_count <= buffer_count - 2'd1;
      end else if (buffer_count != 2'd2) begin
        buffer_count <= buffer_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (bank_valid && buffer_count == 2'd1) begin
        buffer_head <= bank_word;
      end else begin
        buffer_head <= buffer_next;
      end
      if (bank_valid) begin
        buffer_next <= bank_word;
      end
    end else if (bank_valid) begin
      if (buffer_count == 2'd0) begin
        buffer_head <= bank_word;
      end else if (buffer_count == 2'd1) begin
        buffer_next <= bank_word;
      end
    end
  end

  assign word       = buffer_head;
  assign word_valid = (buffer_count != 2'd0);

endmodule
