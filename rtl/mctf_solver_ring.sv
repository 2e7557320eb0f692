module mctf_solver_ring #(
  parameter int DEPTH = 25,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             shift,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] head
);

  // a gated shift ring needs no read or write multiplexer per word
  logic ring_clock;

  mctf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (shift || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (ring_clock)
  );

  logic [DEPTH*WIDTH-1:0] words;

  always_ff @(posedge ring_clock) begin
    words <= {write ? write_data : words[WIDTH-1:0], words[DEPTH*WIDTH-1:WIDTH]};
  end

  assign head = words[WIDTH-1:0];

endmodule
