// Configuration packet parser and configuration bus driver
//
// Words are counted from 0. Word 0 holds src_width, clears every enable and
// marks the configuration incomplete. Words 1 to L-1 go out on the bus with
// their rendition and index, and the enable words are staged here. The enables
// are applied only when the count reaches exactly L. A word beyond L clears
// them again, and a non-cfg beat or a source reset sets the count back to 0.

module scl_cfg_parser #(
  parameter int H_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic [19:0] word,
  input  logic        count_clear,

  output logic        cfg_write,
  output logic [1:0]  cfg_stage,
  output logic [6:0]  cfg_index,
  output logic [19:0] cfg_data,

  output logic [2:0]  rend_enable,
  output logic [11:0] src_width,
  output logic        complete
);

  localparam int BLOCK = 25 + 4 * H_TAPS;
  localparam int LENGTH = 1 + 3 * BLOCK;
  localparam logic [11:0] MAX_WIDTH = 12'd3840;

  logic [7:0]  count;
  logic [1:0]  block;
  logic [6:0]  index;
  logic [2:0]  staged_enable;
  logic [11:0] width_clamped;
  logic        header_word;
  logic        packet_word;
  logic        last_word;
  logic        extra_word;

  assign header_word = word_valid & (count == 8'd0);
  assign packet_word = word_valid & (count != 8'd0) & (count < 8'(LENGTH));
  assign last_word = word_valid & (count == 8'(LENGTH - 1));
  assign extra_word = word_valid & (count == 8'(LENGTH));
  assign width_clamped = (word[11:0] > MAX_WIDTH) ? MAX_WIDTH : word[11:0];

  // word count
  always_ff @(posedge clk) begin
    if (rst | count_clear) begin
      count <= '0;
    end else if (word_valid & (count != 8'(LENGTH))) begin
      count <= count + 1'b1;
    end
  end

  // position within the packet
  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (count == 8'd0) begin
        block <= '0;
        index <= '0;
      end else if (count < 8'(LENGTH)) begin
        if (index == 7'(BLOCK - 1)) begin
          block <= block + 1'b1;
          index <= '0;
        end else begin
          index <= index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | header_word) begin
      staged_enable <= '0;
    end else if (packet_word & (index == 7'd0)) begin
      staged_enable[block] <= word[0];
    end
  end

  // committed state
  always_ff @(posedge clk) begin
    if (rst) begin
      src_width <= '0;
    end else if (header_word) begin
      src_width <= width_clamped & 12'hffc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | header_word | extra_word) begin
      rend_enable <= '0;
      complete <= 1'b0;
    end else if (last_word) begin
      rend_enable <= staged_enable;
      complete <= 1'b1;
    end
  end

  // configuration bus
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= packet_word;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_word) begin
      cfg_stage <= block;
      cfg_index <= index;
      cfg_data <= word;
    end
  end

endmodule
