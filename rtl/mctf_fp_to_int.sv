module mctf_fp_to_int (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [3:0]  shift,
  input  logic        unsigned_range,
  output logic [7:0]  result
);

  // twice the scaled magnitude, truncated
  logic              zero;
  logic              nan;
  logic signed [9:0] exponent;
  logic [23:0]       mantissa;
  logic [8:0]        doubled;

  assign zero     = value[30:23] == 8'd0;
  assign nan      = value[30:23] == 8'hFF && value[22:0] != 23'd0;
  assign exponent = $signed({2'b00, value[30:23]}) - 10'sd127 + $signed({6'd0, shift});
  assign mantissa = {1'b1, value[22:0]};
  assign doubled  = 9'(mantissa >> (5'd22 - 5'(exponent)));

  logic       scaled_sign;
  logic       scaled_large;
  logic [8:0] scaled_doubled;
  logic       scaled_unsigned;

  always_ff @(posedge clk) begin
    scaled_sign     <= value[31];
    scaled_unsigned <= unsigned_range;
    if (nan || zero || exponent < -10'sd1) begin
      scaled_large   <= 1'b0;
      scaled_doubled <= 9'd0;
    end else if (exponent > 10'sd7) begin
      scaled_large   <= 1'b1;
      scaled_doubled <= 9'd0;
    end else begin
      scaled_large   <= 1'b0;
      scaled_doubled <= doubled;
    end
  end

  // round half away from zero, then clamp
  logic [8:0] magnitude;

  assign magnitude = scaled_large ? 9'd256 : 9'(({1'b0, scaled_doubled} + 10'd1) >> 1);

  always_ff @(posedge clk) begin
    if (scaled_unsigned) begin
      result <= scaled_sign ? 8'd0 : (magnitude > 9'd255 ? 8'd255 : magnitude[7:0]);
    end else if (scaled_sign) begin
      result <= magnitude > 9'd127 ? 8'h80 : 8'(9'd0 - magnitude);
    end else begin
      result <= magnitude > 9'd127 ? 8'h7F : magnitude[7:0];
    end
  end

endmodule
