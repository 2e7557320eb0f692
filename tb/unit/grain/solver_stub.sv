module mctf_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         no_pick,
  input  logic [23:0]  count_threshold,
  input  logic [31:0]  pivot_min,
  output logic         cov_rd_en,
  output logic [1:0]   cov_rd_plane,
  output logic [7:0]   cov_rd_addr,
  input  logic [127:0] cov_rd_data,
  output logic         cov_wr_en,
  output logic [1:0]   cov_wr_plane,
  output logic [7:0]   cov_wr_addr,
  output logic [127:0] cov_wr_data,
  output logic         hist_rd_en,
  output logic [5:0]   hist_rd_addr,
  input  logic [63:0]  hist_rd_data,
  input  logic [591:0] prev_coef,
  input  logic [5:0]   prev_shift,
  input  logic [383:0] prev_scale,
  output logic [591:0] res_coef,
  output logic [5:0]   res_shift,
  output logic [383:0] res_scale,
  output logic [4:0]   res_status,
  output logic         busy,
  output logic         done
);

  localparam int READS   = 3 * 256 + 64;
  localparam int WRITES  = READS + 12;
  localparam int CHECKS  = WRITES + 12;

  logic [127:0] cov_words [3][256];
  logic [63:0]  hist_words [64];
  logic [591:0] seen_coef;
  logic [5:0]   seen_shift;
  logic [383:0] seen_scale;
  logic         seen_no_pick;
  logic [23:0]  seen_threshold;
  logic [31:0]  seen_pivot;
  int           runs;
  int           step;
  logic         cov_pending;
  logic [1:0]   cov_plane_pending;
  logic [7:0]   cov_addr_pending;
  logic         hist_pending;
  logic [5:0]   hist_addr_pending;
  logic         check_pending;
  logic [3:0]   check_index;
  int           scratch_errors;

  // reads every covariance word and every bin, writes and reads back words above the sums,
  // then publishes a pattern that names the run
  function automatic logic [127:0] scratch(input int k);
    return {4{32'(k * 32'h9e37_79b9 + runs)}};
  endfunction

  always_comb begin
    cov_rd_en    = busy && ((step < 768) || ((step >= WRITES) && (step < CHECKS)));
    cov_rd_plane = (step < 768) ? 2'(step / 256) : 2'((step - WRITES) / 4);
    cov_rd_addr  = (step < 768) ? 8'(step % 256) : 8'(200 + (step - WRITES) % 4);
    cov_wr_en    = busy && (step >= READS) && (step < WRITES);
    cov_wr_plane = 2'((step - READS) / 4);
    cov_wr_addr  = 8'(200 + (step - READS) % 4);
    cov_wr_data  = scratch(step - READS);
    hist_rd_en   = busy && (step >= 768) && (step < READS);
    hist_rd_addr = 6'(step - 768);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      step         <= 0;
      runs         <= 0;
      cov_pending  <= 1'b0;
      hist_pending <= 1'b0;
      check_pending  <= 1'b0;
      scratch_errors <= 0;
    end else begin
      done         <= 1'b0;
      cov_pending  <= cov_rd_en && (step < 768);
      check_pending <= cov_rd_en && (step >= WRITES);
      check_index   <= 4'(step - WRITES);
      if (check_pending && (cov_rd_data != scratch(int'(check_index)))) begin
        scratch_errors <= scratch_errors + 1;
      end
      hist_pending <= hist_rd_en;
      cov_plane_pending <= cov_rd_plane;
      cov_addr_pending  <= cov_rd_addr;
      hist_addr_pending <= hist_rd_addr;
      if (cov_pending) begin
        cov_words[cov_plane_pending][cov_addr_pending] <= cov_rd_data;
      end
      if (hist_pending) begin
        hist_words[hist_addr_pending] <= hist_rd_data;
      end
      if (start) begin
        busy           <= 1'b1;
        step           <= 0;
        seen_coef      <= prev_coef;
        seen_shift     <= prev_shift;
        seen_scale     <= prev_scale;
        seen_no_pick   <= no_pick;
        seen_threshold <= count_threshold;
        seen_pivot     <= pivot_min;
      end else if (busy) begin
        step <= step + 1;
        if (step == CHECKS + 4) begin
          busy <= 1'b0;
          done <= 1'b1;
          runs <= runs + 1;
          for (int n = 0; n < 74; n++) begin
            res_coef[8*n +: 8] <= 8'(n * 3 + (runs + 1) * 17);
          end
          for (int n = 0; n < 48; n++) begin
            res_scale[8*n +: 8] <= 8'(n * 5 + (runs + 1) * 29);
          end
          res_shift  <= 6'((runs + 1) * 13);
          res_status <= 5'((runs + 1) * 11);
        end
      end
    end
  end

endmodule
