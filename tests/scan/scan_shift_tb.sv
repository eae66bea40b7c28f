// Scan shift test of a jimma_scl netlist

`timescale 1ns / 1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 30
`endif

// The src_clk chains take the highest port bits.
`ifndef SOURCE_CHAINS
`define SOURCE_CHAINS 1
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int SOURCE_CHAINS = `SOURCE_CHAINS;
  localparam int MAX_CHAIN = 500;
  localparam int LONGEST_MEASURED = 1000;
  localparam int EDGES = 1400;
  localparam int PAUSE = 40;
  localparam int CORE_PAUSE_AT = 700;
  localparam int SOURCE_PAUSE_AT = 900;
  localparam int SLOTS = EDGES + PAUSE;

  logic clk = 0;
  logic src_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  jimma_scl dut (
    .clk(clk),
    .rst_n(1'b1),
    .src_clk(src_clk),
    .src_rst_n(1'b1),
    .src_valid(1'b0),
    .src_ready(),
    .src_data(20'd0),
    .src_sof(1'b0),
    .src_eol(1'b0),
    .src_eof(1'b0),
    .src_chroma(1'b0),
    .src_cfg(1'b0),
    .rend0_valid(),
    .rend0_ready(1'b0),
    .rend0_data(),
    .rend0_sof(),
    .rend0_eol(),
    .rend0_eof(),
    .rend0_chroma(),
    .rend1_valid(),
    .rend1_ready(1'b0),
    .rend1_data(),
    .rend1_sof(),
    .rend1_eol(),
    .rend1_eof(),
    .rend1_chroma(),
    .rend2_valid(),
    .rend2_ready(1'b0),
    .rend2_data(),
    .rend2_sof(),
    .rend2_eol(),
    .rend2_eof(),
    .rend2_chroma(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit stream [CHAINS][EDGES];
  logic observed [CHAINS][EDGES];
  int edges [2];
  int failures = 0;

  function automatic int domain_of(int chain);
    return chain >= CHAINS - SOURCE_CHAINS ? 1 : 0;
  endfunction

  // Patterns
  // Each chain gets its own sequence, so that crossed or shorted chains show
  // up: a one walking across the chains, then a zero, then a pseudo-random
  // run from a seed of its own.
  task automatic make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int step = 0; step < EDGES; step++) begin
        if (step < CHAINS) begin
          stream[chain][step] = step == chain;
        end else if (step < 2 * CHAINS) begin
          stream[chain][step] = step - CHAINS != chain;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][step] = state[0];
        end
      end
    end
  endtask

  // Shift
  // Every slot is one 10 ns period. Each clock stops for PAUSE slots at its
  // own time, so a chain clocked from the wrong port loses its alignment.
  task automatic shift();
    edges = '{0, 0};
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit running [2];
      running[0] = !(slot >= CORE_PAUSE_AT && slot < CORE_PAUSE_AT + PAUSE);
      running[1] = !(slot >= SOURCE_PAUSE_AT && slot < SOURCE_PAUSE_AT + PAUSE);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int domain = domain_of(chain);
        if (running[domain]) begin
          scan_in[chain] = stream[chain][edges[domain]];
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int domain = domain_of(chain);
        if (running[domain]) begin
          observed[chain][edges[domain]] = scan_out[chain];
        end
      end

      #2;
      clk = running[0];
      src_clk = running[1];
      #5;
      clk = 0;
      src_clk = 0;
      #2;
      for (int domain = 0; domain < 2; domain++) begin
        if (running[domain]) begin
          edges[domain]++;
        end
      end
    end
  endtask

  // Length of one chain
  // The length is the one delay at which the output repeats the input,
  // inverted once for each flop, from then to the end of the run.
  function automatic bit fits(int chain, int source, int delay, bit invert);
    for (int step = delay; step < EDGES; step++) begin
      if (observed[chain][step] !== (stream[source][step - delay] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int unknown_count(int chain);
    int count = 0;
    for (int step = LONGEST_MEASURED; step < EDGES; step++) begin
      if ($isunknown(observed[chain][step])) begin
        count++;
      end
    end
    return count;
  endfunction

  // where a broken chain's output comes from
  task automatic report_crossing(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= LONGEST_MEASURED; delay++) begin
        if (source != chain && domain_of(source) == domain_of(chain) && fits(chain, source, delay, delay[0])) begin
          $display("chain %0d: scan_out[%0d] repeats scan_in[%0d] after %0d cycles", chain, chain, source, delay);
        end
      end
    end
  endtask

  task automatic check_chain(int chain, output int length);
    int found = 0;
    bit inverted;
    string clock = domain_of(chain) ? "src_clk" : "clk";
    length = -1;
    for (int delay = 0; delay <= LONGEST_MEASURED; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (fits(chain, chain, delay, invert[0])) begin
          found++;
          length = delay;
          inverted = invert[0];
        end
      end
    end

    if (found == 0) begin
      $error("chain %0d (%s): broken, no delay up to %0d cycles fits its pattern, %0d of the last %0d outputs unknown",
             chain, clock, LONGEST_MEASURED, unknown_count(chain), EDGES - LONGEST_MEASURED);
      report_crossing(chain);
      failures++;
    end else if (found > 1) begin
      $error("chain %0d (%s): %0d delays fit the pattern", chain, clock, found);
      failures++;
    end else if (length == 0) begin
      $error("chain %0d (%s): scan_out follows scan_in with no flop between", chain, clock);
      failures++;
    end else if (inverted != length[0]) begin
      $error("chain %0d (%s): %0d flops but the data comes out %sinverted", chain, clock, length,
             inverted ? "" : "not ");
      failures++;
    end else if (length > MAX_CHAIN) begin
      $error("chain %0d (%s): %0d flops, over the limit of %0d", chain, clock, length, MAX_CHAIN);
      failures++;
    end else begin
      $display("chain %0d (%s): %0d flops", chain, clock, length);
    end
  endtask

  initial begin
    int length;
    int total;
    int longest;

    if ($bits(dut.scan_in) != CHAINS || $bits(dut.scan_out) != CHAINS) begin
      $error("the netlist has %0d scan inputs and %0d scan outputs, the bench expects %0d",
             $bits(dut.scan_in), $bits(dut.scan_out), CHAINS);
      $display("SCAN FAIL");
      $finish;
    end

    make_streams();
    #5;
    shift();

    total = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, length);
      if (length > 0) begin
        total += length;
        longest = length > longest ? length : longest;
      end
    end

    $display("%0d chains, %0d flops in all, longest %0d, %0d shift cycles a clock", CHAINS, total, longest,
             EDGES);
`ifdef SCAN_FLOPS
    // every scan flop of the netlist on a chain
    if (failures == 0 && total != `SCAN_FLOPS) begin
      $error("the chains hold %0d flops, the netlist has %0d scan flops", total, `SCAN_FLOPS);
      failures++;
    end
`endif
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
