// Carry-save reduction of ROWS addends to a sum row and a carry row, modulo 2**WIDTH.
module scl_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level_rows[0][r] = rows[r*WIDTH +: WIDTH];
  end

  // 3:2 compressors, level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = IN_ROWS - GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = level_rows[level][3*g];
      assign b = level_rows[level][3*g+1];
      assign c = level_rows[level][3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_rows[level+1][2*g] = a ^ b ^ c;
      assign level_rows[level+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign level_rows[level+1][r-GROUPS] = level_rows[level][r];
    end

    for (genvar r = OUT_ROWS; r < ROWS; r++) begin : g_unused
      assign level_rows[level+1][r] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];

  if (FINAL_ROWS > 1) begin : g_carry
    assign carry = level_rows[LEVELS][1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
