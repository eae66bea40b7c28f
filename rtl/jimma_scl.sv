// jimma_scl: three-rendition cascade video scaler

module jimma_scl #(
  parameter int H_TAPS = 8,
  parameter int SCAN_CHAINS = 30
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // source port
  input  logic                   src_clk,
  input  logic                   src_rst_n,
  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [19:0]            src_data,
  input  logic                   src_sof,
  input  logic                   src_eol,
  input  logic                   src_eof,
  input  logic                   src_chroma,
  input  logic                   src_cfg,

  // rendition ports
  output logic                   rend0_valid,
  input  logic                   rend0_ready,
  output logic [9:0]             rend0_data,
  output logic                   rend0_sof,
  output logic                   rend0_eol,
  output logic                   rend0_eof,
  output logic                   rend0_chroma,
  output logic                   rend1_valid,
  input  logic                   rend1_ready,
  output logic [9:0]             rend1_data,
  output logic                   rend1_sof,
  output logic                   rend1_eol,
  output logic                   rend1_eof,
  output logic                   rend1_chroma,
  output logic                   rend2_valid,
  input  logic                   rend2_ready,
  output logic [9:0]             rend2_data,
  output logic                   rend2_sof,
  output logic                   rend2_eol,
  output logic                   rend2_eof,
  output logic                   rend2_chroma,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic        rst;
  logic        src_rst;

  logic        cfg_write;
  logic [1:0]  cfg_stage;
  logic [6:0]  cfg_index;
  logic [19:0] cfg_data;
  logic [2:0]  rend_enable;
  logic [11:0] src_width;

  logic        st_valid;
  logic [9:0]  st_data;
  logic        st_eol;
  logic        st_chroma;
  logic        st_frame_end;

  logic [2:0]  frame_done;
  logic [2:0]  stall_mid;
  logic        stall;
  logic        fifo_read;

  logic [11:0] stage1_width;
  logic        stage1_valid;
  logic [9:0]  stage1_data;
  logic        stage1_sof;
  logic        stage1_eol;
  logic        stage1_eof;
  logic        stage1_chroma;

  logic [11:0] stage2_width;
  logic        stage2_valid;
  logic [9:0]  stage2_data;
  logic        stage2_sof;
  logic        stage2_eol;
  logic        stage2_eof;
  logic        stage2_chroma;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] stage3_width;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stage3_valid;
  logic [9:0]  stage3_data;
  logic        stage3_sof;
  logic        stage3_eol;
  logic        stage3_eof;
  logic        stage3_chroma;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  scl_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  scl_reset_sync u_src_reset (
    .clk       (src_clk),
    .arst_n    (src_rst_n),
    .test_mode (test_mode),
    .rst       (src_rst)
  );

  // ingress
  scl_ingress #(
    .H_TAPS (H_TAPS)
  ) u_ingress (
    .src_clk      (src_clk),
    .src_rst      (src_rst),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .src_eol      (src_eol),
    .src_eof      (src_eof),
    .src_chroma   (src_chroma),
    .src_cfg      (src_cfg),
    .clk          (clk),
    .rst          (rst),
    .cfg_write    (cfg_write),
    .cfg_stage    (cfg_stage),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .rend_enable  (rend_enable),
    .src_width    (src_width),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .st_eol       (st_eol),
    .st_chroma    (st_chroma),
    .st_frame_end (st_frame_end),
    .frame_done   (frame_done),
    .stall_mid    (stall_mid),
    .stall        (stall),
    .fifo_read    (fifo_read)
  );

  // scaling stages
  scl_stage #(
    .STAGE     (0),
    .MACROS    (5),
    .MAX_WIDTH (2560),
    .H_TAPS    (H_TAPS)
  ) u_stage1 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_stage     (cfg_stage),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .in_width      (src_width),
    .out_width     (stage1_width),
    .in_valid      (st_valid),
    .in_data       (st_data),
    .in_eol        (st_eol),
    .in_chroma     (st_chroma),
    .in_frame_end  (st_frame_end),
    .stall         (stall),
    .out_valid     (stage1_valid),
    .out_data      (stage1_data),
    .out_sof       (stage1_sof),
    .out_eol       (stage1_eol),
    .out_eof       (stage1_eof),
    .out_chroma    (stage1_chroma),
    .out_frame_end (frame_done[0])
  );

  scl_stage #(
    .STAGE     (1),
    .MACROS    (4),
    .MAX_WIDTH (1920),
    .H_TAPS    (H_TAPS)
  ) u_stage2 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_stage     (cfg_stage),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .in_width      (stage1_width),
    .out_width     (stage2_width),
    .in_valid      (stage1_valid),
    .in_data       (stage1_data),
    .in_eol        (stage1_eol),
    .in_chroma     (stage1_chroma),
    .in_frame_end  (frame_done[0]),
    .stall         (stall),
    .out_valid     (stage2_valid),
    .out_data      (stage2_data),
    .out_sof       (stage2_sof),
    .out_eol       (stage2_eol),
    .out_eof       (stage2_eof),
    .out_chroma    (stage2_chroma),
    .out_frame_end (frame_done[1])
  );

  scl_stage #(
    .STAGE     (2),
    .MACROS    (3),
    .MAX_WIDTH (1280),
    .H_TAPS    (H_TAPS)
  ) u_stage3 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_stage     (cfg_stage),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .in_width      (stage2_width),
    .out_width     (stage3_width),
    .in_valid      (stage2_valid),
    .in_data       (stage2_data),
    .in_eol        (stage2_eol),
    .in_chroma     (stage2_chroma),
    .in_frame_end  (frame_done[1]),
    .stall         (stall),
    .out_valid     (stage3_valid),
    .out_data      (stage3_data),
    .out_sof       (stage3_sof),
    .out_eol       (stage3_eol),
    .out_eof       (stage3_eof),
    .out_chroma    (stage3_chroma),
    .out_frame_end (frame_done[2])
  );

  // rate matching
  scl_rate u_rate (
    .clk          (clk),
    .rst          (rst),
    .rend_enable  (rend_enable),
    .s0_valid     (stage1_valid),
    .s0_data      (stage1_data),
    .s0_sof       (stage1_sof),
    .s0_eol       (stage1_eol),
    .s0_eof       (stage1_eof),
    .s0_chroma    (stage1_chroma),
    .s1_valid     (stage2_valid),
    .s1_data      (stage2_data),
    .s1_sof       (stage2_sof),
    .s1_eol       (stage2_eol),
    .s1_eof       (stage2_eof),
    .s1_chroma    (stage2_chroma),
    .s2_valid     (stage3_valid),
    .s2_data      (stage3_data),
    .s2_sof       (stage3_sof),
    .s2_eol       (stage3_eol),
    .s2_eof       (stage3_eof),
    .s2_chroma    (stage3_chroma),
    .rend0_valid  (rend0_valid),
    .rend0_ready  (rend0_ready),
    .rend0_data   (rend0_data),
    .rend0_sof    (rend0_sof),
    .rend0_eol    (rend0_eol),
    .rend0_eof    (rend0_eof),
    .rend0_chroma (rend0_chroma),
    .rend1_valid  (rend1_valid),
    .rend1_ready  (rend1_ready),
    .rend1_data   (rend1_data),
    .rend1_sof    (rend1_sof),
    .rend1_eol    (rend1_eol),
    .rend1_eof    (rend1_eof),
    .rend1_chroma (rend1_chroma),
    .rend2_valid  (rend2_valid),
    .rend2_ready  (rend2_ready),
    .rend2_data   (rend2_data),
    .rend2_sof    (rend2_sof),
    .rend2_eol    (rend2_eol),
    .rend2_eof    (rend2_eof),
    .rend2_chroma (rend2_chroma),
    .stall_mid    (stall_mid)
  );

  // A stall seen at a port at edge E stops the ingress reads from edge E + 4.
  logic       port_stall_seen;
  logic [3:0] port_stall_history;

  assign port_stall_seen = (rend0_valid & ~rend0_ready) | (rend1_valid & ~rend1_ready) | (rend2_valid & ~rend2_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_stall_history <= '0;
    end else begin
      port_stall_history <= {port_stall_history[2:0], port_stall_seen};
    end
  end

  stall_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    port_stall_history[3] |-> ~fifo_read)
    else $error("ingress FIFO read more than four cycles after a rendition port stall");

endmodule
