module mctf_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] result
);

  // binary tree of five mux levels
  function automatic logic [4:0] leading_zeros(input logic [26:0] value);
    logic       zero [6][32];
    logic [4:0] count [6][32];
    for (int n = 0; n < 32; n++) begin
      zero[0][n]  = n < 27 ? !value[26-n] : 1'b0;
      count[0][n] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int n = 0; n < 32 >> level; n++) begin
        zero[level][n]  = zero[level-1][2*n] && zero[level-1][2*n+1];
        count[level][n] = zero[level-1][2*n] ? count[level-1][2*n+1] | 5'(1 << (level - 1)) : count[level-1][2*n];
      end
    end
    return count[5][0];
  endfunction

  // unpack and compare magnitudes
  logic        sign_a;
  logic        sign_b;
  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        a_larger;

  assign sign_a      = a[31];
  assign sign_b      = b[31] ^ subtract;
  assign zero_a      = a[30:23] == 8'd0;
  assign zero_b      = b[30:23] == 8'd0;
  assign nan_a       = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign nan_b       = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign inf_a       = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign inf_b       = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];
  assign a_larger    = magnitude_a >= magnitude_b;

  logic        order_a_larger;
  logic        order_sign_a;
  logic        order_sign_b;
  logic [7:0]  order_exponent_a;
  logic [7:0]  order_exponent_b;
  logic [23:0] order_mantissa_a;
  logic [23:0] order_mantissa_b;
  logic [7:0]  order_difference_ab;
  logic [7:0]  order_difference_ba;
  logic        order_nan;
  logic        order_inf;

  always_ff @(posedge clk) begin
    order_a_larger      <= a_larger;
    order_sign_a        <= sign_a;
    order_sign_b        <= sign_b;
    order_exponent_a    <= magnitude_a[30:23];
    order_exponent_b    <= magnitude_b[30:23];
    order_mantissa_a    <= {!zero_a, magnitude_a[22:0]};
    order_mantissa_b    <= {!zero_b, magnitude_b[22:0]};
    order_difference_ab <= magnitude_a[30:23] - magnitude_b[30:23];
    order_difference_ba <= magnitude_b[30:23] - magnitude_a[30:23];
    order_nan           <= nan_a || nan_b || (inf_a && inf_b && sign_a != sign_b);
    order_inf           <= inf_a || inf_b;
  end

  // swap, then align the smaller operand with three extra bits
  logic [23:0] order_small;
  logic [7:0]  order_difference;
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        lost;

  assign order_small      = order_a_larger ? order_mantissa_b : order_mantissa_a;
  assign order_difference = order_a_larger ? order_difference_ab : order_difference_ba;
  assign small_extended   = {order_small, 3'b000};
  assign small_shifted    = order_difference >= 8'd27 ? 27'd0 : small_extended >> order_difference[4:0];
  assign lost_mask        = order_difference >= 8'd27 ? {27{1'b1}} : ~({27{1'b1}} << order_difference[4:0]);
  assign lost             = |(small_extended & lost_mask);

  logic        align_sign;
  logic [7:0]  align_exponent;
  logic [23:0] align_big;
  logic [26:0] align_small;
  logic        align_subtract;
  logic        align_zero_sign;
  logic        align_nan;
  logic        align_inf;

  always_ff @(posedge clk) begin
    align_sign      <= order_a_larger ? order_sign_a : order_sign_b;
    align_exponent  <= order_a_larger ? order_exponent_a : order_exponent_b;
    align_big       <= order_a_larger ? order_mantissa_a : order_mantissa_b;
    align_small     <= {small_shifted[26:1], small_shifted[0] | lost};
    align_subtract  <= order_sign_a ^ order_sign_b;
    align_zero_sign <= order_sign_a & order_sign_b;
    align_nan       <= order_nan;
    align_inf       <= order_inf && !order_nan;
  end

  // add magnitudes
  logic        sum_sign;
  logic [7:0]  sum_exponent;
  logic [27:0] sum_value;
  logic        sum_zero_sign;
  logic        sum_nan;
  logic        sum_inf;

  always_ff @(posedge clk) begin
    sum_sign      <= align_sign;
    sum_exponent  <= align_exponent;
    sum_value     <= align_subtract ? {1'b0, align_big, 3'b000} - {1'b0, align_small}
                                    : {1'b0, align_big, 3'b000} + {1'b0, align_small};
    sum_zero_sign <= align_zero_sign;
    sum_nan       <= align_nan;
    sum_inf       <= align_inf;
  end

  // normalize
  logic [4:0]  shift_left;
  logic [26:0] shifted_left;
  logic [26:0] normalized;

  assign shift_left   = leading_zeros(sum_value[26:0]);
  assign shifted_left = sum_value[26:0] << shift_left;
  assign normalized   = sum_value[27] ? {sum_value[27:2], sum_value[1] | sum_value[0]} : shifted_left;

  logic        normal_sign;
  logic [7:0]  normal_exponent;
  logic [23:0] normal_mantissa;
  logic        normal_round;
  logic        normal_sticky;
  logic        normal_carry;
  logic [4:0]  normal_shift;
  logic        normal_zero;
  logic        normal_zero_sign;
  logic        normal_nan;
  logic        normal_inf;

  always_ff @(posedge clk) begin
    normal_sign      <= sum_sign;
    normal_exponent  <= sum_exponent;
    normal_mantissa  <= normalized[26:3];
    normal_round     <= normalized[2];
    normal_sticky    <= normalized[1] | normalized[0];
    normal_carry     <= sum_value[27];
    normal_shift     <= sum_value[27] ? 5'd0 : shift_left;
    normal_zero      <= sum_value == 28'd0;
    normal_zero_sign <= sum_zero_sign;
    normal_nan       <= sum_nan;
    normal_inf       <= sum_inf;
  end

  // round to nearest even, flush tiny results
  logic signed [9:0] exponent_adjusted;
  logic signed [9:0] exponent_rounded;
  logic              increment;
  logic [24:0]       rounded;

  assign exponent_adjusted = $signed({2'b00, normal_exponent}) + $signed({9'd0, normal_carry})
                           - $signed({5'd0, normal_shift});
  assign increment         = normal_round && (normal_sticky || normal_mantissa[0]);
  assign rounded           = {1'b0, normal_mantissa} + {24'd0, increment};
  assign exponent_rounded  = exponent_adjusted + $signed({9'd0, rounded[24]});

  always_ff @(posedge clk) begin
    if (normal_nan) begin
      result <= 32'h7FC00000;
    end else if (normal_inf) begin
      result <= {normal_sign, 8'hFF, 23'd0};
    end else if (normal_zero) begin
      result <= {normal_zero_sign, 31'd0};
    end else if (exponent_adjusted <= 10'sd0) begin
      result <= {normal_sign, 31'd0};
    end else if (exponent_rounded >= 10'sd255) begin
      result <= {normal_sign, 8'hFF, 23'd0};
    end else begin
      result <= {normal_sign, exponent_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
