`timescale 1ns / 1ps

// Self-checking top-level testbench of jimma_scl
module jimma_scl_tb;

  localparam int MAX_BEATS = 1 << 23;
  localparam int MAX_EVENTS = 32;
  localparam int SCAN_CHAINS = 30;
  localparam int FIFO_BEATS = 16;
  localparam int TAIL_CYCLES = 2000;

  // plan event kinds
  localparam int SRC_RESET = 1;
  localparam int CORE_RESET = 2;

  // source reset flags
  localparam int OFFER_IN_RESET = 1;
  localparam int OFFER_AT_RELEASE = 2;

  string test;
  string cases;
  int seed;
  real period_ns;
  real half_ns;
  real src_period_ns;
  real src_half_ns;
  real src_offset_ns;
  realtime src_fall_time;
  bit running;

  logic clk;
  logic src_clk;
  logic rst_n;
  logic src_rst_n;

  logic        src_valid;
  wire         src_ready;
  logic [19:0] src_data;
  logic        src_sof;
  logic        src_eol;
  logic        src_eof;
  logic        src_chroma;
  logic        src_cfg;

  wire         rend0_valid;
  wire         rend1_valid;
  wire         rend2_valid;
  logic        rend0_ready;
  logic        rend1_ready;
  logic        rend2_ready;
  wire  [9:0]  rend0_data;
  wire  [9:0]  rend1_data;
  wire  [9:0]  rend2_data;
  wire         rend0_sof, rend0_eol, rend0_eof, rend0_chroma;
  wire         rend1_sof, rend1_eol, rend1_eof, rend1_chroma;
  wire         rend2_sof, rend2_eol, rend2_eof, rend2_chroma;

  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // A build with JIMMA_SCL_H_TAPS defined runs the design at that tap count.
  // Without it the design keeps its own parameters, as on a netlist.
`ifdef JIMMA_SCL_H_TAPS
  jimma_scl #(
    .H_TAPS (`JIMMA_SCL_H_TAPS)
  ) dut (
`else
  jimma_scl dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .src_clk      (src_clk),
    .src_rst_n    (src_rst_n),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .src_eol      (src_eol),
    .src_eof      (src_eof),
    .src_chroma   (src_chroma),
    .src_cfg      (src_cfg),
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Encoders and scoreboards

  bit started;
  int segment_count [3];
  int eof_count [3];
  logic [2:0] rend_done;
  logic [2:0] rend_failed;
  int highest_fill [3];

  // Highest fill of each rendition FIFO, THRESHOLD + LATENCY + 5 of the
  // specification: 8 + 40 + 5, 8 + 74 + 5 and 8 + 108 + 5, one below each
  // depth of 54, 88 and 122.
  localparam int FILL_BOUND0 = 53;
  localparam int FILL_BOUND1 = 87;
  localparam int FILL_BOUND2 = 121;

  scl_rendition_check #(.INDEX(0), .FILL_BOUND(FILL_BOUND0)) u_check0 (
    .clk(clk), .rst_n(rst_n), .started(started), .valid(rend0_valid), .ready(rend0_ready),
    .data(rend0_data), .sof(rend0_sof), .eol(rend0_eol), .eof(rend0_eof), .chroma(rend0_chroma),
    .segment_count(segment_count[0]), .eof_count(eof_count[0]), .done(rend_done[0]),
    .failed(rend_failed[0]), .highest_fill(highest_fill[0]));

  scl_rendition_check #(.INDEX(1), .FILL_BOUND(FILL_BOUND1)) u_check1 (
    .clk(clk), .rst_n(rst_n), .started(started), .valid(rend1_valid), .ready(rend1_ready),
    .data(rend1_data), .sof(rend1_sof), .eol(rend1_eol), .eof(rend1_eof), .chroma(rend1_chroma),
    .segment_count(segment_count[1]), .eof_count(eof_count[1]), .done(rend_done[1]),
    .failed(rend_failed[1]), .highest_fill(highest_fill[1]));

  scl_rendition_check #(.INDEX(2), .FILL_BOUND(FILL_BOUND2)) u_check2 (
    .clk(clk), .rst_n(rst_n), .started(started), .valid(rend2_valid), .ready(rend2_ready),
    .data(rend2_data), .sof(rend2_sof), .eol(rend2_eol), .eof(rend2_eof), .chroma(rend2_chroma),
    .segment_count(segment_count[2]), .eof_count(eof_count[2]), .done(rend_done[2]),
    .failed(rend_failed[2]), .highest_fill(highest_fill[2]));

  // Stimulus files

  logic [31:0] beats [MAX_BEATS];
  logic [31:0] plan [256];
  int beat_total;
  int watchdog_cycles;
  bit measure;
  int event_total;
  int event_kind [MAX_EVENTS];
  int event_beat [MAX_EVENTS];
  int event_ps [MAX_EVENTS];
  int event_arg [MAX_EVENTS];

  bit failed;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (time %0t)", reason, $time);
      $error("bench check failed");
    end
    failed = 1'b1;
  endtask

  // Clocks

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;

    // Without its own period, src_clk runs at twice the clk period plus 2 ps,
    // so that the phase drifts.
    if ($value$plusargs("src_period_ns=%f", src_period_ns)) src_half_ns = $rtoi(src_period_ns * 500.0 + 0.5) / 1000.0;
    else src_half_ns = 2.0 * half_ns + 0.001;
    src_offset_ns = 0.13 + 0.01 * (seed % 50);
    running = 1'b1;
  end

  initial begin
    clk = 1'b0;
    #0.001;
    while (running) begin
      #(half_ns);
      clk = ~clk;
    end
  end

  initial begin
    src_clk = 1'b0;
    #0.001;
    #(src_offset_ns);
    while (running) begin
      #(src_half_ns);
      src_clk = ~src_clk;
    end
  end

  longint clk_cycle;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Source driver

  // The driver and the two reset processes share the source bus: a reset
  // process raises its own valid term at the release, so that the next beat
  // is offered in the first src_clk cycle after the reset ends.
  logic driver_valid;
  logic src_kick;
  logic core_kick;
  assign src_valid = driver_valid | src_kick | core_kick;

  int beat_index;
  int gap_left;
  int next_event;
  bit offering;
  bit waiting;
  bit source_done;
  int src_reset_ps;
  int src_reset_flags;
  bit src_reset_go;
  int guard_beat;
  bit src_cycle_wait;
  bit src_cycle_low;
  int core_reset_ps;
  int core_reset_trigger;
  bit core_reset_go;
  bit core_reset_over;

  // figure
  longint frame_first_cycle;
  longint frame_last_cycle;
  longint frame_beats;
  bit frame_open;
  bit frame_measured;


  initial begin
    failed = 1'b0;
    started = 1'b0;
    clk_cycle = 0;
    driver_valid = 1'b0;
    src_kick = 1'b0;
    core_kick = 1'b0;
    src_data = '0;
    src_sof = 1'b0;
    src_eol = 1'b0;
    src_eof = 1'b0;
    src_chroma = 1'b0;
    src_cfg = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    beat_index = 0;
    gap_left = -1;
    next_event = 0;
    offering = 1'b0;
    waiting = 1'b1;
    source_done = 1'b0;
    src_reset_go = 1'b0;
    guard_beat = 0;
    src_cycle_wait = 1'b0;
    src_cycle_low = 1'b0;
    core_reset_go = 1'b0;
    core_reset_over = 1'b0;
    frame_open = 1'b0;
    frame_measured = 1'b0;
    frame_beats = 0;
    frame_first_cycle = 0;
    frame_last_cycle = 0;
    for (int a = 0; a < 256; a++) plan[a] = '0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    $readmemh($sformatf("%s/%s.plan.hex", cases, test), plan);
    $readmemh($sformatf("%s/%s.src.hex", cases, test), beats);
    beat_total = int'(plan[0]);
    watchdog_cycles = int'(plan[1]);
    measure = plan[2][0];
    event_total = int'(plan[6]);
    if (beat_total == 0 || event_total > MAX_EVENTS) fail($sformatf("no usable plan for test %s", test));
    for (int e = 0; e < event_total; e++) begin
      event_kind[e] = int'(plan[7 + 4 * e]);
      event_beat[e] = int'(plan[8 + 4 * e]);
      event_ps[e] = int'(plan[9 + 4 * e]);
      event_arg[e] = int'(plan[10 + 4 * e]);
    end
    while (next_event < event_total && event_kind[next_event] != SRC_RESET
           && event_kind[next_event] != CORE_RESET) next_event++;

    // both resets from time 0; the first beat is offered as src_rst_n rises
    rst_n = 1'b0;
    src_rst_n = 1'b0;
    {src_cfg, src_chroma, src_eof, src_eol, src_sof, src_data} = beats[0][24:0];
    #(20.3 * period_ns);
    rst_n = 1'b1;
    #(9.7 * period_ns);
    src_rst_n = 1'b1;
    src_kick = 1'b1;
    started = 1'b1;
    waiting = 1'b1;
    offering = 1'b1;
    kick_until_taken(1'b0);
  end

  // Hold the kicked beat until it is taken. The kick drops just after the
  // edge, away from the edge at which the design samples it.
  task automatic kick_until_taken(input bit core);
    do @(posedge src_clk); while (!(src_valid && src_ready));
    #0.01;
    if (core) core_kick = 1'b0;
    else src_kick = 1'b0;
  endtask

  always @(posedge src_clk) begin
    if (started && !source_done) begin
      if (src_valid && src_ready) begin
        // figure: from the first accepted beat of a frame to its last eof
        if (!beats[beat_index][24]) begin
          if (beats[beat_index][20] && !frame_measured && !frame_open) begin
            frame_open = 1'b1;
            frame_first_cycle = clk_cycle;
          end
          if (frame_open) frame_beats++;
          if (beats[beat_index][22]) frame_open = 1'b0;
        end
        beat_index++;
        offering = 1'b0;
        waiting = 1'b0;
        driver_valid <= 1'b0;
      end

      if (!offering && !waiting) begin
        if (beat_index >= beat_total) begin
          source_done = 1'b1;
        end else if (next_event < event_total && event_beat[next_event] == beat_index) begin
          // the reset process offers this beat once the reset is over
          {src_cfg, src_chroma, src_eof, src_eol, src_sof, src_data} <= beats[beat_index][24:0];
          waiting = 1'b1;
          offering = 1'b1;
          if (event_kind[next_event] == SRC_RESET) begin
            src_reset_ps = event_ps[next_event];
            src_reset_flags = event_arg[next_event] & 8'hff;
            guard_beat = beat_index + (event_arg[next_event] >> 8);
            src_reset_go = 1'b1;
          end else begin
            core_reset_ps = event_ps[next_event];
            core_reset_trigger = event_arg[next_event];
            core_reset_go = 1'b1;
          end
          next_event++;
          while (next_event < event_total && event_kind[next_event] != SRC_RESET
                 && event_kind[next_event] != CORE_RESET) next_event++;
        end else if (src_cycle_wait && beat_index >= guard_beat) begin
          // hold the beats that must arrive until src_ready has fallen and risen
        end else begin
          if (gap_left < 0) gap_left = int'(beats[beat_index][31:25]);
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            gap_left = -1;
            {src_cfg, src_chroma, src_eof, src_eol, src_sof, src_data} <= beats[beat_index][24:0];
            driver_valid <= 1'b1;
            offering = 1'b1;
          end
        end
      end
    end
  end

  // Source reset: asserted between edges, held for the planned time. The
  // beat after it is offered in the first cycle after the release, or only
  // once src_ready has been seen to fall and rise.
  initial begin
    forever begin
      wait (src_reset_go);
      src_reset_go = 1'b0;
      #(0.37 * src_half_ns);
      src_rst_n = 1'b0;
      src_fall_time = $realtime;
      src_cycle_wait = 1'b1;
      src_cycle_low = 1'b0;
      if (src_reset_flags & OFFER_IN_RESET) begin
        repeat (5) @(posedge src_clk);
        #0.01;
        src_kick = 1'b1;
      end
      #(src_fall_time + src_reset_ps / 1000.0 - $realtime);
      src_rst_n = 1'b1;
      if (!(src_reset_flags & OFFER_AT_RELEASE)) begin
        wait (!src_cycle_wait);
        @(negedge src_clk);
      end
      src_kick = 1'b1;
      kick_until_taken(1'b0);
    end
  end

  always @(posedge src_clk) begin
    if (src_cycle_wait) begin
      if (!src_ready) src_cycle_low = 1'b1;
      else if (src_cycle_low && src_rst_n) src_cycle_wait = 1'b0;
    end
  end

  // Core reset: once rend0 has the planned samples of this segment
  initial begin
    forever begin
      wait (core_reset_go);
      core_reset_go = 1'b0;
      while (segment_count[0] < core_reset_trigger) @(posedge clk);
      #(0.41 * period_ns);
      rst_n = 1'b0;
      #(core_reset_ps / 1000.0);
      rst_n = 1'b1;
      core_kick = 1'b1;
      kick_until_taken(1'b1);
    end
  end

  // Source port rules around a source reset
  bit src_tracking;
  bit src_rst_seen;
  int src_reset_edges;
  int src_release_edges;
  bit src_ready_back;

  initial begin
    src_tracking = 1'b0;
    src_rst_seen = 1'b1;
    src_reset_edges = 0;
    src_release_edges = 0;
    src_ready_back = 1'b1;
  end

  always @(posedge src_clk) begin
    if (started) begin
      if ($isunknown(src_ready)) fail("src_ready unknown");
      if (!src_rst_n && src_rst_seen) begin
        src_tracking = 1'b1;
        src_reset_edges = 0;
        src_ready_back = 1'b0;
        src_release_edges = 0;
      end
      if (src_tracking) begin
        src_reset_edges++;
        if (src_reset_edges >= 5 && !src_rst_n && src_valid && src_ready) begin
          fail("beat taken while the source port is in reset");
        end
        if (src_reset_edges >= 6 && !src_rst_n && src_ready !== 1'b0) fail("src_ready not 0 in reset");
        if (src_rst_n) begin
          src_release_edges++;
          if (src_ready) src_ready_back = 1'b1;
          if (src_ready_back) src_tracking = 1'b0;
          else if (src_release_edges >= 9) fail("src_ready not back within eight edges of the release");
        end
      end
      src_rst_seen = src_rst_n;
    end
  end

  // Reads stop from the fourth clk edge after a stall begins, so while it
  // lasts the source port can take no more beats than the ingress FIFO holds.
  // Counting starts one edge late to stay clear of edges that coincide.
  int stall_cycles;
  int stall_beats;
  always @(posedge clk) begin
    if (started && rst_n
        && ((rend0_valid && !rend0_ready) || (rend1_valid && !rend1_ready) || (rend2_valid && !rend2_ready))) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
      stall_beats = 0;
    end
  end

  // a source reset empties the FIFO, so counting starts again
  always @(posedge src_clk) begin
    if (!src_rst_n || src_tracking) stall_beats = 0;
    else if (started && src_valid && src_ready && stall_cycles > 4) begin
      stall_beats++;
      if (stall_beats > FIFO_BEATS) fail($sformatf("%0d beats taken during one rendition stall", stall_beats));
    end
  end

  // End of run

  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      if (measure && !frame_measured && frame_first_cycle != 0 && eof_count[0] >= 1 && eof_count[1] >= 1
          && eof_count[2] >= 1) begin
        frame_measured = 1'b1;
        frame_last_cycle = clk_cycle;
      end
      if (failed || rend_failed != 3'b000) break;
      if (source_done && rend_done == 3'b111) begin
        repeat (TAIL_CYCLES) @(posedge clk);
        break;
      end
      if (clk_cycle > longint'(watchdog_cycles)) begin
        fail($sformatf("watchdog after %0d cycles: beat %0d of %0d, rendition samples %0d %0d %0d, done %b",
                       clk_cycle, beat_index, beat_total, segment_count[0], segment_count[1], segment_count[2],
                       rend_done));
        break;
      end
    end

    if (measure && !failed && rend_failed == 3'b000) begin
      real figure;
      real rate_msps;
      figure = 2.0 * frame_beats / (frame_last_cycle - frame_first_cycle);
      $display("FIGURE source_samples_per_cycle %0.4f", figure);

      // The 810 M samples/s bound is taken at the nominal period. The clock
      // as simulated is rounded to whole ps (1.112 ns for 1.111), which would
      // lift the bound above 0.9 per cycle.
      rate_msps = figure / period_ns * 1.0e3;
      if (!frame_measured) fail("workload frame not measured");
      else if (rate_msps < 810.0) begin
        fail($sformatf("source samples per cycle %0.4f at %0.3f ns is %0.1f M samples/s, below 810", figure,
                       period_ns, rate_msps));
      end
    end
    $display("FIGURE cycles %0d", clk_cycle);
    for (int n = 0; n < 3; n++) begin
      if (highest_fill[n] >= 0) $display("FIGURE rend%0d_fifo_fill %0d", n, highest_fill[n]);
    end
    if (!failed && rend_failed == 3'b000) $display("BENCH PASS");
    running = 1'b0;
  end

endmodule
