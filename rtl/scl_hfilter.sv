// Horizontal polyphase filter of one stage.
// Y, Cb and Cr each shift into their own delay line of H_TAPS samples. The first sample of a row fills its line,
// and after the row's last sample we shift in copies of it until the row's outputs are done. A position
// accumulator holds the centre of the next output, which fires on the shift that brings in its last sample.
// The luma line is HALF + 1 samples longer than its window, so a luma row leaves as late after its input as a
// chroma row does, and the idle gap between input rows carries over to the output.
// The window and the phase-selected coefficient set are registered, the products are kept in carry-save form,
// the tree reduces them with the rounding constant to two rows, which are registered ahead of one carry-propagate
// add, and the clamp has its own stage.
module scl_hfilter #(
  parameter int H_TAPS = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic [9:0]              in_data,
  input  logic                    in_eol,
  input  logic                    in_chroma,
  input  logic                    in_frame_end,

  input  logic [11:0]             in_width,
  input  logic [11:0]             out_width,
  input  logic [17:0]             h_step,
  input  logic [17:0]             h_phase_luma,
  input  logic [17:0]             h_phase_chroma,
  input  logic [8*H_TAPS*10-1:0]  h_table,

  output logic                    hf_valid,
  output logic [9:0]              hf_data,
  output logic                    hf_chroma,
  output logic                    hf_eol,
  output logic                    hf_frame_end
);

  localparam int HALF = H_TAPS / 2;
  localparam int ACC_W = 20 + $clog2(H_TAPS);
  localparam int POS_W = 31;
  localparam int COLUMN_W = 16;
  localparam int LUMA_DELAY = HALF + 1;
  localparam int LUMA_LENGTH = H_TAPS + LUMA_DELAY;
  localparam int REPLICA_W = $clog2(LUMA_LENGTH + 1);

  // Column numbers start below zero, so the window filled by a row's first sample can never match a position.
  localparam logic [COLUMN_W-1:0] COLUMN_START_LUMA = COLUMN_W'(1 - HALF - LUMA_DELAY);
  localparam logic [COLUMN_W-1:0] COLUMN_START_CHROMA = COLUMN_W'(-HALF);
  localparam logic [REPLICA_W-1:0] REPLICAS_LUMA = REPLICA_W'(LUMA_LENGTH);
  localparam logic [REPLICA_W-1:0] REPLICAS_CHROMA = REPLICA_W'(H_TAPS);

  localparam logic [1:0] SELECT_Y = 2'd0;
  localparam logic [1:0] SELECT_CB = 2'd1;
  localparam logic [1:0] SELECT_CR = 2'd2;

  // Input register

  logic       sample_valid;
  logic [9:0] sample_data;
  logic       sample_eol;
  logic       sample_chroma;
  logic       frame_end_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_eol <= 1'b0;
      sample_chroma <= 1'b0;
      frame_end_seen <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_eol <= in_eol;
      sample_chroma <= in_chroma;
      frame_end_seen <= in_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_data <= in_data;
    end
  end

  // Row state

  logic                  active;
  logic                  feeding;
  logic                  skipping;
  logic                  chroma_row;
  logic                  next_cr;
  logic                  cr_first;
  logic [11:0]           sample_count;
  logic [COLUMN_W-1:0]   column;
  logic [REPLICA_W-1:0]  replicas_left;
  logic [POS_W-1:0]      position;
  logic [11:0]           remaining;
  logic                  cr_pending;
  logic                  cr_eol;
  logic                  frame_pending;

  logic [9:0] y_line  [LUMA_LENGTH];
  logic [9:0] cb_line [H_TAPS];
  logic [9:0] cr_line [H_TAPS];

  // Shift decision
  // A row's input ends at eol or after in_width samples, and samples past in_width are dropped up to the eol.
  // Once the line holds nothing but copies of the last sample, every later position sees the same window, so
  // the tail fires on each column without a match. This bounds the tail when positions run past the row.

  logic                  new_row;
  logic                  row_sample;
  logic                  accepted;
  logic                  tail_shift;
  logic                  shift;
  logic                  shift_cr;
  logic [9:0]            shift_data;
  logic                  pair_done;
  logic                  saturated;
  logic                  outputs_left;
  logic                  fire;
  logic                  abandon;
  logic [11:0]           count_after;
  logic                  cap_hit;
  logic                  input_end;
  logic                  feeding_next;
  logic                  skipping_next;
  logic [11:0]           remaining_next;
  logic                  release_frame_end;

  always_comb begin
    new_row = sample_valid & ~(active & (feeding | skipping));
    row_sample = sample_valid & active & feeding;
    accepted = new_row | row_sample;
    outputs_left = remaining != 12'd0;
    tail_shift = active & ~feeding & outputs_left & ~new_row;
    shift = accepted | tail_shift;
    shift_cr = shift & ~new_row & chroma_row & next_cr;

    if (accepted) begin
      shift_data = sample_data;
    end else if (shift_cr & ~cr_first) begin
      shift_data = cr_line[0];
    end else if (chroma_row) begin
      shift_data = cb_line[0];
    end else begin
      shift_data = y_line[0];
    end

    pair_done = shift & ~new_row & (~chroma_row | next_cr);
    saturated = replicas_left == '0;
    fire = pair_done & outputs_left & (saturated | (column == COLUMN_W'(position[POS_W-1:16])));
    abandon = new_row & active & outputs_left;

    if (new_row) begin
      count_after = 12'd1;
    end else begin
      count_after = sample_count + 12'd1;
    end
    cap_hit = (count_after >= in_width) & (new_row ? ~sample_chroma : (~chroma_row | next_cr));
    input_end = (accepted & (sample_eol | cap_hit)) | frame_end_seen;
    feeding_next = (new_row | feeding) & ~input_end;

    if (frame_end_seen) begin
      skipping_next = 1'b0;
    end else if (accepted) begin
      skipping_next = cap_hit & ~sample_eol;
    end else if (sample_valid & sample_eol) begin
      skipping_next = 1'b0;
    end else begin
      skipping_next = skipping;
    end

    if (new_row) begin
      remaining_next = sample_chroma ? {1'b0, out_width[11:1]} : out_width;
    end else if (fire) begin
      remaining_next = remaining - 12'd1;
    end else begin
      remaining_next = remaining;
    end

    release_frame_end = frame_pending & ~active & ~cr_pending;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      feeding <= 1'b0;
      skipping <= 1'b0;
      chroma_row <= 1'b0;
      next_cr <= 1'b0;
      cr_first <= 1'b0;
      sample_count <= '0;
      column <= '0;
      replicas_left <= '0;
      position <= '0;
      remaining <= '0;
      cr_pending <= 1'b0;
      cr_eol <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      active <= new_row | (active & (feeding_next | skipping_next | (remaining_next != 12'd0)));
      feeding <= feeding_next;
      skipping <= skipping_next;
      remaining <= remaining_next;
      cr_pending <= fire & chroma_row;
      cr_eol <= remaining == 12'd1;

      if (new_row) begin
        chroma_row <= sample_chroma;
        next_cr <= sample_chroma;
        cr_first <= sample_chroma;
        sample_count <= count_after;
        column <= sample_chroma ? COLUMN_START_CHROMA : COLUMN_START_LUMA;
        replicas_left <= sample_chroma ? REPLICAS_CHROMA : REPLICAS_LUMA;
        position <= POS_W'(sample_chroma ? h_phase_chroma : h_phase_luma);
      end else begin
        if (shift & chroma_row) begin
          next_cr <= ~next_cr;
        end
        if (shift_cr) begin
          cr_first <= 1'b0;
        end
        if (row_sample) begin
          sample_count <= count_after;
        end
        if (pair_done) begin
          column <= column + COLUMN_W'(1);
        end
        if (tail_shift & pair_done & ~saturated) begin
          replicas_left <= replicas_left - REPLICA_W'(1);
        end
        if (fire) begin
          position <= position + POS_W'(h_step);
        end
      end

      frame_pending <= frame_end_seen | (frame_pending & ~release_frame_end);
    end
  end

  // Delay lines

  always_ff @(posedge clk) begin
    if (new_row) begin
      if (~sample_chroma) begin
        for (int k = 0; k < LUMA_LENGTH; k++) begin
          y_line[k] <= sample_data;
        end
      end
    end else if (shift & ~chroma_row) begin
      y_line[0] <= shift_data;
      for (int k = 1; k < LUMA_LENGTH; k++) begin
        y_line[k] <= y_line[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_row) begin
      if (sample_chroma) begin
        for (int k = 0; k < H_TAPS; k++) begin
          cb_line[k] <= sample_data;
        end
      end
    end else if (shift & chroma_row & ~next_cr) begin
      cb_line[0] <= shift_data;
      for (int k = 1; k < H_TAPS; k++) begin
        cb_line[k] <= cb_line[k-1];
      end
    end
  end

  // The first Cr fills its line. A row that ends before its first Cr fills it with a copy of the last Cb, which
  // keeps the line defined. A row's first Cb must leave the line alone, because the last Cr output of the row
  // before can still be reading it.
  always_ff @(posedge clk) begin
    if (shift_cr & cr_first) begin
      for (int k = 0; k < H_TAPS; k++) begin
        cr_line[k] <= shift_data;
      end
    end else if (shift_cr) begin
      cr_line[0] <= shift_data;
      for (int k = 1; k < H_TAPS; k++) begin
        cr_line[k] <= cr_line[k-1];
      end
    end
  end

  // Output selection
  // A chroma position gives Cb on its own shift and Cr in the cycle after, which never holds a shift of Cr.
  // A row cut short by the next row's first sample is closed with one extra output carrying eol.

  logic       pick_valid;
  logic [1:0] pick_select;
  logic       pick_reverse;
  logic [2:0] pick_set;
  logic       pick_eol;
  logic       pick_chroma;
  logic       pick_frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_select <= SELECT_Y;
      pick_reverse <= 1'b0;
      pick_set <= '0;
      pick_eol <= 1'b0;
      pick_chroma <= 1'b0;
      pick_frame_end <= 1'b0;
    end else begin
      pick_valid <= cr_pending | fire | abandon;
      pick_frame_end <= release_frame_end;
      if (cr_pending) begin
        pick_select <= SELECT_CR;
        pick_eol <= cr_eol | abandon;
        pick_chroma <= 1'b1;
      end else if (fire) begin
        pick_select <= chroma_row ? SELECT_CB : SELECT_Y;
        pick_reverse <= position[15];
        pick_set <= position[15] ? ~position[14:12] : position[14:12];
        pick_eol <= (remaining == 12'd1) & ~chroma_row;
        pick_chroma <= chroma_row;
      end else if (abandon) begin
        pick_select <= chroma_row ? SELECT_CR : SELECT_Y;
        pick_eol <= 1'b1;
        pick_chroma <= chroma_row;
      end
    end
  end

  // Window and coefficient set
  // Phases 8 to 15 use set 15 - p with its taps reversed, which we do by reversing the window instead.

  logic [9:0] table_coef [8][H_TAPS];

  for (genvar q = 0; q < 8; q++) begin : g_set
    for (genvar k = 0; k < H_TAPS; k++) begin : g_tap
      assign table_coef[q][k] = h_table[(q*H_TAPS+k)*10 +: 10];
    end
  end

  logic [9:0] line_tap [H_TAPS];

  always_comb begin
    for (int k = 0; k < H_TAPS; k++) begin
      case (pick_select)
        SELECT_CB: line_tap[k] = cb_line[k];
        SELECT_CR: line_tap[k] = cr_line[k];
        default:   line_tap[k] = y_line[LUMA_DELAY+k];
      endcase
    end
  end

  logic       window_valid;
  logic       window_eol;
  logic       window_chroma;
  logic       window_frame_end;
  logic [9:0] window [H_TAPS];
  logic [9:0] coef [H_TAPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_eol <= 1'b0;
      window_chroma <= 1'b0;
      window_frame_end <= 1'b0;
    end else begin
      window_valid <= pick_valid;
      window_eol <= pick_eol;
      window_chroma <= pick_chroma;
      window_frame_end <= pick_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      for (int k = 0; k < H_TAPS; k++) begin
        window[k] <= pick_reverse ? line_tap[k] : line_tap[H_TAPS-1-k];
        coef[k] <= table_coef[pick_set][k];
      end
    end
  end

  // Products in carry-save form

  logic [ACC_W-1:0] product_sum [H_TAPS];
  logic [ACC_W-1:1] product_carry [H_TAPS];

  for (genvar k = 0; k < H_TAPS; k++) begin : g_product
    logic [10*ACC_W-1:0] partial;
    logic [ACC_W-1:0]    coef_wide;
    logic [ACC_W-1:0]    sum;
    // Bit 0 of a carry row is always 0, so it is not registered.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ACC_W-1:0]    carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign coef_wide = ACC_W'($signed(coef[k]));

    for (genvar b = 0; b < 10; b++) begin : g_partial
      assign partial[b*ACC_W +: ACC_W] = window[k][b] ? (coef_wide << b) : '0;
    end

    scl_csa_tree #(
      .ROWS  (10),
      .WIDTH (ACC_W)
    ) u_product (
      .rows  (partial),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      if (window_valid) begin
        product_sum[k] <= sum;
        product_carry[k] <= carry[ACC_W-1:1];
      end
    end
  end

  logic product_valid;
  logic product_eol;
  logic product_chroma;
  logic product_frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_eol <= 1'b0;
      product_chroma <= 1'b0;
      product_frame_end <= 1'b0;
    end else begin
      product_valid <= window_valid;
      product_eol <= window_eol;
      product_chroma <= window_chroma;
      product_frame_end <= window_frame_end;
    end
  end

  // Adder tree with the rounding constant

  logic [(2*H_TAPS+1)*ACC_W-1:0] addends;
  logic [ACC_W-1:0]              tree_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_W-1:0]              tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < H_TAPS; k++) begin : g_addend
    assign addends[(2*k)*ACC_W +: ACC_W] = product_sum[k];
    assign addends[(2*k+1)*ACC_W +: ACC_W] = {product_carry[k], 1'b0};
  end
  assign addends[(2*H_TAPS)*ACC_W +: ACC_W] = ACC_W'(128);

  scl_csa_tree #(
    .ROWS  (2 * H_TAPS + 1),
    .WIDTH (ACC_W)
  ) u_tree (
    .rows  (addends),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Reduced rows
  // The tree's two rows get a register of their own ahead of the final add.
  // Bit 0 of the carry row is always 0, so it is not registered.

  logic             reduced_valid;
  logic             reduced_eol;
  logic             reduced_chroma;
  logic             reduced_frame_end;
  logic [ACC_W-1:0] reduced_sum;
  logic [ACC_W-1:1] reduced_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduced_valid <= 1'b0;
      reduced_eol <= 1'b0;
      reduced_chroma <= 1'b0;
      reduced_frame_end <= 1'b0;
    end else begin
      reduced_valid <= product_valid;
      reduced_eol <= product_eol;
      reduced_chroma <= product_chroma;
      reduced_frame_end <= product_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      reduced_sum <= tree_sum;
      reduced_carry <= tree_carry[ACC_W-1:1];
    end
  end

  // Final add

  logic             total_valid;
  logic             total_eol;
  logic             total_chroma;
  logic             total_frame_end;
  logic [ACC_W-9:0] scaled;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      total_eol <= 1'b0;
      total_chroma <= 1'b0;
      total_frame_end <= 1'b0;
    end else begin
      total_valid <= reduced_valid;
      total_eol <= reduced_eol;
      total_chroma <= reduced_chroma;
      total_frame_end <= reduced_frame_end;
    end
  end

  // The low byte only feeds the carry into the kept bits, because the rounding constant is already in the tree.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_W-1:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded = reduced_sum + {reduced_carry, 1'b0};

  always_ff @(posedge clk) begin
    if (reduced_valid) begin
      scaled <= rounded[ACC_W-1:8];
    end
  end

  // Clamp

  logic [9:0] clamped;

  always_comb begin
    if (scaled[ACC_W-9]) begin
      clamped = 10'd0;
    end else if (|scaled[ACC_W-10:10]) begin
      clamped = 10'd1023;
    end else begin
      clamped = scaled[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hf_valid <= 1'b0;
      hf_data <= '0;
      hf_eol <= 1'b0;
      hf_chroma <= 1'b0;
      hf_frame_end <= 1'b0;
    end else begin
      hf_valid <= total_valid;
      hf_eol <= total_valid & total_eol;
      hf_chroma <= total_valid & total_chroma;
      hf_frame_end <= total_frame_end;
      if (total_valid) begin
        hf_data <= clamped;
      end
    end
  end

endmodule
