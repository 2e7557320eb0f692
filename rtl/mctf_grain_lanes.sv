module mctf_grain_lanes #(
  parameter int N_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic [207:0] window,
  input  logic         window_valid,
  input  logic         index_shift,
  input  logic [24:0]  index_first,
  input  logic [25:0]  index_second,
  input  logic         sum_shift,
  output logic [24:0]  sum
);

  localparam int GROUPS = (N_LANES + 3) / 4;

  logic [24:0] chain_first [N_LANES+1];
  logic [25:0] chain_second [N_LANES+1];
  logic [24:0] chain_sum [N_LANES+1];

  // the walker feeds the last lane, sums leave from lane 0
  assign chain_first[N_LANES]  = index_first;
  assign chain_second[N_LANES] = index_second;
  assign chain_sum[N_LANES]    = 25'd0;

  // one window register and one clock gate for every four lanes
  genvar g;
  genvar l;
  generate
    for (g = 0; g < GROUPS; g++) begin : g_group
      logic         group_clk;
      logic         index_clk;
      logic [207:0] group_window;
      logic         group_valid;

      mctf_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (active || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
      );

      mctf_clock_gate u_index_clock_gate (
        .clk        (clk),
        .enable     (index_shift || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (index_clk)
      );

      always_ff @(posedge group_clk) begin
        group_window <= window;
      end

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          group_valid <= 1'b0;
        end else begin
          group_valid <= window_valid;
        end
      end

      for (l = 4 * g; l < 4 * g + 4 && l < N_LANES; l++) begin : g_lane
        mctf_cov_lane u_lane (
          .clk            (group_clk),
          .index_clk      (index_clk),
          .rst_n          (rst_n),
          .window         (group_window),
          .window_valid   (group_valid),
          .index_first_in (chain_first[l+1]),
          .index_second_in(chain_second[l+1]),
          .index_first    (chain_first[l]),
          .index_second   (chain_second[l]),
          .sum_shift      (sum_shift),
          .sum_in         (chain_sum[l+1]),
          .sum            (chain_sum[l])
        );
      end
    end
  endgenerate

  assign sum = chain_sum[0];

endmodule
