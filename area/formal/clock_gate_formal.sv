// Clock gate kept as a black box, turned into register load enables by the miter generator.
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
