// Rate matcher: one elastic FIFO and port per rendition, and the mid-die stall register
//
// A FIFO must absorb every sample that is already on its way when it reaches
// its threshold. The reads stop 4 edges after the port stall register sees the
// threshold, and the last beat brings one more sample, so a FIFO takes at most
// LATENCY + 5 writes above its threshold. We set THRESHOLD = DEPTH - (LATENCY + 6),
// which must be at least 1. LATENCY is the most edges from an ingress read to a
// write here, taken from the stage depths (26 edges behind the sample that
// completes a column, and up to 35 behind a row's last sample), plus 2.

module scl_rate #(
  parameter int LATENCY0 = 41,
  parameter int LATENCY1 = 76,
  parameter int LATENCY2 = 111,
  parameter int DEPTH0 = 55,
  parameter int DEPTH1 = 90,
  parameter int DEPTH2 = 125
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] rend_enable,

  // stage outputs
  input  logic       s0_valid,
  input  logic [9:0] s0_data,
  input  logic       s0_sof,
  input  logic       s0_eol,
  input  logic       s0_eof,
  input  logic       s0_chroma,
  input  logic       s1_valid,
  input  logic [9:0] s1_data,
  input  logic       s1_sof,
  input  logic       s1_eol,
  input  logic       s1_eof,
  input  logic       s1_chroma,
  input  logic       s2_valid,
  input  logic [9:0] s2_data,
  input  logic       s2_sof,
  input  logic       s2_eol,
  input  logic       s2_eof,
  input  logic       s2_chroma,

  // rendition ports
  output logic       rend0_valid,
  input  logic       rend0_ready,
  output logic [9:0] rend0_data,
  output logic       rend0_sof,
  output logic       rend0_eol,
  output logic       rend0_eof,
  output logic       rend0_chroma,
  output logic       rend1_valid,
  input  logic       rend1_ready,
  output logic [9:0] rend1_data,
  output logic       rend1_sof,
  output logic       rend1_eol,
  output logic       rend1_eof,
  output logic       rend1_chroma,
  output logic       rend2_valid,
  input  logic       rend2_ready,
  output logic [9:0] rend2_data,
  output logic       rend2_sof,
  output logic       rend2_eol,
  output logic       rend2_eof,
  output logic       rend2_chroma,

  output logic [2:0] stall_mid
);

  localparam int IN_FLIGHT0 = LATENCY0 + 6;
  localparam int IN_FLIGHT1 = LATENCY1 + 6;
  localparam int IN_FLIGHT2 = LATENCY2 + 6;

  // a threshold of 0 would stall the source for good
  if (DEPTH0 <= IN_FLIGHT0 || DEPTH1 <= IN_FLIGHT1 || DEPTH2 <= IN_FLIGHT2) begin : g_depth_check
    $error("rendition FIFO depth does not exceed its in-flight bound");
  end

  logic [2:0] port_stall;

  scl_rend_port #(
    .DEPTH     (DEPTH0),
    .THRESHOLD (DEPTH0 - IN_FLIGHT0)
  ) u_port0 (
    .clk         (clk),
    .rst         (rst),
    .enable      (rend_enable[0]),
    .s_valid     (s0_valid),
    .s_data      (s0_data),
    .s_sof       (s0_sof),
    .s_eol       (s0_eol),
    .s_eof       (s0_eof),
    .s_chroma    (s0_chroma),
    .rend_valid  (rend0_valid),
    .rend_ready  (rend0_ready),
    .rend_data   (rend0_data),
    .rend_sof    (rend0_sof),
    .rend_eol    (rend0_eol),
    .rend_eof    (rend0_eof),
    .rend_chroma (rend0_chroma),
    .port_stall  (port_stall[0])
  );

  scl_rend_port #(
    .DEPTH     (DEPTH1),
    .THRESHOLD (DEPTH1 - IN_FLIGHT1)
  ) u_port1 (
    .clk         (clk),
    .rst         (rst),
    .enable      (rend_enable[1]),
    .s_valid     (s1_valid),
    .s_data      (s1_data),
    .s_sof       (s1_sof),
    .s_eol       (s1_eol),
    .s_eof       (s1_eof),
    .s_chroma    (s1_chroma),
    .rend_valid  (rend1_valid),
    .rend_ready  (rend1_ready),
    .rend_data   (rend1_data),
    .rend_sof    (rend1_sof),
    .rend_eol    (rend1_eol),
    .rend_eof    (rend1_eof),
    .rend_chroma (rend1_chroma),
    .port_stall  (port_stall[1])
  );

  scl_rend_port #(
    .DEPTH     (DEPTH2),
    .THRESHOLD (DEPTH2 - IN_FLIGHT2)
  ) u_port2 (
    .clk         (clk),
    .rst         (rst),
    .enable      (rend_enable[2]),
    .s_valid     (s2_valid),
    .s_data      (s2_data),
    .s_sof       (s2_sof),
    .s_eol       (s2_eol),
    .s_eof       (s2_eof),
    .s_chroma    (s2_chroma),
    .rend_valid  (rend2_valid),
    .rend_ready  (rend2_ready),
    .rend_data   (rend2_data),
    .rend_sof    (rend2_sof),
    .rend_eol    (rend2_eol),
    .rend_eof    (rend2_eof),
    .rend_chroma (rend2_chroma),
    .port_stall  (port_stall[2])
  );

  // mid-die register, second stage of the ready network
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_mid <= '0;
    end else begin
      stall_mid <= port_stall;
    end
  end

endmodule
