(* blackbox *)
module mctf_grain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        smp_valid,
  input  logic [1:0]  smp_plane,
  input  logic [9:0]  smp_src,
  input  logic [9:0]  smp_den,
  input  logic        smp_sob,
  input  logic        smp_eof,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        grain_done
);

endmodule
