// Line-buffer macro wrapper (fakeram_256x128, bits 127:120 unused)

module scl_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [119:0] wdata,
  output logic [119:0] rdata,
  input  logic         test_mode
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Chip enable is held low in test mode so that scan shift never writes the array.
  fakeram_256x128 u_ram (
    .rd_out  (read_word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({8'b0, wdata}),
    .clk     (clk),
    .ce_in   (ce & ~test_mode)
  );

  assign rdata = read_word[119:0];

endmodule
