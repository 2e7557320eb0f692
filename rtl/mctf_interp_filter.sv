module mctf_interp_filter #(
  parameter int WIDTH = 11,
  parameter int ROUNDING = 0
) (
  input  logic [1:0]         phase,
  input  logic [4*WIDTH-1:0] samples,
  output logic [WIDTH+6:0]   partial_sum,
  output logic [WIDTH+6:0]   partial_carry
);

  localparam int SUM = WIDTH + 7;

  logic signed [WIDTH-1:0] outer_left;
  logic signed [WIDTH-1:0] inner_left;
  logic signed [WIDTH-1:0] inner_right;
  logic signed [WIDTH-1:0] outer_right;
  logic signed [SUM-1:0]   wide_outer_left;
  logic signed [SUM-1:0]   wide_inner_left;
  logic signed [SUM-1:0]   wide_inner_right;
  logic signed [SUM-1:0]   wide_outer_right;
  logic [SUM-1:0]          term [8];

  assign outer_left  = samples[0*WIDTH +: WIDTH];
  assign inner_left  = samples[1*WIDTH +: WIDTH];
  assign inner_right = samples[2*WIDTH +: WIDTH];
  assign outer_right = samples[3*WIDTH +: WIDTH];

  assign wide_outer_left  = SUM'(outer_left);
  assign wide_inner_left  = SUM'(inner_left);
  assign wide_inner_right = SUM'(inner_right);
  assign wide_outer_right = SUM'(outer_right);

  // one tree of eight terms serves phases 0 to 2 (54 = 32 + 16 + 4 + 2, 36 = 32 + 4)
  // negative taps enter inverted, with their carry-ins in the constant term
  always_comb begin
    term[0] = (phase == 2'd0) ? wide_inner_left <<< 6 : wide_inner_left <<< 5;
    term[1] = '0;
    term[2] = '0;
    term[3] = (phase == 2'd0) ? '0 : wide_inner_left <<< 2;
    term[4] = '0;
    term[5] = (phase == 2'd0) ? '1 : ~(wide_outer_left <<< 2);
    term[6] = '1;
    term[7] = SUM'(ROUNDING + 2);
    if (phase == 2'd1) begin
      term[1] = wide_inner_left <<< 4;
      term[2] = wide_inner_left <<< 1;
      term[4] = wide_inner_right <<< 4;
      term[6] = ~(wide_outer_right <<< 1);
    end
    if (phase == 2'd2) begin
      term[1] = wide_inner_right <<< 5;
      term[2] = wide_inner_right <<< 2;
      term[6] = ~(wide_outer_right <<< 2);
    end
  end

  // carry-save tree, four levels of 3:2
  function automatic logic [2*SUM-1:0] compress(input logic [SUM-1:0] x, input logic [SUM-1:0] y,
                                                input logic [SUM-1:0] z);
    logic [SUM-1:0] sum;
    logic [SUM-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [2*SUM-1:0] level_1a;
  logic [2*SUM-1:0] level_1b;
  logic [2*SUM-1:0] level_2a;
  logic [2*SUM-1:0] level_2b;
  logic [2*SUM-1:0] level_3;
  logic [2*SUM-1:0] level_4;

  assign level_1a = compress(term[0], term[1], term[2]);
  assign level_1b = compress(term[3], term[4], term[5]);
  assign level_2a = compress(level_1a[SUM-1:0], level_1a[2*SUM-1:SUM], level_1b[SUM-1:0]);
  assign level_2b = compress(level_1b[2*SUM-1:SUM], term[6], term[7]);
  assign level_3  = compress(level_2a[SUM-1:0], level_2a[2*SUM-1:SUM], level_2b[SUM-1:0]);
  assign level_4  = compress(level_3[SUM-1:0], level_3[2*SUM-1:SUM], level_2b[2*SUM-1:SUM]);

  assign partial_sum   = level_4[SUM-1:0];
  assign partial_carry = level_4[2*SUM-1:SUM];

endmodule
