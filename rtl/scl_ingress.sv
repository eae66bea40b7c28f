// Ingress: source FIFO, read decision, configuration parser and frame barrier
//
// The read decision looks at the beat at the FIFO head and works in four
// states: idle (packets are parsed, a sof with a complete configuration starts
// a frame, anything else is dropped), in frame (beats go to the serializer),
// closing (the serializer finishes the last line and sends st_frame_end) and
// barrier (nothing is read until all three stages have reported the frame
// end). A beat is read at most every second cycle, and only while the
// read-enable register, the last stage of the ready network, is set.

module scl_ingress #(
  parameter int H_TAPS = 8
) (
  // source port
  input  logic        src_clk,
  input  logic        src_rst,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [19:0] src_data,
  input  logic        src_sof,
  input  logic        src_eol,
  input  logic        src_eof,
  input  logic        src_chroma,
  input  logic        src_cfg,

  input  logic        clk,
  input  logic        rst,

  // configuration bus
  output logic        cfg_write,
  output logic [1:0]  cfg_stage,
  output logic [6:0]  cfg_index,
  output logic [19:0] cfg_data,
  output logic [2:0]  rend_enable,
  output logic [11:0] src_width,

  // stream into stage 1
  output logic        st_valid,
  output logic [9:0]  st_data,
  output logic        st_eol,
  output logic        st_chroma,
  output logic        st_frame_end,
  input  logic [2:0]  frame_done,

  // ready network
  input  logic [2:0]  stall_mid,
  output logic        stall,
  output logic        fifo_read
);

  typedef enum logic [1:0] {
    IDLE,
    IN_FRAME,
    CLOSING,
    BARRIER
  } state_t;

  state_t state;
  state_t state_next;

  logic        read_reset;
  logic        head_valid;
  logic [24:0] head;
  logic [19:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        head_eof;
  logic        head_chroma;
  logic        head_cfg;

  logic        read_enable;
  logic        read_last;
  logic        read_slot;
  logic        complete;
  logic        accept;
  logic        take_cfg;
  logic        take_start;
  logic        take_drop;
  logic        take_line;
  logic        frame_close;
  logic [2:0]  done_seen;
  logic        done_all;

  // source FIFO
  scl_async_fifo #(
    .WIDTH        (25),
    .ADDRESS_BITS (4)
  ) u_fifo (
    .src_clk     (src_clk),
    .src_rst     (src_rst),
    .write_valid (src_valid),
    .write_ready (src_ready),
    .write_data  ({src_cfg, src_chroma, src_eof, src_eol, src_sof, src_data}),
    .clk         (clk),
    .read_reset  (read_reset),
    .head_valid  (head_valid),
    .head_data   (head),
    .read        (fifo_read)
  );

  assign head_data = head[19:0];
  assign head_sof = head[20];
  assign head_eol = head[21];
  assign head_eof = head[22];
  assign head_chroma = head[23];
  assign head_cfg = head[24];

  // ready network, OR register and read-enable register
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      stall <= |stall_mid;
      read_enable <= ~stall;
    end
  end

  // read decision
  assign read_slot = read_enable & ~read_last & ~rst & head_valid;
  assign take_cfg = (state == IDLE) & head_cfg;
  assign take_start = (state == IDLE) & ~head_cfg & head_sof & complete & accept;
  assign take_drop = (state == IDLE) & ~head_cfg & ~(head_sof & complete);
  assign take_line = (state == IN_FRAME) & ~head_cfg & ~head_sof & accept;
  assign fifo_read = read_slot & (take_cfg | take_start | take_drop | take_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= fifo_read;
    end
  end

  // A sof or cfg beat inside a frame, or a source reset, ends the frame as if
  // eof had come with the last beat read. The beat stays at the head.
  assign frame_close = ((state == IN_FRAME) & (read_reset | (head_valid & (head_sof | head_cfg))))
                     | (fifo_read & (take_start | take_line) & head_eof);

  // frame state
  assign done_all = &(done_seen | frame_done);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (fifo_read & take_start) begin
          state_next = head_eof ? CLOSING : IN_FRAME;
        end
      end
      IN_FRAME: begin
        if (frame_close) begin
          state_next = CLOSING;
        end
      end
      CLOSING: begin
        if (st_frame_end) begin
          state_next = BARRIER;
        end
      end
      BARRIER: begin
        if (done_all) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state != BARRIER)) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | frame_done;
    end
  end

  // configuration
  scl_cfg_parser #(
    .H_TAPS (H_TAPS)
  ) u_parser (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (fifo_read & take_cfg),
    .word        (head_data),
    .count_clear (read_reset | (fifo_read & ~head_cfg)),
    .cfg_write   (cfg_write),
    .cfg_stage   (cfg_stage),
    .cfg_index   (cfg_index),
    .cfg_data    (cfg_data),
    .rend_enable (rend_enable),
    .src_width   (src_width),
    .complete    (complete)
  );

  // lines into stage 1
  scl_serializer u_serializer (
    .clk          (clk),
    .rst          (rst),
    .width        (src_width),
    .stall        (stall),
    .beat_load    (fifo_read & (take_start | take_line)),
    .beat_data    (head_data),
    .beat_eol     (head_eol | head_eof),
    .beat_chroma  (head_chroma),
    .frame_close  (frame_close),
    .accept       (accept),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .st_eol       (st_eol),
    .st_chroma    (st_chroma),
    .st_frame_end (st_frame_end)
  );

  // the barrier holds the configuration bus and stage 1 quiet
  barrier_quiet : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == BARRIER) |-> (~cfg_write & ~st_valid))
    else $error("configuration write or stage 1 sample while the frame barrier is set");

endmodule
