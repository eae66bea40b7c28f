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
  logic        not_empty;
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
    .not_empty    (not_empty),
    .at_threshold (at_threshold)
  );

  // output register
  assign pop = not_empty & (~rend_valid | rend_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      rend_valid <= 1'b0;
    end else begin
      rend_valid <= pop | (rend_valid & ~rend_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rend_data <= '0;
      rend_sof <= 1'b0;
      rend_eol <= 1'b0;
      rend_eof <= 1'b0;
      rend_chroma <= 1'b0;
    end else if (pop) begin
      rend_data <= head_data[9:0];
      rend_sof <= head_data[10];
      rend_eol <= head_data[11];
      rend_eof <= head_data[12];
      rend_chroma <= head_data[13];
    end
  end

  // port stall register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_stall <= 1'b0;
    end else begin
      port_stall <= (rend_valid & ~rend_ready) | at_threshold;
    end
  end

endmodule
