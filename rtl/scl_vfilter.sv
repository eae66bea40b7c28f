// Vertical 4-tap polyphase filter of one stage, with its line buffer.
//
// Luma and chroma rows are two planes, each with its own input row count, output
// row count and phase accumulator. Output row r of a plane is computed while input
// row i + 2 arrives, from the line-buffer word with the three earlier rows and the
// arriving row, and is sent as it is computed. After the frame's last row a flush
// feeds virtual rows through the same pipeline, luma first, so that every output
// row of both planes is sent before out_frame_end.

module scl_vfilter #(
  parameter int MACROS    = 5,
  parameter int MAX_WIDTH = 2560
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         stall,

  input  logic [11:0]  out_width,
  input  logic [11:0]  out_height,
  input  logic [17:0]  v_step,
  input  logic [17:0]  v_phase_luma,
  input  logic [17:0]  v_phase_chroma,
  input  logic [319:0] v_table,

  input  logic         hf_valid,
  input  logic [9:0]   hf_data,
  input  logic         hf_chroma,
  input  logic         hf_eol,
  input  logic         hf_frame_end,

  output logic         out_valid,
  output logic [9:0]   out_data,
  output logic         out_sof,
  output logic         out_eol,
  output logic         out_eof,
  output logic         out_chroma,
  output logic         out_frame_end
);

  localparam int DELAY = 6;
  localparam int SPACING = 8;

  // flush sequencer
  typedef enum logic [1:0] {
    IDLE,
    GAP,
    ROW,
    DRAIN
  } flush_state_t;

  flush_state_t flush_state;
  logic [3:0]   flush_wait;
  logic         flush_chroma;
  logic         flush_issue;
  logic         finish;

  // input column
  logic [11:0] column;
  logic [11:0] last_column;
  logic        in_valid;
  logic        in_chroma;
  logic        in_eol;
  logic        in_virtual;
  logic        in_first;
  logic        row_start;

  assign flush_issue = (flush_state == ROW) && !stall;
  assign in_virtual  = (flush_state == ROW);
  assign in_valid    = in_virtual ? flush_issue : hf_valid;
  assign in_chroma   = in_virtual ? flush_chroma : hf_chroma;
  assign in_eol      = in_virtual ? (column == last_column) : hf_eol;
  assign in_first    = (column == 12'd0);
  assign row_start   = in_valid && in_first;

  always_ff @(posedge clk) begin
    last_column <= out_width - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      column <= '0;
    end else if (in_valid) begin
      if (in_eol) begin
        column <= '0;
      end else begin
        column <= column + 12'd1;
      end
    end
  end

  // sample pipeline
  logic       pipe_valid   [DELAY];
  logic [9:0] pipe_data    [DELAY];
  logic       pipe_chroma  [DELAY];
  logic       pipe_eol     [DELAY];
  logic       pipe_virtual [DELAY];
  logic       pipe_first   [DELAY];
  logic [1:0] pipe_lane    [DELAY];
  logic       pipe_top     [DELAY];
  logic       pipe_emit    [DELAY];

  // plane state, index 0 luma and 1 chroma
  //
  // Counters and the accumulator move one cycle after a row's first sample. The
  // next row of either plane comes at least nine cycles later, by which time the
  // registered flags below have caught up.
  logic [15:0] rows_in      [2];
  logic [11:0] rows_out     [2];
  logic [11:0] rows_limit   [2];
  logic [30:0] position     [2];
  logic [1:0]  flush_rows   [2];
  logic        below_limit  [2];
  logic        rows_ready   [2];
  logic        plane_start  [2];
  logic        plane_emit   [2];
  logic [17:0] plane_phase  [2];

  assign rows_limit[0]  = out_height;
  assign rows_limit[1]  = {1'b0, out_height[11:1]};
  assign plane_phase[0] = v_phase_luma;
  assign plane_phase[1] = v_phase_chroma;

  for (genvar p = 0; p < 2; p++) begin : g_plane
    logic forced;

    assign plane_start[p] = pipe_valid[0] && pipe_first[0] && (pipe_chroma[0] == (p == 1));
    assign forced         = in_virtual && (flush_rows[p] == 2'd2);
    assign plane_emit[p]  = below_limit[p] && (rows_ready[p] || forced);

    always_ff @(posedge clk) begin
      if (rst || finish) begin
        rows_in[p]    <= '0;
        rows_out[p]   <= '0;
        flush_rows[p] <= '0;
      end else if (plane_start[p]) begin
        if (rows_in[p] != 16'hffff) begin
          rows_in[p] <= rows_in[p] + 16'd1;
        end
        if (pipe_emit[0]) begin
          rows_out[p] <= rows_out[p] + 12'd1;
        end
        if (pipe_virtual[0] && flush_rows[p] != 2'd2) begin
          flush_rows[p] <= flush_rows[p] + 2'd1;
        end
      end
    end

    // The accumulator follows the configured phase until the plane's first row.
    always_ff @(posedge clk) begin
      if (rows_in[p] == 16'd0) begin
        position[p] <= {13'd0, plane_phase[p]};
      end else if (plane_start[p] && pipe_emit[0]) begin
        position[p] <= position[p] + {13'd0, v_step};
      end
    end

    // row i + 2 of the plane is the one arriving next
    always_ff @(posedge clk) begin
      if (rst) begin
        below_limit[p] <= 1'b0;
        rows_ready[p]  <= 1'b0;
      end else begin
        below_limit[p] <= (rows_out[p] < rows_limit[p]);
        rows_ready[p]  <= ({2'd0, position[p][30:16]} + 17'd2) <= {1'b0, rows_in[p]};
      end
    end
  end

  // row attributes at the row's first sample
  logic       in_emit;
  logic       in_top;
  logic [3:0] in_phase;

  assign in_emit  = in_chroma ? plane_emit[1] : plane_emit[0];
  assign in_top   = in_chroma ? (rows_in[1] == 16'd0) : (rows_in[0] == 16'd0);
  assign in_phase = in_chroma ? position[1][15:12] : position[0][15:12];

  // sample pipeline up to the line-buffer word
  logic [3:0] row_phase;
  logic       row_top;
  logic       row_emit;

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_top  <= in_top;
      row_emit <= in_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DELAY; k++) begin
        pipe_valid[k] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= in_valid;
      for (int k = 1; k < DELAY; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_data[0]    <= hf_data;
    pipe_chroma[0]  <= in_chroma;
    pipe_eol[0]     <= in_eol;
    pipe_virtual[0] <= in_virtual;
    pipe_first[0]   <= in_first;
    pipe_lane[0]    <= column[1:0];
    if (in_first) begin
      pipe_top[0]  <= in_top;
      pipe_emit[0] <= in_emit;
    end else begin
      pipe_top[0]  <= row_top;
      pipe_emit[0] <= row_emit;
    end
    for (int k = 1; k < DELAY; k++) begin
      pipe_data[k]    <= pipe_data[k-1];
      pipe_chroma[k]  <= pipe_chroma[k-1];
      pipe_eol[k]     <= pipe_eol[k-1];
      pipe_virtual[k] <= pipe_virtual[k-1];
      pipe_first[k]   <= pipe_first[k-1];
      pipe_lane[k]    <= pipe_lane[k-1];
      pipe_top[k]     <= pipe_top[k-1];
      pipe_emit[k]    <= pipe_emit[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_phase <= in_phase;
    end
  end

  // row coefficients: phase p >= 8 takes set 15 - p with its taps reversed
  logic [2:0]  coef_set;
  logic        coef_reverse;
  logic [39:0] coef_word;
  logic [9:0]  coef [4];

  always_ff @(posedge clk) begin
    if (row_phase[3]) begin
      coef_set <= ~row_phase[2:0];
    end else begin
      coef_set <= row_phase[2:0];
    end
    coef_reverse <= row_phase[3];
  end

  always_ff @(posedge clk) begin
    coef_word <= v_table[coef_set*40 +: 40];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (coef_reverse) begin
        coef[k] <= coef_word[(3-k)*10 +: 10];
      end else begin
        coef[k] <= coef_word[k*10 +: 10];
      end
    end
  end

  // line buffer
  //
  // The next group's word is asked for at the second sample of a group, not the
  // first. Asked earlier, it could return while the word before last is still in
  // use, and the word buffer has two entries.
  logic         read_more;
  logic [119:0] word;
  logic         word_valid;
  logic         group_end;
  logic [9:0]   group_index;
  logic [119:0] write_data;

  assign read_more = in_valid && column[1:0] == 2'd1 && column[11:2] != 10'd0;

  scl_linebuf #(
    .MACROS    (MACROS),
    .MAX_WIDTH (MAX_WIDTH)
  ) u_linebuf (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .row_groups   (out_width[11:2]),
    .read_open    (row_start),
    .read_chroma  (in_chroma),
    .read_more    (read_more),
    .word         (word),
    .word_valid   (word_valid),
    .word_pop     (group_end),
    .write_valid  (group_end),
    .write_chroma (pipe_chroma[DELAY-1]),
    .write_group  (group_index),
    .write_data   (write_data)
  );

  // taps from the word and the arriving row
  logic       meet_valid;
  logic [1:0] meet_lane;
  logic       meet_top;
  logic [9:0] word_newest;
  logic [9:0] word_middle;
  logic [9:0] word_oldest;
  logic [9:0] current;

  assign meet_valid  = pipe_valid[DELAY-1];
  assign meet_lane   = pipe_lane[DELAY-1];
  assign meet_top    = pipe_top[DELAY-1];
  assign word_newest = word[meet_lane*30 +: 10];
  assign word_middle = word[meet_lane*30 + 10 +: 10];
  assign word_oldest = word[meet_lane*30 + 20 +: 10];

  // A virtual flush row repeats the newest row of the word.
  always_comb begin
    if (pipe_virtual[DELAY-1]) begin
      current = word_newest;
    end else begin
      current = pipe_data[DELAY-1];
    end
  end

  logic       tap_valid;
  logic       tap_eol;
  logic       tap_chroma;
  logic [9:0] tap [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= meet_valid && pipe_emit[DELAY-1];
    end
  end

  // The top row sees three copies of itself, so stale words of the last frame are never used.
  always_ff @(posedge clk) begin
    tap_eol    <= pipe_eol[DELAY-1];
    tap_chroma <= pipe_chroma[DELAY-1];
    tap[3]     <= current;
    if (meet_top) begin
      tap[0] <= current;
      tap[1] <= current;
      tap[2] <= current;
    end else begin
      tap[0] <= word_oldest;
      tap[1] <= word_middle;
      tap[2] <= word_newest;
    end
  end

  // write-back word, shifted by one row
  logic [9:0] lane_current [3];
  logic [9:0] group_count;

  assign group_end = meet_valid && (meet_lane == 2'd3 || pipe_eol[DELAY-1]);

  always_comb begin
    if (pipe_first[DELAY-1]) begin
      group_index = '0;
    end else begin
      group_index = group_count;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      group_count <= group_index + 10'd1;
    end else if (meet_valid && pipe_first[DELAY-1]) begin
      group_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (meet_valid) begin
      for (int l = 0; l < 3; l++) begin
        if (meet_lane == 2'(l)) begin
          lane_current[l] <= current;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [9:0] lane_new;
      if (l == 3 || meet_lane == 2'(l)) begin
        lane_new = current;
      end else begin
        lane_new = lane_current[l];
      end
      if (meet_top) begin
        write_data[l*30 +: 30] = {lane_new, lane_new, lane_new};
      end else begin
        write_data[l*30 +: 30] = {word[l*30 + 10 +: 10], word[l*30 +: 10], lane_new};
      end
    end
  end

  // products, each split at bit 5 of the tap to keep the multipliers short
  logic               product_valid;
  logic               product_eol;
  logic               product_chroma;
  logic signed [15:0] product_low  [4];
  logic signed [15:0] product_high [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_eol    <= tap_eol;
    product_chroma <= tap_chroma;
    for (int k = 0; k < 4; k++) begin
      product_low[k]  <= 16'($signed(coef[k]) * $signed({1'b0, tap[k][4:0]}));
      product_high[k] <= 16'($signed(coef[k]) * $signed({1'b0, tap[k][9:5]}));
    end
  end

  // sum with the rounding constant
  logic               sum_valid;
  logic               sum_eol;
  logic               sum_chroma;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [13:0] sum;

  always_comb begin
    total = 22'sd128;
    for (int k = 0; k < 4; k++) begin
      total = total + 22'(product_low[k]) + (22'(product_high[k]) <<< 5);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_eol    <= product_eol;
    sum_chroma <= product_chroma;
    sum        <= total[21:8];
  end

  // shift and clamp
  //
  // Codes 0 to 3 and 1020 to 1023 are timing references on the serial link
  // behind the renditions, so results are held within 4 .. 1019. The bounds
  // differ from 0 and 1023 only in bits 2 to 0.
  localparam logic signed [13:0] LOWEST  = 14'sd4;
  localparam logic signed [13:0] HIGHEST = 14'sd1019;

  logic       result_valid;
  logic       result_eol;
  logic       result_chroma;
  logic [9:0] result;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_eol    <= sum_eol;
    result_chroma <= sum_chroma;
    if (sum < LOWEST) begin
      result <= 10'(LOWEST);
    end else if (sum > HIGHEST) begin
      result <= 10'(HIGHEST);
    end else begin
      result <= sum[9:0];
    end
  end

  // row spacing
  //
  // A held row-end sample is released two cycles after the next row starts
  // here, so results pass SPACING more registers to reach the output 17 cycles
  // after it. Rows arrive 16 idle cycles apart, and that gap is kept as well.
  logic       late_valid  [SPACING];
  logic [9:0] late_data   [SPACING];
  logic       late_eol    [SPACING];
  logic       late_chroma [SPACING];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SPACING; k++) begin
        late_valid[k] <= 1'b0;
      end
    end else begin
      late_valid[0] <= result_valid;
      for (int k = 1; k < SPACING; k++) begin
        late_valid[k] <= late_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    late_data[0]   <= result;
    late_eol[0]    <= result_eol;
    late_chroma[0] <= result_chroma;
    for (int k = 1; k < SPACING; k++) begin
      late_data[k]   <= late_data[k-1];
      late_eol[k]    <= late_eol[k-1];
      late_chroma[k] <= late_chroma[k-1];
    end
  end

  logic       ready_valid;
  logic [9:0] ready_data;
  logic       ready_eol;
  logic       ready_chroma;

  assign ready_valid  = late_valid[SPACING-1];
  assign ready_data   = late_data[SPACING-1];
  assign ready_eol    = late_eol[SPACING-1];
  assign ready_chroma = late_chroma[SPACING-1];

  // output rows and frame flags
  //
  // Only the last sample of a row can end a frame, so it is held until another
  // emitting row has started or the frame is over.
  logic [1:0] rows_open;
  logic       another_row;
  logic       send;
  logic       hold;
  logic       release_held;
  logic       held;
  logic [9:0] held_data;
  logic       held_chroma;
  logic       sof_pending;
  logic       rows_open_up;
  logic       rows_open_down;

  assign another_row    = (rows_open >= 2'd2);
  assign send           = ready_valid && (!ready_eol || another_row);
  assign hold           = ready_valid && ready_eol && !another_row;
  assign release_held   = held && (another_row || finish);
  assign rows_open_up   = row_start && in_emit;
  assign rows_open_down = (send && ready_eol) || release_held;

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      rows_open <= '0;
    end else if (rows_open_up && !rows_open_down) begin
      rows_open <= rows_open + 2'd1;
    end else if (rows_open_down && !rows_open_up) begin
      rows_open <= rows_open - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (hold) begin
      held <= 1'b1;
    end else if (release_held) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_data   <= ready_data;
      held_chroma <= ready_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      sof_pending <= 1'b1;
    end else if (send || release_held) begin
      sof_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send || release_held;
    end
  end

  always_ff @(posedge clk) begin
    out_sof <= sof_pending;
    if (release_held) begin
      out_data   <= held_data;
      out_eol    <= 1'b1;
      out_eof    <= !another_row;
      out_chroma <= held_chroma;
    end else begin
      out_data   <= ready_data;
      out_eol    <= ready_eol;
      out_eof    <= 1'b0;
      out_chroma <= ready_chroma;
    end
  end

  // bottom-edge flush
  logic flush_needed_luma;
  logic flush_needed_chroma;
  logic flush_width_ok;

  assign flush_needed_luma   = (rows_in[0] != 16'd0) && below_limit[0];
  assign flush_needed_chroma = (rows_in[1] != 16'd0) && below_limit[1];
  assign flush_width_ok      = (out_width[11:2] != 10'd0);
  assign finish              = (flush_state == DRAIN) && (flush_wait == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state  <= IDLE;
      flush_wait   <= '0;
      flush_chroma <= 1'b0;
    end else begin
      case (flush_state)
        IDLE: begin
          if (hf_frame_end) begin
            flush_state <= GAP;
            flush_wait  <= 4'd15;
          end
        end
        GAP: begin
          if (flush_wait != 4'd0) begin
            flush_wait <= flush_wait - 4'd1;
          end else if (flush_width_ok && flush_needed_luma) begin
            flush_state  <= ROW;
            flush_chroma <= 1'b0;
          end else if (flush_width_ok && flush_needed_chroma) begin
            flush_state  <= ROW;
            flush_chroma <= 1'b1;
          end else begin
            flush_state <= DRAIN;
            flush_wait  <= 4'd15;
          end
        end
        // flush rows keep the same 16 idle cycles as input rows
        ROW: begin
          if (flush_issue && in_eol) begin
            flush_state <= GAP;
            flush_wait  <= 4'd15;
          end
        end
        default: begin
          if (flush_wait != 4'd0) begin
            flush_wait <= flush_wait - 4'd1;
          end else begin
            flush_state <= IDLE;
          end
        end
      endcase
    end
  end

  // frame end, one cycle after the held sample has left
  logic finish_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_delayed <= 1'b0;
      out_frame_end  <= 1'b0;
    end else begin
      finish_delayed <= finish;
      out_frame_end  <= finish_delayed;
    end
  end

  // The line buffer serves a row that starts once the row before has met its
  // words, which the 16 idle cycles between rows always give. A row that
  // starts while samples of the row before are still on their way to their
  // words (a crowded start) reopens the buffer, which empties the words that
  // those samples wait for, and its own first words wait behind their
  // write-backs. Only a row that the horizontal filter ends early, under a
  // configuration that is not valid, is followed so closely. Every word is
  // promised but in the 2 x DELAY cycles after a crowded start, by when the
  // reads have caught up.
  logic crowded_start;

  assign crowded_start = row_start && (pipe_valid[0] || pipe_valid[1] || pipe_valid[2]
                                       || pipe_valid[3] || pipe_valid[4]);

  word_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (meet_valid && !meet_top
     && !$past(crowded_start, 1) && !$past(crowded_start, 2) && !$past(crowded_start, 3)
     && !$past(crowded_start, 4) && !$past(crowded_start, 5) && !$past(crowded_start, 6)
     && !$past(crowded_start, 7) && !$past(crowded_start, 8) && !$past(crowded_start, 9)
     && !$past(crowded_start, 10) && !$past(crowded_start, 11) && !$past(crowded_start, 12))
    |-> word_valid)
    else $error("line-buffer word missing when its group reached the filter");
  one_output: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(send && release_held))
    else $error("held sample and a new sample leave in one cycle");

endmodule
