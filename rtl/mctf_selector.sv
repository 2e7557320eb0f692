module mctf_selector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [1:0]   smp_plane,
  input  logic [9:0]   smp_src,
  input  logic [9:0]   smp_den,
  input  logic         smp_sob,
  input  logic         smp_eof,
  output logic         sample_valid,
  output logic [1:0]   sample_plane,
  output logic [4:0]   sample_x,
  output logic [4:0]   sample_y,
  output logic [7:0]   sample_residual,
  output logic         saturation,
  output logic         scoring,
  output logic         block_end,
  output logic [20:0]  block_score,
  output logic         block_eof,
  output logic [127:0] region_bins
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] MULTIPLY = 3'd1;
  localparam logic [2:0] BORROW   = 3'd2;
  localparam logic [2:0] SUBTRACT = 3'd3;
  localparam logic [2:0] ADD      = 3'd4;

  logic        entry_valid;
  logic [1:0]  entry_plane;
  logic [9:0]  entry_source;
  logic [9:0]  entry_denoised;
  logic        entry_sob;
  logic        entry_eof;

  logic        in_block;
  logic [10:0] next_index;
  logic [10:0] index;
  logic        accepted;
  logic [10:0] difference;
  logic        high_clamp;
  logic        low_clamp;
  logic [7:0]  residual;

  logic [10:0] sample_index;
  logic [9:0]  sample_source;
  logic        sample_eof;

  logic        luma;
  logic        chroma_blue;
  logic        chroma_red;
  logic        block_first;
  logic        block_last;

  logic [19:0] sum_luma;
  logic [19:0] square;
  logic        square_valid;
  logic        square_first;
  logic [9:0]  previous_luma;
  logic [10:0] step_difference;
  logic [9:0]  gradient_step;
  logic [29:0] sum_square;
  logic [19:0] sum_gradient;
  logic        last_seen;
  logic        last_eof;

  logic [2:0]  state;
  logic [4:0]  step;
  logic [19:0] multiplicand;
  logic [19:0] product_high;
  logic [19:0] product_low;
  logic [20:0] partial;
  logic [29:0] score_square;
  logic [14:0] score_gradient;
  logic        score_eof;
  logic        borrow;
  logic [19:0] variance;

  logic [15:0] luma_sum [4];
  logic [15:0] blue_sum [2];
  logic [15:0] red_sum [2];
  logic        region_start_luma;
  logic        region_start_chroma;
  logic        region_complete_luma;
  logic        region_complete_chroma;
  logic [15:0] luma_total;
  logic [15:0] blue_total;
  logic [15:0] red_total;
  logic [3:0]  mean_bins [32];

  // entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_plane    <= smp_plane;
    entry_source   <= smp_src;
    entry_denoised <= smp_den;
    entry_sob      <= smp_sob;
    entry_eof      <= smp_eof;
  end

  // position and residual
  always_comb begin
    index      = entry_sob ? 11'd0 : next_index;
    accepted   = entry_valid && (entry_sob || in_block);
    difference = {1'b0, entry_source} - {1'b0, entry_denoised};
    high_clamp = !difference[10] && (difference[9:7] != 3'b000);
    low_clamp  = difference[10] && (difference[9:7] != 3'b111);
    if (high_clamp) begin
      residual = 8'h7f;
    end else if (low_clamp) begin
      residual = 8'h80;
    end else begin
      residual = difference[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block     <= 1'b0;
      sample_valid <= 1'b0;
      saturation   <= 1'b0;
    end else begin
      if (accepted) begin
        in_block <= (index != 11'd2047);
      end
      sample_valid <= accepted;
      saturation   <= accepted && (high_clamp || low_clamp);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      next_index      <= index + 11'd1;
      sample_index    <= index;
      sample_plane    <= entry_plane;
      sample_source   <= entry_source;
      sample_residual <= residual;
      sample_eof      <= entry_eof;
    end
  end

  assign sample_x = sample_index[5:1];
  assign sample_y = sample_index[10:6];

  // luma statistics
  always_comb begin
    luma            = sample_valid && (sample_plane == 2'd0);
    chroma_blue     = sample_valid && (sample_plane == 2'd1);
    chroma_red      = sample_valid && (sample_plane == 2'd2);
    block_first     = (sample_index == 11'd0);
    block_last      = (sample_index == 11'd2047);
    step_difference = {1'b0, sample_source} - {1'b0, previous_luma};
  end

  always_ff @(posedge clk) begin
    if (luma) begin
      sum_luma      <= (block_first ? 20'd0 : sum_luma) + {10'd0, sample_source};
      previous_luma <= sample_source;
      square        <= sample_source * sample_source;
      square_first  <= block_first;
      if (sample_x == 5'd0) begin
        gradient_step <= 10'd0;
      end else if (step_difference[10]) begin
        gradient_step <= 10'd0 - step_difference[9:0];
      end else begin
        gradient_step <= step_difference[9:0];
      end
    end
    if (square_valid) begin
      sum_square   <= (square_first ? 30'd0 : sum_square) + {10'd0, square};
      sum_gradient <= (square_first ? 20'd0 : sum_gradient) + {10'd0, gradient_step};
    end
    last_eof <= sample_eof;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      last_seen    <= 1'b0;
    end else begin
      square_valid <= luma;
      last_seen    <= sample_valid && block_last;
    end
  end

  // score is (1024 s2 - s1 s1) >> 20 plus gradient >> 5, with s1 squared by shift and add
  assign partial = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 21'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      block_end <= 1'b0;
    end else begin
      block_end <= 1'b0;
      case (state)
        IDLE: begin
          if (last_seen) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (step == 5'd19) begin
            state <= BORROW;
          end
        end
        BORROW: begin
          state <= SUBTRACT;
        end
        SUBTRACT: begin
          state <= ADD;
        end
        default: begin
          state     <= IDLE;
          block_end <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step         <= 5'd0;
        product_high <= 20'd0;
        if (last_seen) begin
          multiplicand   <= sum_luma;
          product_low    <= sum_luma;
          score_square   <= sum_square;
          score_gradient <= sum_gradient[19:5];
          score_eof      <= last_eof;
        end
      end
      MULTIPLY: begin
        step         <= step + 5'd1;
        product_high <= partial[20:1];
        product_low  <= {partial[0], product_low[19:1]};
      end
      BORROW: begin
        borrow <= ({score_square[9:0], 10'd0} < product_low);
      end
      SUBTRACT: begin
        variance <= score_square[29:10] - product_high - {19'd0, borrow};
      end
      default: begin
        block_score <= {1'b0, variance} + {6'd0, score_gradient};
        block_eof   <= score_eof;
      end
    endcase
  end

  assign scoring = last_seen || (state != IDLE) || block_end;

  // region means, kept as bin indices
  always_comb begin
    region_start_luma      = (sample_x[2:0] == 3'd0) && (sample_y[2:0] == 3'd0);
    region_complete_luma   = (sample_x[2:0] == 3'd7) && (sample_y[2:0] == 3'd7);
    region_start_chroma    = (sample_x[3:1] == 3'd0) && (sample_y[2:0] == 3'd0);
    region_complete_chroma = (sample_x[3:1] == 3'd7) && (sample_y[2:0] == 3'd7);
    luma_total = (region_start_luma ? 16'd0 : luma_sum[sample_x[4:3]]) + {6'd0, sample_source};
    blue_total = (region_start_chroma ? 16'd0 : blue_sum[sample_x[4]]) + {6'd0, sample_source};
    red_total  = (region_start_chroma ? 16'd0 : red_sum[sample_x[4]]) + {6'd0, sample_source};
  end

  always_ff @(posedge clk) begin
    if (luma) begin
      luma_sum[sample_x[4:3]] <= luma_total;
      if (region_complete_luma) begin
        mean_bins[{1'b0, sample_y[4:3], sample_x[4:3]}] <= luma_total[15:12];
      end
    end
    if (chroma_blue) begin
      blue_sum[sample_x[4]] <= blue_total;
      if (region_complete_chroma) begin
        mean_bins[{2'b10, sample_y[4:3], sample_x[4]}] <= blue_total[15:12];
      end
    end
    if (chroma_red) begin
      red_sum[sample_x[4]] <= red_total;
      if (region_complete_chroma) begin
        mean_bins[{2'b11, sample_y[4:3], sample_x[4]}] <= red_total[15:12];
      end
    end
  end

  always_comb begin
    for (int region = 0; region < 32; region++) begin
      region_bins[4*region +: 4] = mean_bins[region];
    end
  end

endmodule
