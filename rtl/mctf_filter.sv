module mctf_filter #(
  parameter int CREDITS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [447:0] weight_table,
  input  logic [575:0] noise_inv_table,
  input  logic         strip_ready,
  output logic         read_request,
  input  logic         read_parity,
  input  logic [16:0]  sad0,
  input  logic [16:0]  sad1,
  input  logic [63:0]  read_data,
  input  logic         credit_return,
  output logic         sample_valid,
  output logic [1:0]   sample_plane,
  output logic [9:0]   sample_source,
  output logic [9:0]   sample_denoised,
  output logic [3:0]   sample_flags,
  output logic         sample_sob,
  output logic         sample_eof
);

  localparam int LAST = 9;

  logic [3:0]       credit;
  logic             issue;
  logic             luma_next;
  logic             chroma_next;
  logic [16:0]      issue_sad0;
  logic [16:0]      issue_sad1;
  logic             issue_parity;

  logic             datapath_enable;
  logic             datapath_clk;
  logic [LAST:1]    stage_valid;
  logic [9:0]       stage_source [1:LAST];
  logic [1:0]       stage_plane [1:LAST];
  logic [3:0]       stage_flags [1:LAST];
  logic             stage_sob [1:LAST];
  logic             stage_eof [1:LAST];
  logic [9:0]       stage_pred0 [1:4];
  logic [9:0]       stage_pred1 [1:4];

  logic [9:0]       source_select;
  logic [9:0]       pred0_select;
  logic [9:0]       pred1_select;
  logic             parity;
  logic [1:0]       plane_select;
  logic [191:0]     noise_group;
  logic [16:0]      lookup_sad [2];
  logic [11:0]      lookup_inverse;
  logic             lookup_parity;

  logic [22:0]      partial [2][2];
  logic [28:0]      error_scaled [2];
  logic [5:0]       index [2];
  logic [6:0]       table_weight [2];
  logic [6:0]       weight [2];
  logic [16:0]      product [2];
  logic [7:0]       divisor;
  logic [17:0]      numerator;
  logic [18:0]      reciprocal;
  logic [18:0]      reciprocal_table;
  logic [23:0]      scaled_low;
  logic [23:0]      scaled_middle;
  logic [24:0]      scaled_high;
  logic [30:0]      sum_low;
  logic [24:0]      sum_high;
  logic [37:0]      total;
  logic [9:0]       result;

  // read issue, one pixel every two cycles, only with egress room
  assign read_request = strip_ready & (credit != 4'd0) & !issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit      <= 4'(CREDITS);
      issue       <= 1'b0;
      luma_next   <= 1'b0;
      chroma_next <= 1'b0;
      stage_valid <= '0;
    end else begin
      credit      <= credit - 4'(read_request) + 4'(credit_return);
      issue       <= read_request;
      luma_next   <= issue;
      chroma_next <= luma_next;
      stage_valid <= {stage_valid[LAST-1:1], luma_next | chroma_next};
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      issue_sad0   <= sad0;
      issue_sad1   <= sad1;
      issue_parity <= read_parity;
    end
  end

  // datapath clock runs while a sample is in flight
  assign datapath_enable = luma_next | chroma_next | (|stage_valid[LAST-1:1]) | !rst_n;

  mctf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // sample select and noise lookup
  always_comb begin
    source_select = chroma_next ? read_data[19:10] : read_data[9:0];
    pred0_select  = chroma_next ? read_data[39:30] : read_data[29:20];
    pred1_select  = chroma_next ? read_data[59:50] : read_data[49:40];
    parity        = chroma_next ? lookup_parity : issue_parity;
    plane_select  = chroma_next ? {parity, !parity} : 2'd0;
    case (plane_select)
      2'd1:    noise_group = noise_inv_table[383:192];
      2'd2:    noise_group = noise_inv_table[575:384];
      default: noise_group = noise_inv_table[191:0];
    endcase
  end

  // the chroma sample keeps the error and parity of its luma sample
  always_ff @(posedge datapath_clk) begin
    stage_source[1] <= source_select;
    stage_plane[1]  <= plane_select;
    stage_flags[1]  <= read_data[63:60];
    stage_pred0[1]  <= pred0_select;
    stage_pred1[1]  <= pred1_select;
    lookup_inverse  <= noise_group[12*source_select[9:6] +: 12];
    lookup_parity   <= parity;
    if (!chroma_next) begin
      lookup_sad[0] <= issue_sad0;
      lookup_sad[1] <= issue_sad1;
    end
  end

  // pass-through fields
  always_ff @(posedge datapath_clk) begin
    for (int k = 2; k <= LAST; k++) begin
      stage_source[k] <= stage_source[k-1];
      stage_plane[k]  <= stage_plane[k-1];
      stage_flags[k]  <= stage_flags[k-1];
    end
    for (int k = 2; k <= 4; k++) begin
      stage_pred0[k] <= stage_pred0[k-1];
      stage_pred1[k] <= stage_pred1[k-1];
    end
  end

  // block and frame marks are reset, as they qualify the sample stream
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LAST; k++) begin
        stage_sob[k] <= 1'b0;
        stage_eof[k] <= 1'b0;
      end
    end else begin
      stage_sob[1] <= luma_next & read_data[62];
      stage_eof[1] <= chroma_next & read_data[61];
      for (int k = 2; k <= LAST; k++) begin
        stage_sob[k] <= stage_sob[k-1];
        stage_eof[k] <= stage_eof[k-1];
      end
    end
  end

  // error times inverse noise, in two 6-bit slices of the inverse
  always_ff @(posedge datapath_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 2; k++) begin
        partial[r][k] <= 23'(lookup_sad[r]) * 23'(lookup_inverse[6*k +: 6]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      error_scaled[r] = 29'(partial[r][0]) + (29'(partial[r][1]) << 6);
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int r = 0; r < 2; r++) begin
      index[r] <= (|error_scaled[r][28:22]) ? 6'd63 : error_scaled[r][21:16];
    end
  end

  // weight table
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      table_weight[r] = weight_table[7*index[r] +: 7];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int r = 0; r < 2; r++) begin
      weight[r] <= (table_weight[r] > 7'd64) ? 7'd64 : table_weight[r];
    end
  end

  // weighted sum, a weight of 64 is a shift
  always_ff @(posedge datapath_clk) begin
    product[0] <= weight[0][6] ? {1'b0, stage_pred0[4], 6'd0} : 17'(weight[0][5:0]) * 17'(stage_pred0[4]);
    product[1] <= weight[1][6] ? {1'b0, stage_pred1[4], 6'd0} : 17'(weight[1][5:0]) * 17'(stage_pred1[4]);
    divisor    <= 8'd64 + 8'(weight[0]) + 8'(weight[1]);
  end

  mctf_filter_reciprocal u_reciprocal (
    .divisor   (divisor),
    .reciprocal(reciprocal_table)
  );

  always_ff @(posedge datapath_clk) begin
    numerator  <= 18'({stage_source[5], 6'd0}) + 18'(product[0]) + 18'(product[1]);
    reciprocal <= reciprocal_table;
  end

  // numerator times reciprocal in three 6-bit slices. bit 18 is set only for
  // a divisor of 64, where the reciprocal is exactly 2^18, so it is a shift.
  always_ff @(posedge datapath_clk) begin
    scaled_low    <= 24'(numerator) * 24'(reciprocal[5:0]);
    scaled_middle <= 24'(numerator) * 24'(reciprocal[11:6]);
    scaled_high   <= reciprocal[18] ? {1'b0, numerator, 6'd0} : 25'(numerator) * 25'(reciprocal[17:12]);
  end

  // rounding enters with the low sum
  always_ff @(posedge datapath_clk) begin
    sum_low  <= 31'(scaled_low) + (31'(scaled_middle) << 6) + 31'(1 << 23);
    sum_high <= scaled_high;
  end

  assign total = 38'(sum_low) + (38'(sum_high) << 12);

  always_ff @(posedge datapath_clk) begin
    result <= (|total[37:34]) ? 10'd1023 : total[33:24];
  end

  assign sample_valid    = stage_valid[LAST];
  assign sample_plane    = stage_plane[LAST];
  assign sample_source   = stage_source[LAST];
  assign sample_denoised = result;
  assign sample_flags    = stage_flags[LAST];
  assign sample_sob      = stage_sob[LAST];
  assign sample_eof      = stage_eof[LAST];

endmodule
