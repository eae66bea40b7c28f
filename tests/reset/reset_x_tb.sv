// Unknown values at the ports after reset, from an unknown start

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 400;

  logic clk = 0;
  logic src_clk = 0;
  logic rst_n = 1;
  logic src_rst_n = 1;

  logic src_ready;
  logic [2:0] rend_valid;
  logic [2:0] rend_sof;
  logic [2:0] rend_eol;
  logic [2:0] rend_eof;
  logic [2:0] rend_chroma;
  logic [9:0] rend_data [3];

  always #556 clk = ~clk;
  always #1111 src_clk = ~src_clk;

  jimma_scl dut (
    .clk(clk),
    .rst_n(rst_n),
    .src_clk(src_clk),
    .src_rst_n(src_rst_n),
    .src_valid(1'b0),
    .src_ready(src_ready),
    .src_data(20'd0),
    .src_sof(1'b0),
    .src_eol(1'b0),
    .src_eof(1'b0),
    .src_chroma(1'b0),
    .src_cfg(1'b0),
    .rend0_valid(rend_valid[0]),
    .rend0_ready(1'b0),
    .rend0_data(rend_data[0]),
    .rend0_sof(rend_sof[0]),
    .rend0_eol(rend_eol[0]),
    .rend0_eof(rend_eof[0]),
    .rend0_chroma(rend_chroma[0]),
    .rend1_valid(rend_valid[1]),
    .rend1_ready(1'b0),
    .rend1_data(rend_data[1]),
    .rend1_sof(rend_sof[1]),
    .rend1_eol(rend_eol[1]),
    .rend1_eof(rend_eof[1]),
    .rend1_chroma(rend_chroma[1]),
    .rend2_valid(rend_valid[2]),
    .rend2_ready(1'b0),
    .rend2_data(rend_data[2]),
    .rend2_sof(rend_sof[2]),
    .rend2_eol(rend_eol[2]),
    .rend2_eof(rend_eof[2]),
    .rend2_chroma(rend_chroma[2]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(30'd0),
    .scan_out()
  );

  string which;
  bit check_core;
  bit check_source;
  int unknown_core = 0;
  int unknown_source = 0;
  int core_samples = 0;
  int source_samples = 0;

  // Port checks on the falling edge of each clock
  always @(negedge clk) begin
    if (check_core) begin
      core_samples++;
      for (int port = 0; port < 3; port++) begin
        if ($isunknown({rend_valid[port], rend_sof[port], rend_eol[port], rend_eof[port], rend_chroma[port],
                        rend_data[port]})) begin
          if (unknown_core < 10) begin
            $error("rend%0d unknown: valid %b sof %b eol %b eof %b chroma %b data %b", port, rend_valid[port],
                   rend_sof[port], rend_eol[port], rend_eof[port], rend_chroma[port], rend_data[port]);
          end
          unknown_core++;
        end
      end
    end
  end

  always @(negedge src_clk) begin
    if (check_source) begin
      source_samples++;
      if ($isunknown(src_ready)) begin
        if (unknown_source < 10) begin
          $error("src_ready unknown: %b", src_ready);
        end
        unknown_source++;
      end
    end
  end

  // Reset sequence
  // Each pin is asserted for RESET_CYCLES periods of its own clock and
  // released between edges. A lone reset checks only the ports of its own
  // domain, because the other domain never leaves its unknown start.
  initial begin
    if (!$value$plusargs("reset=%s", which)) begin
      which = "both";
    end
    if (which != "both" && which != "core" && which != "source") begin
      $error("+reset=%s: expected both, core or source", which);
      $display("RESET FAIL");
      $finish;
    end

    rst_n = which == "source";
    src_rst_n = which == "core";
    repeat (RESET_CYCLES) @(posedge src_clk);
    #300;
    rst_n = 1;
    src_rst_n = 1;

    check_core = which != "source";
    check_source = which != "core";
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    check_core = 0;
    check_source = 0;

    $display("reset %s: %0d clk and %0d src_clk samples, %0d unknown rendition ports, %0d unknown src_ready",
             which, core_samples, source_samples, unknown_core, unknown_source);
    if (unknown_core + unknown_source == 0 && (core_samples > 0 || which == "source")
        && (source_samples > 0 || which == "core")) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
