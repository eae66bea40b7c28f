// One rendition port: input register, elastic FIFO, output register and port stall register
//
// Stage samples are written into the FIFO only while the rendition is
// enabled, and the FIFO is always drained to the port. The port stall
// register, the first stage of the ready network, is set by a port that
// offers a sample the encoder does not take, or by a FIFO at its threshold.

module scl_rend_port #(
  parameter int DEPTH = 32,
  parameter int THRESHOLD = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,

  // stage output
  input  logic       s_valid,
  input  logic [9:0] s_data,
  input  logic       s_sof,
  input  logic       s_eol,
  input  logic       s_eof,
  input  logic       s_chroma,

  // rendition port
  output logic       rend_valid,
  input  logic       rend_ready,
  output logic [9:0] rend_data,
  output logic       rend_sof,
  output logic       rend_eol,
  output logic       rend_eof,
  output logic       rend_chroma,

  output logic       port_stall
);

  logic        write;
  logic [13:0] write_data;
  logic [13:0] head_data;
  logic        readable;
  logic        at_threshold;
  logic        pop;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= s_valid & enable;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {s_chroma, s_eof, s_eol, s_sof, s_data};
  end

  scl_rend_fifo #(
    .WIDTH     (14),
    .DEPTH     (DEPTH),
    .THRESHOLD (THRESHOLD)
  ) u_fifo (
    .clk          (clk),
    .rst          (rst),
    .write        (write),
    .write_data   (write_data),
    .read         (pop),
    .head_data    (head_data),
    .readable     (readable),
    .at_threshold (at_threshold)
  );

  // prefetch buffer and output register
  // The FIFO is read on a registered decision, one that leaves room for the
  // word in the buffer even if the encoder takes nothing, so rend_ready only
  // selects what the output register loads. A word read at an edge where the
  // buffer is empty can go straight to the output register.
  logic [13:0] buffer [2];
  logic [1:0]  buffer_count;
  logic        read_pending;
  logic        load;
  logic        take;
  logic        have_word;
  logic [13:0] next_word;
  logic [1:0]  queued;

  assign pop = read_pending;
  assign load = ~rend_valid | rend_ready;
  assign have_word = (buffer_count != 2'd0) | read_pending;
  assign take = load & have_word;
  assign next_word = (buffer_count != 2'd0) ? buffer[0] : head_data;
  assign queued = buffer_count + {1'b0, read_pending};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= readable & (queued <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
    end else if (take) begin
      buffer_count <= queued - 2'd1;
    end else begin
      buffer_count <= queued;
    end
  end

  // Entry 0 is the older word. A word read while the output register takes
  // one moves up behind it, else it waits in the first free entry.
  always_ff @(posedge clk) begin
    if (take) begin
      if (buffer_count == 2'd2) begin
        buffer[0] <= buffer[1];
      end else if (read_pending) begin
        buffer[0] <= head_data;
      end
    end else if (read_pending & (buffer_count == 2'd0)) begin
      buffer[0] <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~take & read_pending & (buffer_count == 2'd1)) begin
      buffer[1] <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rend_valid <= 1'b0;
    end else begin
      rend_valid <= have_word | (rend_valid & ~rend_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rend_data <= '0;
      rend_sof <= 1'b0;
      rend_eol <= 1'b0;
      rend_eof <= 1'b0;
      rend_chroma <= 1'b0;
    end else if (take) begin
      rend_data <= next_word[9:0];
      rend_sof <= next_word[10];
      rend_eol <= next_word[11];
      rend_eof <= next_word[12];
      rend_chroma <= next_word[13];
    end
  end

  no_buffer_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    queued <= 2'd2)
    else $error("rendition prefetch buffer written while full");

  // port stall register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_stall <= 1'b0;
    end else begin
      port_stall <= (rend_valid & ~rend_ready) | at_threshold;
    end
  end

endmodule
