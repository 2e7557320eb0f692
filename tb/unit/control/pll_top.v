module pll_top (
  input  wire        ref_clk,
  input  wire [11:0] code,
  input  wire        reset,
  output wire        clk_out,
  output wire        lock
);

  mctf_pll u_pll (
    .ref_clk(ref_clk),
    .clk_out(clk_out),
    .code   (code),
    .reset  (reset),
    .lock   (lock)
  );

endmodule
