module mctf_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic         sample_plane,
  input  logic [1:0]   sample_phase_h,
  input  logic [1:0]   sample_phase_v,
  input  logic [159:0] samples,
  output logic         prediction_valid,
  output logic         prediction_plane,
  output logic [9:0]   prediction
);

  logic [3:0]  valid;
  logic [3:0]  plane;
  logic [1:0]  phase_v [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    plane      <= {plane[2:0], sample_plane};
    phase_v[0] <= sample_phase_v;
    phase_v[1] <= phase_v[0];
  end

  assign prediction_valid = valid[3];
  assign prediction_plane = plane[3];

  // horizontal pass, one carry-save tree per row
  logic [71:0] horizontal_sum_next;
  logic [71:0] horizontal_carry_next;
  logic [71:0] horizontal_sum;
  logic [71:0] horizontal_carry;
  logic [71:0] horizontal;

  for (genvar j = 0; j < 4; j++) begin : row
    logic [43:0] widened;

    for (genvar k = 0; k < 4; k++) begin : column
      assign widened[11*k +: 11] = {1'b0, samples[40*j + 10*k +: 10]};
    end

    mctf_interp_filter #(
      .WIDTH(11)
    ) u_horizontal (
      .phase        (sample_phase_h),
      .samples      (widened),
      .partial_sum  (horizontal_sum_next[18*j +: 18]),
      .partial_carry(horizontal_carry_next[18*j +: 18])
    );
  end

  always_ff @(posedge clk) begin
    horizontal_sum   <= horizontal_sum_next;
    horizontal_carry <= horizontal_carry_next;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      horizontal[18*j +: 18] <= horizontal_sum[18*j +: 18] + horizontal_carry[18*j +: 18];
    end
  end

  // vertical pass with the rounding constant in the tree
  logic [24:0] vertical_sum_next;
  logic [24:0] vertical_carry_next;
  logic [24:0] vertical_sum;
  logic [24:0] vertical_carry;
  logic [24:0] vertical_total;
  logic [12:0] vertical;

  mctf_interp_filter #(
    .WIDTH   (18),
    .ROUNDING(2048)
  ) u_vertical (
    .phase        (phase_v[1]),
    .samples      (horizontal),
    .partial_sum  (vertical_sum_next),
    .partial_carry(vertical_carry_next)
  );

  assign vertical_total = vertical_sum + vertical_carry;

  always_ff @(posedge clk) begin
    vertical_sum   <= vertical_sum_next;
    vertical_carry <= vertical_carry_next;
    vertical       <= vertical_total[24:12];
  end

  // clamp to 0..1023
  always_comb begin
    if (vertical[12]) begin
      prediction = '0;
    end else if (vertical[11:10] != 2'b00) begin
      prediction = '1;
    end else begin
      prediction = vertical[9:0];
    end
  end

endmodule
