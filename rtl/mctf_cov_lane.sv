module mctf_cov_lane (
  input  logic         clk,
  input  logic         index_clk,
  input  logic         rst_n,
  input  logic [207:0] window,
  input  logic         window_valid,
  input  logic [24:0]  index_first_in,
  input  logic [25:0]  index_second_in,
  output logic [24:0]  index_first,
  output logic [25:0]  index_second,
  input  logic         sum_shift,
  input  logic [24:0]  sum_in,
  output logic [24:0]  sum
);

  logic [7:0]         first_value;
  logic [7:0]         second_value;
  logic signed [7:0]  operand_first;
  logic signed [7:0]  operand_second;
  logic               operand_valid;
  logic signed [15:0] product;
  logic               product_valid;

  // one-hot operand indices, shifted in through the lane chain ahead of every pass. an idle lane gets zeros.
  always_ff @(posedge index_clk) begin
    index_first  <= index_first_in;
    index_second <= index_second_in;
  end

  always_comb begin
    first_value  = 8'd0;
    second_value = 8'd0;
    for (int i = 0; i < 25; i++) begin
      first_value = first_value | (window[8*i +: 8] & {8{index_first[i]}});
    end
    for (int i = 0; i < 26; i++) begin
      second_value = second_value | (window[8*i +: 8] & {8{index_second[i]}});
    end
  end

  // select, multiply, accumulate
  always_ff @(posedge clk) begin
    operand_first  <= first_value;
    operand_second <= second_value;
    product        <= operand_first * operand_second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum           <= 25'd0;
    end else begin
      operand_valid <= window_valid;
      product_valid <= operand_valid;
      if (sum_shift) begin
        sum <= sum_in;
      end else if (product_valid) begin
        sum <= sum + {{9{product[15]}}, product};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sum_shift && product_valid));
    end
  end

endmodule
