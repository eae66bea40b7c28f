`timescale 1ns / 1ps

// The testbench with the horizontal filter at 4 taps, the shortest that the
// specification allows (Stage pipeline). Its cases carry packets of the
// 4-tap layout (cut_rows).
module jimma_scl_tb_taps4;

  jimma_scl_tb #(
    .H_TAPS (4)
  ) tb ();

endmodule
