// Simulation model of the 256 x 128 line-buffer macro, read before write

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // An unknown enable, write enable or address spoils the whole array, as in the kit model.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && ((^we_in) === 1'bx || (^addr_in) === 1'bx))) begin
      for (int j = 0; j < 256; j++) begin
        mem[j] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
