module mctf_pred_address (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         job_valid,
  input  logic         job_plane,
  input  logic         job_first,
  input  logic         job_last,
  input  logic [4:0]   pixel_x,
  input  logic [4:0]   pixel_y,
  input  logic [31:0]  vectors,
  input  logic         edge_left,
  input  logic         edge_right,
  input  logic         edge_top,
  input  logic         edge_bottom,
  input  logic [3:0]   block_quotient,
  input  logic [2:0]   block_remainder,
  input  logic         block_row_odd,
  output logic         issue_valid,
  output logic         issue_plane,
  output logic         issue_first,
  output logic         issue_last,
  output logic [3:0]   parity_need,
  output logic [11:0]  parity_column,
  output logic [31:0]  pair_row,
  output logic [15:0]  slot_pair,
  output logic [31:0]  slot_row,
  output logic [31:0]  sample_select,
  output logic [3:0]   phase_h,
  output logic [3:0]   phase_v
);

  // the whole pipeline holds while a job waits at the issue stage
  logic gated_clk;

  mctf_clock_gate u_gate (
    .clk        (clk),
    .enable     (advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // offsets from the block corner
  logic signed [6:0] offset_x [2];
  logic signed [6:0] offset_y [2];
  logic [1:0]        phase_x [2];
  logic [1:0]        phase_y [2];
  logic signed [7:0] vector_x [2];
  logic signed [7:0] vector_y [2];
  logic signed [7:0] step_x [2];
  logic signed [7:0] step_y [2];
  logic [6:0]        start_x;

  logic              a_valid;
  logic              a_plane;
  logic              a_first;
  logic              a_last;
  logic              a_parity;
  logic              a_left;
  logic              a_right;
  logic              a_top;
  logic              a_bottom;
  logic              a_row_odd;
  logic [2:0]        a_remainder;
  logic [3:0]        a_quotient_base;
  logic signed [6:0] a_offset_x [2];
  logic signed [6:0] a_offset_y [2];
  logic [1:0]        a_phase_x [2];
  logic [1:0]        a_phase_y [2];

  always_comb begin
    start_x = job_plane ? {3'b000, pixel_x[4:1]} : {2'b00, pixel_x};
    for (int r = 0; r < 2; r++) begin
      vector_x[r] = vectors[16*r +: 8];
      vector_y[r] = vectors[16*r + 8 +: 8];
      step_x[r]   = job_plane ? vector_x[r] >>> 3 : vector_x[r] >>> 2;
      step_y[r]   = vector_y[r] >>> 2;
      offset_x[r] = start_x + step_x[r][6:0] - 7'd1;
      offset_y[r] = {2'b00, pixel_y} + step_y[r][6:0] - 7'd1;
      phase_x[r]  = job_plane ? vector_x[r][2:1] : vector_x[r][1:0];
      phase_y[r]  = vector_y[r][1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= job_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    a_plane         <= job_plane;
    a_first         <= job_first;
    a_last          <= job_last;
    a_parity        <= pixel_x[0];
    a_left          <= edge_left;
    a_right         <= edge_right;
    a_top           <= edge_top;
    a_bottom        <= edge_bottom;
    a_row_odd       <= block_row_odd;
    a_remainder     <= block_remainder;
    a_quotient_base <= block_quotient - 4'd3;
    for (int r = 0; r < 2; r++) begin
      a_offset_x[r] <= offset_x[r];
      a_offset_y[r] <= offset_y[r];
      a_phase_x[r]  <= phase_x[r];
      a_phase_y[r]  <= phase_y[r];
    end
  end

  // edge repeat by clamping to the picture
  logic signed [6:0] column [2][4];
  logic signed [6:0] row [2][4];

  logic              b_valid;
  logic              b_plane;
  logic              b_first;
  logic              b_last;
  logic              b_parity;
  logic              b_row_odd;
  logic [2:0]        b_remainder;
  logic [3:0]        b_quotient_base;
  logic signed [6:0] b_column [2][4];
  logic signed [6:0] b_row [2][4];
  logic [1:0]        b_phase_x [2];
  logic [1:0]        b_phase_y [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        column[r][k] = a_offset_x[r] + 7'(k);
        if (a_left && column[r][k] < 0) begin
          column[r][k] = '0;
        end
        if (a_right && !a_plane && column[r][k] > 7'sd31) begin
          column[r][k] = 7'sd31;
        end
        if (a_right && a_plane && column[r][k] > 7'sd15) begin
          column[r][k] = 7'sd15;
        end
      end
      for (int j = 0; j < 4; j++) begin
        row[r][j] = a_offset_y[r] + 7'(j);
        if (a_top && row[r][j] < 0) begin
          row[r][j] = '0;
        end
        if (a_bottom && row[r][j] > 7'sd31) begin
          row[r][j] = 7'sd31;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_plane         <= a_plane;
    b_first         <= a_first;
    b_last          <= a_last;
    b_parity        <= a_parity;
    b_row_odd       <= a_row_odd;
    b_remainder     <= a_remainder;
    b_quotient_base <= a_quotient_base;
    for (int r = 0; r < 2; r++) begin
      b_phase_x[r] <= a_phase_x[r];
      b_phase_y[r] <= a_phase_y[r];
      for (int k = 0; k < 4; k++) begin
        b_column[r][k]  <= column[r][k];
        b_row[r][k]     <= row[r][k];
      end
    end
  end

  // sample index within the word row, counted from the word holding the block corner
  logic signed [6:0] position [2][4];
  logic [1:0]        pair [2][4];
  logic [3:0]        row_address [2][4];

  logic              c_valid;
  logic              c_plane;
  logic              c_first;
  logic              c_last;
  logic [3:0]        c_quotient_base;
  logic signed [6:0] c_position [2][4];
  logic [1:0]        c_pair [2][4];
  logic [3:0]        c_row_address [2][4];
  logic [1:0]        c_phase_x [2];
  logic [1:0]        c_phase_y [2];

  // the block row starts at 32 * by, so the ring row address takes by[0] in its top bit
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        position[r][k] = {4'b0000, b_remainder} + (b_plane ? {b_column[r][k][5:0], b_parity} : b_column[r][k]);
      end
      for (int j = 0; j < 4; j++) begin
        pair[r][j]        = b_row[r][j][1:0];
        row_address[r][j] = {b_row[r][j][5] ^ b_row_odd, b_row[r][j][4:2]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    c_plane         <= b_plane;
    c_first         <= b_first;
    c_last          <= b_last;
    c_quotient_base <= b_quotient_base;
    for (int r = 0; r < 2; r++) begin
      c_phase_x[r]     <= b_phase_x[r];
      c_phase_y[r]     <= b_phase_y[r];
      for (int k = 0; k < 4; k++) begin
        c_position[r][k]    <= position[r][k];
        c_pair[r][k]        <= pair[r][k];
        c_row_address[r][k] <= row_address[r][k];
      end
    end
  end

  // word column and slot; the bias of 18 keeps the dividend positive and
  // comes back as the 3 words taken from the quotient
  logic [6:0]        biased [2][4];
  logic [3:0]        word [2][4];
  logic [2:0]        slot [2][4];

  logic              d_valid;
  logic              d_plane;
  logic              d_first;
  logic              d_last;
  logic [3:0]        d_word [2][4];
  logic [2:0]        d_slot [2][4];
  logic [1:0]        d_pair [2][4];
  logic [3:0]        d_row_address [2][4];
  logic [1:0]        d_phase_x [2];
  logic [1:0]        d_phase_y [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        biased[r][k] = c_position[r][k] + 7'd18;
        word[r][k]   = c_quotient_base + 4'(biased[r][k] / 7'd6);
        slot[r][k]   = 3'(biased[r][k] % 7'd6);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    d_plane       <= c_plane;
    d_first       <= c_first;
    d_last        <= c_last;
    for (int r = 0; r < 2; r++) begin
      d_phase_x[r]     <= c_phase_x[r];
      d_phase_y[r]     <= c_phase_y[r];
      for (int k = 0; k < 4; k++) begin
        d_word[r][k]        <= word[r][k];
        d_slot[r][k]        <= slot[r][k];
        d_pair[r][k]        <= c_pair[r][k];
        d_row_address[r][k] <= c_row_address[r][k];
      end
    end
  end

  // needed words and capture selects
  // phase 3 is phase 1 with the samples mirrored
  logic [1:0]  need_column [2];
  logic [2:0]  column_address [2][2];
  logic [3:0]  pair_address [2][4];
  logic [1:0]  mirrored_pair [2][4];
  logic [3:0]  mirrored_row_address [2][4];
  logic [31:0] select_sample;
  logic [3:0]  mirrored_h;
  logic [3:0]  mirrored_v;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int parity = 0; parity < 2; parity++) begin
        need_column[r][parity]    = (d_word[r][0][0] == 1'(parity)) | (d_word[r][3][0] == 1'(parity));
        column_address[r][parity] = (d_word[r][0][0] == 1'(parity)) ? d_word[r][0][3:1] : d_word[r][3][3:1];
      end
      for (int q = 0; q < 4; q++) begin
        pair_address[r][q] = d_row_address[r][0];
        for (int j = 1; j < 4; j++) begin
          if (d_pair[r][j] == 2'(q)) begin
            pair_address[r][q] = d_row_address[r][j];
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (d_phase_x[r] == 2'd3) begin
          select_sample[16*r + 4*k +: 4] = {d_word[r][3-k][0], d_slot[r][3-k]};
        end else begin
          select_sample[16*r + 4*k +: 4] = {d_word[r][k][0], d_slot[r][k]};
        end
        if (d_phase_y[r] == 2'd3) begin
          mirrored_pair[r][k]        = d_pair[r][3-k];
          mirrored_row_address[r][k] = d_row_address[r][3-k];
        end else begin
          mirrored_pair[r][k]        = d_pair[r][k];
          mirrored_row_address[r][k] = d_row_address[r][k];
        end
      end
      mirrored_h[2*r +: 2] = (d_phase_x[r] == 2'd3) ? 2'd1 : d_phase_x[r];
      mirrored_v[2*r +: 2] = (d_phase_y[r] == 2'd3) ? 2'd1 : d_phase_y[r];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last  <= 1'b0;
    end else begin
      issue_valid <= d_valid;
      issue_last  <= d_valid & d_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_plane   <= d_plane;
    issue_first   <= d_first;
    sample_select <= select_sample;
    phase_h       <= mirrored_h;
    phase_v       <= mirrored_v;
    for (int r = 0; r < 2; r++) begin
      parity_need[2*r +: 2] <= need_column[r];
      for (int parity = 0; parity < 2; parity++) begin
        parity_column[6*r + 3*parity +: 3] <= column_address[r][parity];
      end
      for (int q = 0; q < 4; q++) begin
        pair_row[16*r + 4*q +: 4] <= pair_address[r][q];
        slot_pair[8*r + 2*q +: 2] <= mirrored_pair[r][q];
        slot_row[16*r + 4*q +: 4] <= mirrored_row_address[r][q];
      end
    end
  end

endmodule
