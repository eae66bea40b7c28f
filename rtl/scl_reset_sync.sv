// Reset synchronizer: asynchronous assertion, synchronous release, active-high output
//
// The two kit flops clear at once when arst_n falls, so even a pulse shorter
// than a clock period is caught. Their output only feeds two ordinary flops,
// and rst is taken from the last of these, so every register that uses rst
// sees both of its edges synchronously, two or three edges after the pin
// moves. In test_mode rst follows the pin directly.

module scl_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_qn;
  logic second_qn;
  logic third;
  logic fourth;

  // asynchronous clear stages
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .D      (1'b1),
    .CLK    (clk),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .D      (~first_qn),
    .CLK    (clk),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // ordinary stages, second_qn is high while in reset
  always_ff @(posedge clk) begin
    third <= second_qn;
    fourth <= third;
  end

  // test bypass
  // The pin's path is built from kit gates of its own, so that with test_mode
  // held at 0 the gate's output is a constant and the pin reaches no register
  // but the two asynchronous stages.
  logic pin_reset;
  logic bypass_reset;

  INVx1_ASAP7_75t_R u_pin_invert (
    .A (arst_n),
    .Y (pin_reset)
  );

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (pin_reset),
    .Y (bypass_reset)
  );

  assign rst = bypass_reset | (fourth & ~test_mode);

endmodule
