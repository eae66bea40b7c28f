// One scaling stage: configuration registers, horizontal filter and vertical filter.
module scl_stage #(
  parameter int STAGE = 0,
  parameter int MACROS = 5,
  parameter int MAX_WIDTH = 2560,
  parameter int H_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        cfg_write,
  input  logic [1:0]  cfg_stage,
  input  logic [6:0]  cfg_index,
  input  logic [19:0] cfg_data,

  input  logic [11:0] in_width,
  output logic [11:0] out_width,

  input  logic        in_valid,
  input  logic [9:0]  in_data,
  input  logic        in_eol,
  input  logic        in_chroma,
  input  logic        in_frame_end,
  input  logic        stall,

  output logic        out_valid,
  output logic [9:0]  out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic        out_chroma,
  output logic        out_frame_end
);

  // Configuration

  logic [11:0]            out_height;
  logic [17:0]            h_step;
  logic [17:0]            v_step;
  logic [17:0]            h_phase_luma;
  logic [17:0]            h_phase_chroma;
  logic [17:0]            v_phase_luma;
  logic [17:0]            v_phase_chroma;
  logic [8*H_TAPS*10-1:0] h_table;
  logic [8*4*10-1:0]      v_table;

  scl_stage_config #(
    .STAGE     (STAGE),
    .MAX_WIDTH (MAX_WIDTH),
    .H_TAPS    (H_TAPS)
  ) u_config (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .cfg_stage      (cfg_stage),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .out_width      (out_width),
    .out_height     (out_height),
    .h_step         (h_step),
    .v_step         (v_step),
    .h_phase_luma   (h_phase_luma),
    .h_phase_chroma (h_phase_chroma),
    .v_phase_luma   (v_phase_luma),
    .v_phase_chroma (v_phase_chroma),
    .h_table        (h_table),
    .v_table        (v_table)
  );

  // Horizontal filter

  logic       hf_valid;
  logic [9:0] hf_data;
  logic       hf_chroma;
  logic       hf_eol;
  logic       hf_frame_end;

  scl_hfilter #(
    .H_TAPS (H_TAPS)
  ) u_hfilter (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_eol         (in_eol),
    .in_chroma      (in_chroma),
    .in_frame_end   (in_frame_end),
    .in_width       (in_width),
    .out_width      (out_width),
    .h_step         (h_step),
    .h_phase_luma   (h_phase_luma),
    .h_phase_chroma (h_phase_chroma),
    .h_table        (h_table),
    .hf_valid       (hf_valid),
    .hf_data        (hf_data),
    .hf_chroma      (hf_chroma),
    .hf_eol         (hf_eol),
    .hf_frame_end   (hf_frame_end)
  );

  // Vertical filter

  scl_vfilter #(
    .MACROS    (MACROS),
    .MAX_WIDTH (MAX_WIDTH)
  ) u_vfilter (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .stall          (stall),
    .out_width      (out_width),
    .out_height     (out_height),
    .v_step         (v_step),
    .v_phase_luma   (v_phase_luma),
    .v_phase_chroma (v_phase_chroma),
    .v_table        (v_table),
    .hf_valid       (hf_valid),
    .hf_data        (hf_data),
    .hf_chroma      (hf_chroma),
    .hf_eol         (hf_eol),
    .hf_frame_end   (hf_frame_end),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .out_chroma     (out_chroma),
    .out_frame_end  (out_frame_end)
  );

endmodule
