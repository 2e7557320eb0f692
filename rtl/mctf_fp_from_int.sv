module mctf_fp_from_int (
  input  logic        clk,
  input  logic [47:0] value,
  output logic [31:0] result
);

  // binary tree of six mux levels, padded below so that the count stops at 47
  function automatic logic [5:0] leading_zeros(input logic [47:0] word);
    logic       zero [7][64];
    logic [5:0] count [7][64];
    for (int n = 0; n < 64; n++) begin
      zero[0][n]  = n < 48 ? !word[47-n] : 1'b0;
      count[0][n] = 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int n = 0; n < 64 >> level; n++) begin
        zero[level][n]  = zero[level-1][2*n] && zero[level-1][2*n+1];
        count[level][n] = zero[level-1][2*n] ? count[level-1][2*n+1] | 6'(1 << (level - 1)) : count[level-1][2*n];
      end
    end
    return count[6][0];
  endfunction

  logic        magnitude_sign;
  logic [47:0] magnitude;

  always_ff @(posedge clk) begin
    magnitude_sign <= value[47];
    magnitude      <= value[47] ? 48'd0 - value : value;
  end

  logic        count_sign;
  logic [47:0] count_magnitude;
  logic [5:0]  count_shift;
  logic        count_zero;

  always_ff @(posedge clk) begin
    count_sign      <= magnitude_sign;
    count_magnitude <= magnitude;
    count_shift     <= leading_zeros(magnitude);
    count_zero      <= magnitude == 48'd0;
  end

  // normalize
  logic [47:0] shifted;

  assign shifted = count_magnitude << count_shift;

  logic        normal_sign;
  logic [24:0] normal_top;
  logic        normal_sticky;
  logic [5:0]  normal_shift;
  logic        normal_zero;

  always_ff @(posedge clk) begin
    normal_sign   <= count_sign;
    normal_top    <= shifted[47:23];
    normal_sticky <= |shifted[22:0];
    normal_shift  <= count_shift;
    normal_zero   <= count_zero;
  end

  // round to nearest even
  logic        increment;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign increment = normal_top[0] && (normal_sticky || normal_top[1]);
  assign rounded   = {1'b0, normal_top[24:1]} + {24'd0, increment};
  assign exponent  = 8'd174 - {2'b00, normal_shift} + {7'd0, rounded[24]};

  always_ff @(posedge clk) begin
    if (normal_zero) begin
      result <= 32'd0;
    end else begin
      result <= {normal_sign, exponent, rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
