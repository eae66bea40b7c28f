// Beat to sample serializer and line normalizer for the stream into stage 1
//
// Each beat taken is sent as two samples on consecutive cycles. Every line
// leaves with exactly width samples: the samples after the width-th are
// dropped up to the end of the input line, and a short line is padded with
// its last sample (luma) or its last Cb, Cr pair (chroma). After the last
// sample of a line we keep st_valid low for at least 16 cycles, and a frame
// close request ends the open line, waits for its gap and sends st_frame_end.

module scl_serializer (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] width,
  input  logic        stall,

  input  logic        beat_load,
  input  logic [19:0] beat_data,
  input  logic        beat_eol,
  input  logic        beat_chroma,
  input  logic        frame_close,
  output logic        accept,

  output logic        st_valid,
  output logic [9:0]  st_data,
  output logic        st_eol,
  output logic        st_chroma,
  output logic        st_frame_end
);

  // a new line is taken when the counter is 0, which leaves 16 idle cycles
  localparam logic [3:0] GAP_LOAD = 4'd15;

  logic        beat_valid;
  logic        beat_phase;
  logic        beat_last;
  logic [19:0] beat_word;
  logic        line_active;
  logic        line_chroma;
  logic [11:0] line_count;
  logic        pad_active;
  logic        pad_phase;
  logic [3:0]  gap_count;
  logic        close_pending;

  logic        line_full;
  logic        line_last;
  logic        emit_beat;
  logic        emit_pad;
  logic        emit;
  logic        emit_last;
  logic        beat_done;
  logic        cut_end;
  logic        input_end;
  logic        pad_start;
  logic        frame_end_now;
  logic        continue_ok;
  logic        start_ok;
  logic [9:0]  beat_sample;
  logic [9:0]  pad_sample;

  // sample selection
  assign line_full = line_count >= width;
  assign line_last = line_count == (width - 1'b1);
  assign emit_beat = beat_valid & ~line_full;
  assign emit_pad = pad_active & ~stall;
  assign emit = emit_beat | emit_pad;
  assign emit_last = emit & line_last;
  assign beat_sample = beat_phase ? beat_word[19:10] : beat_word[9:0];
  assign pad_sample = (line_chroma & ~pad_phase) ? beat_word[9:0] : beat_word[19:10];

  // end of the input line, by eol or by a frame close inside the line
  assign beat_done = beat_valid & beat_phase;
  assign cut_end = close_pending & ~beat_valid & line_active;
  assign input_end = (beat_done & beat_last) | cut_end;
  assign pad_start = input_end & ~emit_last & ~line_full;
  assign frame_end_now = close_pending & ~beat_valid & ~line_active & ~pad_active & (gap_count == 4'd0);

  // beat acceptance
  assign continue_ok = line_active & (~beat_valid | (beat_phase & ~beat_last));
  assign start_ok = ~line_active & ~pad_active & (gap_count == 4'd0);
  assign accept = ~close_pending & (continue_ok | start_ok);

  // beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_phase <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
      beat_phase <= 1'b0;
    end else if (beat_valid) begin
      beat_valid <= ~beat_phase;
      beat_phase <= ~beat_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_word <= beat_data;
      beat_last <= beat_eol;
    end
  end

  // line state
  always_ff @(posedge clk) begin
    if (rst | input_end) begin
      line_active <= 1'b0;
    end else if (beat_load) begin
      line_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_chroma <= 1'b0;
    end else if (beat_load & ~line_active) begin
      line_chroma <= beat_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= '0;
    end else if (input_end & ~pad_start) begin
      line_count <= '0;
    end else if (emit_pad & line_last) begin
      line_count <= '0;
    end else if (emit) begin
      line_count <= line_count + 1'b1;
    end
  end

  // padding
  always_ff @(posedge clk) begin
    if (rst) begin
      pad_active <= 1'b0;
      pad_phase <= 1'b0;
    end else if (pad_start) begin
      pad_active <= 1'b1;
      pad_phase <= 1'b0;
    end else if (emit_pad) begin
      pad_active <= ~line_last;
      pad_phase <= ~pad_phase;
    end
  end

  // gap after each line
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= '0;
    end else if (emit_last) begin
      gap_count <= GAP_LOAD;
    end else if (gap_count != 4'd0) begin
      gap_count <= gap_count - 1'b1;
    end
  end

  // frame close
  always_ff @(posedge clk) begin
    if (rst | frame_end_now) begin
      close_pending <= 1'b0;
    end else if (frame_close) begin
      close_pending <= 1'b1;
    end
  end

  // stream into stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
      st_eol <= 1'b0;
      st_chroma <= 1'b0;
      st_frame_end <= 1'b0;
    end else begin
      st_valid <= emit;
      st_eol <= emit_last;
      st_chroma <= line_chroma;
      st_frame_end <= frame_end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      st_data <= emit_beat ? beat_sample : pad_sample;
    end
  end

endmodule
