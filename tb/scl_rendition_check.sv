`timescale 1ns / 1ps

// Encoder model and scoreboard for one rendition port
module scl_rendition_check #(
  parameter int INDEX = 0,
  parameter int DEPTH = 1 << 23,
  parameter int FILL_BOUND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        started,
  input  logic        valid,
  output logic        ready,
  input  logic [9:0]  data,
  input  logic        sof,
  input  logic        eol,
  input  logic        eof,
  input  logic        chroma,
  output int          segment_count,
  output int          eof_count,
  output logic        done,
  output logic        failed,
  output int          highest_fill
);

  localparam int SAMPLE = 0;
  localparam int FRAME = 1;
  localparam int SEGMENT = 2;
  localparam int STREAM_END = 3;
  localparam int MAX_CANDIDATES = 32;
  localparam int MAX_STALLS = 16;

  // plan events
  localparam int STALL = 3;
  localparam int PACE = 4;
  localparam int HOLD = 5;

  logic [19:0] expected [DEPTH];
  logic [31:0] plan [256];

  // encoder behaviour
  int mode;
  int percent;
  int stall_trigger [MAX_STALLS];
  int stall_length [MAX_STALLS];
  int stall_total;
  int stall_next;
  int stall_left;
  int pace_trigger [MAX_STALLS];
  int pace_length [MAX_STALLS];
  int pace_total;
  int pace_next;
  int pace_left;
  bit stall_is_hold [MAX_STALLS];
  bit holding;
  bit draining;
  int burst;

  // scoreboard state
  int pointer;
  bit in_frame;
  int candidates;
  int start [MAX_CANDIDATES];
  int frame_end;
  logic [MAX_CANDIDATES-1:0] alive;
  int position;
  int total;

  // port rule state
  bit held;
  logic [13:0] held_word;
  bit tracking;
  int reset_edges;
  logic rst_seen;

  string test;
  string cases;
  string path;

  function automatic int kind(input int address);
    return int'(expected[address][19:16]);
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL rend%0d: %s (sample %0d, frame %0d, time %0t)", INDEX, reason, total,
               eof_count, $time);
      $error("rend%0d check failed", INDEX);
    end
    failed = 1'b1;
  endtask

  // Find where each candidate of the frame at pointer starts; a candidate
  // ends at its eof sample.
  task automatic open_frame();
    int address;
    candidates = int'(expected[pointer][7:0]);
    if (candidates < 1 || candidates > MAX_CANDIDATES) begin
      fail($sformatf("bad candidate count %0d in the expected file", candidates));
      candidates = 1;
    end
    address = pointer + 1;
    for (int c = 0; c < candidates; c++) begin
      start[c] = address;
      if (candidates > 1) begin
        while (!expected[address][12]) address++;
        address++;
      end
    end
    frame_end = address;
    alive = '0;
    for (int c = 0; c < candidates; c++) alive[c] = 1'b1;
    position = 0;
    in_frame = 1'b1;
  endtask

  task automatic take(input logic [13:0] word);
    logic [MAX_CANDIDATES-1:0] still;
    if (!in_frame) begin
      case (kind(pointer))
        FRAME: open_frame();
        SEGMENT: begin
          fail($sformatf("sample %h after the last frame expected before the core reset", word));
          return;
        end
        default: begin
          fail($sformatf("sample %h after the last expected frame", word));
          return;
        end
      endcase
    end
    still = alive;
    for (int c = 0; c < candidates; c++) begin
      if (alive[c] && (kind(start[c] + position) != SAMPLE || expected[start[c] + position][13:0] != word)) begin
        still[c] = 1'b0;
      end
    end
    if (still == '0) begin
      fail($sformatf("got data %0d sof %0d eol %0d eof %0d chroma %0d, expected data %0d sof %0d eol %0d eof %0d chroma %0d at position %0d of the frame",
                     word[9:0], word[10], word[11], word[12], word[13],
                     expected[start[0] + position][9:0], expected[start[0] + position][10],
                     expected[start[0] + position][11], expected[start[0] + position][12],
                     expected[start[0] + position][13], position));
      return;
    end
    alive = still;
    position++;
    total++;
    segment_count++;
    if (word[12]) begin
      in_frame = 1'b0;
      eof_count++;
      pointer = candidates == 1 ? start[0] + position : frame_end;
    end
  endtask

  // The port is in reset from the fifth edge after rst_n falls: what was not
  // sent of this segment is lost, and the next segment starts after the marker.
  task automatic skip_segment();
    while (kind(pointer) != SEGMENT && kind(pointer) != STREAM_END) pointer++;
    if (kind(pointer) == STREAM_END) fail("core reset that the expected file does not plan");
    else pointer++;
    in_frame = 1'b0;
    segment_count = 0;
  endtask

  initial begin
    int seed;
    int events;
    failed = 1'b0;
    done = 1'b0;
    ready = 1'b0;
    pointer = 0;
    in_frame = 1'b0;
    total = 0;
    segment_count = 0;
    eof_count = 0;
    held = 1'b0;
    held_word = '0;
    tracking = 1'b0;
    reset_edges = 0;
    rst_seen = 1'b1;
    stall_total = 0;
    stall_next = 0;
    stall_left = 0;
    pace_total = 0;
    pace_next = 0;
    pace_left = 0;
    holding = 1'b0;
    draining = 1'b0;
    burst = 0;
    highest_fill = -1;
    candidates = 1;
    alive = '0;
    position = 0;
    frame_end = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 7 + INDEX));
    for (int a = 0; a < DEPTH; a++) expected[a] = 20'h30000;
    path = $sformatf("%s/%s.rend%0d.hex", cases, test, INDEX);
    $readmemh(path, expected);
    for (int a = 0; a < 256; a++) plan[a] = '0;
    $readmemh($sformatf("%s/%s.plan.hex", cases, test), plan);
    mode = int'(plan[3 + INDEX][3:0]);
    percent = int'(plan[3 + INDEX][15:8]);
    events = int'(plan[6]);
    for (int e = 0; e < events; e++) begin
      if (plan[9 + 4 * e] != INDEX) continue;
      if ((plan[7 + 4 * e] == STALL || plan[7 + 4 * e] == HOLD) && stall_total < MAX_STALLS) begin
        stall_trigger[stall_total] = int'(plan[8 + 4 * e]);
        stall_length[stall_total] = int'(plan[10 + 4 * e]);
        stall_is_hold[stall_total] = plan[7 + 4 * e] == HOLD;
        stall_total++;
      end
      if (plan[7 + 4 * e] == PACE && pace_total < MAX_STALLS) begin
        pace_trigger[pace_total] = int'(plan[8 + 4 * e]);
        pace_length[pace_total] = int'(plan[10 + 4 * e]);
        pace_total++;
      end
    end
  end

  always @(posedge clk) begin
    logic transfer;
    logic in_reset;
    logic [13:0] word;
    word = {chroma, eof, eol, sof, data};
    transfer = valid && ready;
    in_reset = 1'b0;

    if (started) begin
      // core reset window, counted from the first edge that sees rst_n low
      if (!rst_n && rst_seen) begin
        tracking = 1'b1;
        reset_edges = 0;
      end
      if (tracking) begin
        reset_edges = reset_edges + 1;
        if (reset_edges >= 5 && (rst_n == 1'b0 || reset_edges == 5)) in_reset = 1'b1;
        if (reset_edges == 5) skip_segment();
        if (in_reset && transfer) fail("transfer while the port is in reset");
        if (reset_edges >= 6 && rst_n == 1'b0 && valid !== 1'b0) fail("valid while the core is in reset");
        if (reset_edges >= 5 && rst_n == 1'b1) tracking = 1'b0;
      end

      if ($isunknown(valid)) fail("valid unknown");
      else if (valid && $isunknown(word)) fail("sample or flags unknown while valid");

      // valid and the sample held until taken, outside a reset
      if (held && rst_n && !tracking && (valid !== 1'b1 || word !== held_word)) begin
        fail($sformatf("valid or sample changed before ready (had %h, now valid %b %h)", held_word, valid, word));
      end
      held = valid && !ready && rst_n && !tracking;
      held_word = word;

      if (transfer && !in_reset && !failed) take(word);
      else if (valid === 1'b1 && !in_frame && !tracking && kind(pointer) != FRAME && !failed) begin
        fail($sformatf("valid with no frame expected (sample %h)", word));
      end
      done = !in_frame && kind(pointer) == STREAM_END;
      rst_seen = rst_n;

      // FIFO fill after a hold
      // Nothing leaves the FIFO during a hold, so its fill at the release is
      // the highest of the hold. A sample that arrives during the burst can
      // only lengthen it, so the count never understates the fill.
      if (draining && (!rst_n || tracking)) begin
        draining = 1'b0;
      end else if (draining && ready) begin
        if (transfer) begin
          burst++;
        end else begin
          draining = 1'b0;
          if (burst > 0) begin
            if (burst - 1 > highest_fill) highest_fill = burst - 1;
            if (burst - 1 > FILL_BOUND) begin
              fail($sformatf("FIFO held %0d samples at the release of a hold, above its bound of %0d",
                             burst - 1, FILL_BOUND));
            end
          end
        end
      end

      // encoder model for the next edge
      if (pace_left == 0 && pace_next < pace_total && segment_count >= pace_trigger[pace_next]) begin
        pace_left = pace_length[pace_next];
        pace_next++;
      end
      if (pace_left > 0 && transfer) pace_left--;
      if (stall_left == 0 && stall_next < stall_total && segment_count >= stall_trigger[stall_next]) begin
        stall_left = stall_length[stall_next];
        holding = stall_is_hold[stall_next];
        stall_next++;
      end
      if (stall_left > 0) begin
        stall_left--;
        ready <= 1'b0;
        if (stall_left == 0 && holding) begin
          holding = 1'b0;
          draining = 1'b1;
          burst = 0;
        end
      end else if (draining) begin
        ready <= 1'b1;
      end else if (pace_left > 0) begin
        ready <= !ready;
      end else begin
        case (mode)
          0: ready <= 1'b1;
          1: ready <= ($urandom % 100) < percent;
          default: begin
            // raise ready only once valid is seen, and drop it after each transfer
            if (transfer || !valid) ready <= 1'b0;
            else if (($urandom % 100) < percent) ready <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
