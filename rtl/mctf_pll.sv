(* blackbox *)
module mctf_pll (
  input  logic        ref_clk,
  output logic        clk_out,
  input  logic [11:0] code,
  input  logic        reset,
  output logic        lock
);

endmodule
