module mctf_fp_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] a,
  output logic        busy,
  output logic [31:0] result
);

  logic zero_a;
  logic nan_a;
  logic inf_a;
  logic odd;

  assign zero_a = a[30:23] == 8'd0;
  assign nan_a  = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign inf_a  = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign odd    = !a[23];

  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (start) begin
      step <= 5'd26;
    end else if (step != 5'd0) begin
      step <= step - 5'd1;
    end
  end

  assign busy = step != 5'd0;

  // one root bit a cycle
  logic [25:0] radicand;
  logic [27:0] remainder;
  logic [24:0] root;
  logic [7:0]  exponent;
  logic        sign;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;
  logic [27:0] remainder_shifted;
  logic [27:0] trial;
  logic        fits;

  assign remainder_shifted = {remainder[25:0], radicand[25:24]};
  assign trial             = {1'b0, root, 2'b01};
  assign fits              = remainder_shifted >= trial;

  always_ff @(posedge clk) begin
    if (start) begin
      radicand     <= odd ? {1'b1, a[22:0], 2'b00} : {2'b01, a[22:0], 1'b0};
      remainder    <= 28'd0;
      root         <= 25'd0;
      exponent     <= 8'(({1'b0, a[30:23]} + 9'd127 - {8'd0, odd}) >> 1);
      sign         <= a[31];
      special_nan  <= nan_a || (a[31] && !zero_a);
      special_inf  <= inf_a;
      special_zero <= zero_a;
    end else if (step > 5'd1) begin
      radicand  <= {radicand[23:0], 2'b00};
      remainder <= fits ? remainder_shifted - trial : remainder_shifted;
      root      <= {root[23:0], fits};
    end
  end

  // round to nearest even, never tiny or infinite
  logic        increment;
  logic [24:0] rounded;

  assign increment = root[0] && (remainder != 28'd0 || root[1]);
  assign rounded   = {1'b0, root[24:1]} + {24'd0, increment};

  always_ff @(posedge clk) begin
    if (step == 5'd1) begin
      if (special_nan) begin
        result <= 32'h7FC00000;
      end else if (special_zero) begin
        result <= {sign, 31'd0};
      end else if (special_inf) begin
        result <= 32'h7F800000;
      end else begin
        result <= {1'b0, exponent + {7'd0, rounded[24]}, rounded[24] ? rounded[23:1] : rounded[22:0]};
      end
    end
  end

endmodule
