module mctf_error_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [7:0]  write_address,
  input  logic [59:0] write_word,
  input  logic        select_buffer,
  input  logic [1:0]  select_block,
  output logic [16:0] sad0,
  output logic [16:0] sad1
);

  logic        sample_valid;
  logic        sample_buffer;
  logic [1:0]  sample_block;
  logic        sample_first;
  logic [59:0] sample_word;

  logic        difference_valid;
  logic        difference_buffer;
  logic [1:0]  difference_block;
  logic        difference_first;
  logic [9:0]  difference [4];

  logic [7:0]  pair_target;
  logic        pair_first;
  logic [10:0] pair_sum [2];
  logic [16:0] selected [2];
  logic [16:0] updated [2];

  // one sum per buffer and 8x8 (index 4*buffer + 8x8) and reference
  logic [16:0] sum [8][2];

  function automatic logic [9:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? (a - b) : (b - a);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid     <= 1'b0;
      difference_valid <= 1'b0;
      pair_target      <= 8'd0;
    end else begin
      sample_valid     <= write_valid;
      difference_valid <= sample_valid;
      pair_target      <= difference_valid ? (8'd1 << {difference_buffer, difference_block}) : 8'd0;
    end
  end

  // strip word
  always_ff @(posedge clk) begin
    sample_buffer <= write_buffer;
    sample_block  <= write_address[4:3];
    sample_first  <= (write_address[7:5] == 3'd0) & (write_address[2:0] == 3'd0);
    sample_word   <= write_word;
  end

  // absolute differences, luma and chroma against each reference
  always_ff @(posedge clk) begin
    difference_buffer <= sample_buffer;
    difference_block  <= sample_block;
    difference_first  <= sample_first;
    difference[0]     <= absolute_difference(sample_word[9:0], sample_word[29:20]);
    difference[1]     <= absolute_difference(sample_word[19:10], sample_word[39:30]);
    difference[2]     <= absolute_difference(sample_word[9:0], sample_word[49:40]);
    difference[3]     <= absolute_difference(sample_word[19:10], sample_word[59:50]);
  end

  always_ff @(posedge clk) begin
    pair_first  <= difference_first;
    pair_sum[0] <= 11'(difference[0]) + 11'(difference[1]);
    pair_sum[1] <= 11'(difference[2]) + 11'(difference[3]);
  end

  // accumulate, restarting on the first pixel of each 8x8
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      selected[r] = 17'd0;
      for (int t = 0; t < 8; t++) begin
        selected[r] = selected[r] | (pair_target[t] ? sum[t][r] : 17'd0);
      end
      updated[r] = (pair_first ? 17'd0 : selected[r]) + 17'(pair_sum[r]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (pair_target[t]) begin
        sum[t][0] <= updated[0];
        sum[t][1] <= updated[1];
      end
    end
  end

  assign sad0 = sum[{select_buffer, select_block}][0];
  assign sad1 = sum[{select_buffer, select_block}][1];

endmodule
