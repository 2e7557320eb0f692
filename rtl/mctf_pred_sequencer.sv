module mctf_pred_sequencer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [12:0]   frame_width,
  input  logic [12:0]   frame_height,
  input  logic          mvq_valid,
  output logic          mvq_ready,
  input  logic [31:0]   mvq_data,
  input  logic          win_ready,
  input  logic [6:0]    win_bx,
  input  logic [6:0]    win_by,
  output logic          win_release,
  output logic [15:0]   rd_en,
  output logic [127:0]  rd_addr,
  input  logic [1023:0] rd_data,
  output logic          pred_valid,
  input  logic          pred_ready,
  output logic [39:0]   pred_data
);

  // strip vectors, double buffered
  logic [127:0] current_vectors;
  logic [127:0] next_vectors;
  logic [2:0]   next_count;
  logic         next_full;
  logic         strip_loaded;

  // job counters
  logic         advance;
  logic         emit;
  logic         plane;
  logic [4:0]   pixel_x;
  logic [4:0]   pixel_y;
  logic [6:0]   block_x;
  logic [6:0]   block_y;
  logic [3:0]   block_quotient;
  logic [2:0]   block_remainder;
  logic         last_column;
  logic         last_row;
  logic         strip_end;
  logic         block_end;
  logic [2:0]   remainder_step;

  assign next_full = next_count[2];
  assign mvq_ready = !next_full;
  assign emit      = advance & strip_loaded;
  assign strip_end = emit & plane & (pixel_x == 5'd31) & (pixel_y[2:0] == 3'd7);
  assign block_end = strip_end & (pixel_y == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_count   <= '0;
      strip_loaded <= 1'b0;
    end else begin
      if (strip_end || !strip_loaded) begin
        strip_loaded <= next_full;
        if (next_full) begin
          next_count <= '0;
        end
      end
      if (mvq_valid && mvq_ready) begin
        next_count <= next_count + 3'd1;
      end
    end
  end

  logic current_clk;

  mctf_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (((strip_end | !strip_loaded) & next_full) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_vectors <= next_vectors;
  end

  for (genvar v = 0; v < 4; v++) begin : next_vector
    logic        vector_clk;
    logic [31:0] held;

    mctf_clock_gate u_gate (
      .clk        (clk),
      .enable     ((mvq_valid & mvq_ready & (next_count[1:0] == 2'(v))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      held <= mvq_data;
    end

    assign next_vectors[32*v +: 32] = held;
  end

  // block raster over the frame, the same order the fetch side counts
  assign last_column    = ({1'b0, block_x} + 8'd1) == frame_width[12:5];
  assign last_row       = ({1'b0, block_y} + 8'd1) == frame_height[12:5];
  assign remainder_step = block_remainder + 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane           <= 1'b0;
      pixel_x         <= '0;
      pixel_y         <= '0;
      block_x         <= '0;
      block_y         <= '0;
      block_quotient  <= '0;
      block_remainder <= '0;
    end else if (emit) begin
      plane <= !plane;
      if (plane) begin
        pixel_x <= pixel_x + 5'd1;
        if (pixel_x == 5'd31) begin
          pixel_y <= pixel_y + 5'd1;
        end
      end
      if (block_end) begin
        if (last_column) begin
          block_x         <= '0;
          block_quotient  <= '0;
          block_remainder <= '0;
          block_y         <= last_row ? 7'd0 : block_y + 7'd1;
        end else begin
          // x = 32 * bx kept as 6 * quotient + remainder
          block_x <= block_x + 7'd1;
          if (remainder_step >= 3'd6) begin
            block_quotient  <= block_quotient + 4'd6;
            block_remainder <= remainder_step - 3'd6;
          end else begin
            block_quotient  <= block_quotient + 4'd5;
            block_remainder <= remainder_step;
          end
        end
      end
    end
  end

  // address pipeline
  logic         issue_valid;
  logic         issue_plane;
  logic         issue_first;
  logic         issue_last;
  logic [3:0]   parity_need;
  logic [11:0]  parity_column;
  logic [31:0]  pair_row;
  logic [15:0]  slot_pair;
  logic [31:0]  slot_row;
  logic [31:0]  sample_select;
  logic [3:0]   phase_h;
  logic [3:0]   phase_v;

  mctf_pred_address u_address (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .job_valid      (strip_loaded),
    .job_plane      (plane),
    .job_first      ((pixel_x == 5'd0) & (pixel_y == 5'd0)),
    .job_last       (plane & (pixel_x == 5'd31) & (pixel_y == 5'd31)),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .vectors        (current_vectors[32*pixel_x[4:3] +: 32]),
    .edge_left      (block_x == 7'd0),
    .edge_right     (last_column),
    .edge_top       (block_y == 7'd0),
    .edge_bottom    (last_row),
    .block_quotient (block_quotient),
    .block_remainder(block_remainder),
    .block_row_odd  (block_y[0]),
    .issue_valid    (issue_valid),
    .issue_plane    (issue_plane),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .parity_need    (parity_need),
    .parity_column  (parity_column),
    .pair_row       (pair_row),
    .slot_pair      (slot_pair),
    .slot_row       (slot_row),
    .sample_select  (sample_select),
    .phase_h        (phase_h),
    .phase_v        (phase_v)
  );

  // issue control
  // the counters leave a block long after its first job reaches the issue
  // stage, so they name that block for the window check
  logic       window_match;
  logic       issue;
  logic [2:0] credits;
  logic       credit_take;
  logic       credit_return;

  assign window_match  = win_ready & (win_bx == block_x) & (win_by == block_y);
  assign advance       = !(issue_valid & !issue_plane & ((credits == 3'd0) | (issue_first & !window_match)));
  assign issue         = issue_valid & advance;
  assign credit_take   = issue & !issue_plane;
  assign credit_return = pred_valid & pred_ready;

  // the release leaves one cycle ahead of the last read, which never waits, so
  // the next block issues without a gap. fetcher writes in that cycle still
  // yield to the read at the banks
  assign win_release = issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd5;
    end else begin
      credits <= credits - 3'(credit_take) + 3'(credit_return);
    end
  end

  // read and interpolation, one lane per reference
  logic [1:0] prediction_valid;
  logic [1:0] prediction_plane;
  logic [9:0] prediction [2];

  for (genvar r = 0; r < 2; r++) begin : reference
    logic         sample_valid;
    logic         sample_plane;
    logic [1:0]   sample_phase_h;
    logic [1:0]   sample_phase_v;
    logic [159:0] samples;

    mctf_ref_read u_read (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .issue         (issue),
      .issue_plane   (issue_plane),
      .issue_first   (issue_first),
      .parity_need   (parity_need[2*r +: 2]),
      .parity_column (parity_column[6*r +: 6]),
      .pair_row      (pair_row[16*r +: 16]),
      .slot_pair     (slot_pair[8*r +: 8]),
      .slot_row      (slot_row[16*r +: 16]),
      .sample_select (sample_select[16*r +: 16]),
      .phase_h       (phase_h[2*r +: 2]),
      .phase_v       (phase_v[2*r +: 2]),
      .rd_en         (rd_en[8*r +: 8]),
      .rd_addr       (rd_addr[64*r +: 64]),
      .rd_data       (rd_data[512*r +: 512]),
      .sample_valid  (sample_valid),
      .sample_plane  (sample_plane),
      .sample_phase_h(sample_phase_h),
      .sample_phase_v(sample_phase_v),
      .samples       (samples)
    );

    mctf_interp u_interp (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .sample_plane    (sample_plane),
      .sample_phase_h  (sample_phase_h),
      .sample_phase_v  (sample_phase_v),
      .samples         (samples),
      .prediction_valid(prediction_valid[r]),
      .prediction_plane(prediction_plane[r]),
      .prediction      (prediction[r])
    );
  end

  // pixel assembly, luma waits one cycle for its chroma
  logic [9:0] luma_prediction [2];
  logic       queue_write;

  assign queue_write = prediction_valid[0] & prediction_plane[0];

  always_ff @(posedge clk) begin
    if (prediction_valid[0] && !prediction_plane[0]) begin
      luma_prediction[0] <= prediction[0];
      luma_prediction[1] <= prediction[1];
    end
  end

  mctf_pred_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (queue_write),
    .write_data({prediction[1], luma_prediction[1], prediction[0], luma_prediction[0]}),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data (pred_data)
  );

endmodule
