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

  localparam int MULTIPLY_LATENCY  = 7;
  localparam int MULTIPLY_INTERVAL = 3;
  localparam int ADD_LATENCY       = 5;
  localparam int CONVERT_LATENCY   = 4;
  localparam int ROUND_LATENCY     = 2;
  localparam int VECTOR_WORDS      = 25;

  localparam logic [31:0] ONE = 32'h3F800000;

  // words above the sums hold l, four values to a word in column order
  localparam logic [7:0] LOWER_BASE = 8'd176;

  // element spacing
  // A pivot row element multiplies twice, the second time by its own first product, and the
  // multiplier accepts one operation every three cycles, so pivot row elements are one multiply
  // latency plus that interval apart. Chains are paced by the adder.
  localparam logic [3:0] PACE_PIVOT_ROW = 4'(MULTIPLY_LATENCY + MULTIPLY_INTERVAL - 1);
  localparam logic [3:0] PACE_CHAIN     = 4'(ADD_LATENCY - 1);
  localparam logic [3:0] PACE_BACKWARD  = 4'(ADD_LATENCY);

  // the first product of a row must not reach the adder before the converted sum, which
  // arrives three cycles after the read request plus the conversion latency
  localparam logic [3:0] PACE_FIRST = 4'(CONVERT_LATENCY + 3 - MULTIPLY_LATENCY);

  typedef enum logic [5:0] {
    IDLE,
    PLANE,
    PIVOT_ROTATE,
    PIVOT_ELEMENTS,
    PIVOT_WAIT,
    PIVOT_TEST,
    COLUMN_ROW,
    COLUMN_ELEMENTS,
    COLUMN_WAIT,
    COLUMN_WRITE,
    FORWARD_ROW,
    FORWARD_ELEMENTS,
    FORWARD_WAIT,
    FORWARD_DIVIDE,
    FORWARD_WRITE,
    BACKWARD_FETCH,
    BACKWARD_ROTATE,
    BACKWARD_ELEMENTS,
    BACKWARD_DRAIN,
    QUANTIZE_ROTATE,
    QUANTIZE_SCAN,
    QUANTIZE_REWIND,
    QUANTIZE_ISSUE,
    QUANTIZE_DRAIN,
    QUANTIZE_KEEP,
    SCALE_READ,
    SCALE_WAIT,
    SCALE_DATA,
    SCALE_DECIDE,
    SCALE_COUNT,
    SCALE_DIVIDE,
    SCALE_ROOT,
    SCALE_ROUND,
    SCALE_WRITE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    MULTIPLY_NONE,
    MULTIPLY_WEIGHT,
    MULTIPLY_PRODUCT,
    MULTIPLY_LOWER,
    MULTIPLY_SCALED,
    MULTIPLY_BACKWARD
  } multiply_kind_t;

  typedef enum logic [1:0] {
    ADD_NONE,
    ADD_CHAIN,
    ADD_BACKWARD
  } add_kind_t;

  typedef enum logic [1:0] {
    CONVERT_NONE,
    CONVERT_INIT,
    CONVERT_ENERGY,
    CONVERT_COUNT
  } convert_kind_t;

  typedef enum logic [1:0] {
    ROUND_NONE,
    ROUND_COEFFICIENT,
    ROUND_SCALE
  } round_kind_t;

  state_t      state;
  logic [1:0]  plane;
  logic [4:0]  taps_last;
  logic [4:0]  step;
  logic [4:0]  row;
  logic [4:0]  element;
  logic [3:0]  pace;
  logic [8:0]  entry;
  logic [8:0]  row_entry;
  logic [8:0]  lower_index;
  logic [8:0]  lower_count;
  logic        lower_loaded;
  logic        lower_request;
  logic [31:0] lower_value;
  logic [4:0]  pivot_position;
  logic [4:0]  weight_position;
  logic [5:0]  bin;
  logic        chain_empty;
  logic        chain_complete;
  logic [2:0]  exceed;
  logic [23:0] threshold_held;
  logic [31:0] pivot_min_held;
  logic [31:0] accumulator;
  logic [31:0] operand_hold;
  logic [23:0] count_hold;
  logic        scale_accept;
  logic        pivot_pass_held;

  assign taps_last = plane == 2'd0 ? 5'd23 : 5'd24;

  // datapath clock
  logic datapath_clock;

  mctf_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (busy || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (datapath_clock)
  );

  // arithmetic units
  logic        multiply_start;
  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic [31:0] multiply_result;
  logic [31:0] add_a;
  logic [31:0] add_result;
  logic        divide_start;
  logic [31:0] divide_a;
  logic [31:0] divide_b;
  logic        divide_busy;
  logic [31:0] divide_result;
  logic        root_start;
  logic        root_busy;
  logic [31:0] root_result;
  logic [47:0] convert_input;
  logic [31:0] convert_result;
  logic [31:0] round_value;
  logic [3:0]  round_shift;
  logic        round_unsigned;
  logic [7:0]  round_result;

  mctf_fp_mul u_multiply (
    .clk   (datapath_clock),
    .start (multiply_start),
    .a     (multiply_a),
    .b     (multiply_b),
    .result(multiply_result)
  );

  mctf_fp_add u_add (
    .clk     (datapath_clock),
    .a       (add_a),
    .b       (multiply_result),
    .subtract(1'b1),
    .result  (add_result)
  );

  mctf_fp_div u_divide (
    .clk   (datapath_clock),
    .rst_n (rst_n),
    .start (divide_start),
    .a     (divide_a),
    .b     (divide_b),
    .busy  (divide_busy),
    .result(divide_result)
  );

  mctf_fp_sqrt u_root (
    .clk   (datapath_clock),
    .rst_n (rst_n),
    .start (root_start),
    .a     (divide_result),
    .busy  (root_busy),
    .result(root_result)
  );

  mctf_fp_from_int u_convert (
    .clk   (datapath_clock),
    .value (convert_input),
    .result(convert_result)
  );

  mctf_fp_to_int u_round (
    .clk           (datapath_clock),
    .value         (round_value),
    .shift         (round_shift),
    .unsigned_range(round_unsigned),
    .result        (round_result)
  );

  // result tags
  multiply_kind_t multiply_kind [MULTIPLY_LATENCY];
  logic           multiply_last [MULTIPLY_LATENCY];
  add_kind_t      add_kind [ADD_LATENCY];
  logic           add_last [ADD_LATENCY];
  convert_kind_t  convert_kind [CONVERT_LATENCY + 1];
  round_kind_t    round_kind [ROUND_LATENCY];
  multiply_kind_t multiply_issue_kind;
  logic           multiply_issue_last;
  add_kind_t      add_issue_kind;
  convert_kind_t  convert_issue_kind;
  round_kind_t    round_issue_kind;

  logic multiply_weight_event;
  logic multiply_product_event;
  logic multiply_lower_event;
  logic multiply_scaled_event;
  logic multiply_backward_event;
  logic add_chain_event;
  logic add_backward_event;
  logic convert_init_event;
  logic convert_energy_event;
  logic convert_count_event;
  logic round_coefficient_event;
  logic round_scale_event;
  logic arithmetic_empty;
  logic round_empty;

  assign multiply_weight_event   = multiply_kind[MULTIPLY_LATENCY-1] == MULTIPLY_WEIGHT;
  assign multiply_product_event  = multiply_kind[MULTIPLY_LATENCY-1] == MULTIPLY_PRODUCT;
  assign multiply_lower_event    = multiply_kind[MULTIPLY_LATENCY-1] == MULTIPLY_LOWER;
  assign multiply_scaled_event   = multiply_kind[MULTIPLY_LATENCY-1] == MULTIPLY_SCALED;
  assign multiply_backward_event = multiply_kind[MULTIPLY_LATENCY-1] == MULTIPLY_BACKWARD;
  assign add_chain_event         = add_kind[ADD_LATENCY-1] == ADD_CHAIN;
  assign add_backward_event      = add_kind[ADD_LATENCY-1] == ADD_BACKWARD;
  assign convert_init_event      = convert_kind[CONVERT_LATENCY] == CONVERT_INIT;
  assign convert_energy_event    = convert_kind[CONVERT_LATENCY] == CONVERT_ENERGY;
  assign convert_count_event     = convert_kind[CONVERT_LATENCY] == CONVERT_COUNT;
  assign round_coefficient_event = round_kind[ROUND_LATENCY-1] == ROUND_COEFFICIENT;
  assign round_scale_event       = round_kind[ROUND_LATENCY-1] == ROUND_SCALE;

  always_comb begin
    arithmetic_empty = 1'b1;
    for (int i = 0; i < MULTIPLY_LATENCY; i++) begin
      if (multiply_kind[i] != MULTIPLY_NONE) arithmetic_empty = 1'b0;
    end
    for (int i = 0; i < ADD_LATENCY; i++) begin
      if (add_kind[i] != ADD_NONE) arithmetic_empty = 1'b0;
    end
    round_empty = 1'b1;
    for (int i = 0; i < ROUND_LATENCY; i++) begin
      if (round_kind[i] != ROUND_NONE) round_empty = 1'b0;
    end
  end

  // working store
  logic        pivot_shift;
  logic        pivot_write;
  logic [31:0] pivot_write_data;
  logic [31:0] pivot_head;
  logic        weight_shift;
  logic        weight_write;
  logic [31:0] weight_write_data;
  logic [31:0] weight_head;

  mctf_solver_ring #(.DEPTH(VECTOR_WORDS), .WIDTH(32)) u_pivot (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .shift     (pivot_shift),
    .write     (pivot_write),
    .write_data(pivot_write_data),
    .head      (pivot_head)
  );

  mctf_solver_ring #(.DEPTH(VECTOR_WORDS), .WIDTH(32)) u_weight (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .shift     (weight_shift),
    .write     (weight_write),
    .write_data(weight_write_data),
    .head      (weight_head)
  );

  // pivot test, ieee order with subnormals read as zero
  function automatic logic greater(input logic [31:0] x, input logic [31:0] y);
    logic [30:0]        magnitude_x;
    logic [30:0]        magnitude_y;
    logic signed [31:0] key_x;
    logic signed [31:0] key_y;
    logic               nan_x;
    logic               nan_y;
    magnitude_x = x[30:23] == 8'd0 ? 31'd0 : x[30:0];
    magnitude_y = y[30:23] == 8'd0 ? 31'd0 : y[30:0];
    nan_x       = magnitude_x > 31'h7F800000;
    nan_y       = magnitude_y > 31'h7F800000;
    key_x       = x[31] ? -$signed({1'b0, magnitude_x}) : $signed({1'b0, magnitude_x});
    key_y       = y[31] ? -$signed({1'b0, magnitude_y}) : $signed({1'b0, magnitude_y});
    return !nan_x && !nan_y && key_x > key_y;
  endfunction

  logic pivot_pass;

  assign pivot_pass = greater(accumulator, pivot_min_held) && greater(accumulator, 32'd0);

  // common shift, every |coef| * 2^s below 127.5
  logic [30:0] coefficient_magnitude;
  logic [3:0]  coefficient_shift;

  assign coefficient_magnitude = pivot_head[30:0];
  assign coefficient_shift     = !exceed[2] ? 4'd9 : !exceed[1] ? 4'd8 : !exceed[0] ? 4'd7 : 4'd6;

  // sequencing
  logic        pivot_rotate;
  logic        weight_rotate;
  logic [4:0]  pivot_target;
  logic        pivot_ready;
  logic        weight_ready;
  logic [4:0]  element_limit;
  logic        element_state;
  logic        element_issue;
  logic        multiply_final;
  logic        cov_request;
  logic [8:0]  cov_entry;
  logic        hist_request;
  logic        round_issue;
  logic        coefficient_shift_enable;
  logic        coefficient_write;
  logic        scale_shift_enable;
  logic        scale_write;
  logic        result_load;

  assign pivot_ready  = pivot_position == pivot_target;
  assign weight_ready = weight_position == 5'd0;

  always_comb begin
    pivot_rotate  = 1'b0;
    weight_rotate = 1'b0;
    pivot_target  = 5'd0;
    element_limit = step;
    case (state)
      PIVOT_ROTATE: begin
        pivot_rotate  = 1'b1;
        weight_rotate = 1'b1;
      end
      COLUMN_ROW, COLUMN_WAIT, COLUMN_WRITE: begin
        pivot_rotate  = 1'b1;
        weight_rotate = 1'b1;
      end
      COLUMN_ELEMENTS: begin
        pivot_rotate = 1'b1;
      end
      FORWARD_ROW: begin
        pivot_rotate  = 1'b1;
        weight_rotate = 1'b1;
        pivot_target  = row;
      end
      FORWARD_ELEMENTS: begin
        element_limit = row;
      end
      BACKWARD_FETCH: begin
        pivot_rotate = 1'b1;
        pivot_target = row;
      end
      BACKWARD_ROTATE: begin
        pivot_rotate = 1'b1;
      end
      BACKWARD_ELEMENTS: begin
        element_limit = row;
      end
      QUANTIZE_ROTATE, QUANTIZE_REWIND: begin
        pivot_rotate = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign element_state = state == PIVOT_ELEMENTS || state == COLUMN_ELEMENTS
                      || state == FORWARD_ELEMENTS || state == BACKWARD_ELEMENTS;
  assign element_issue = element_state && element != element_limit && pace == 4'd0 && lower_loaded;

  assign multiply_final = (state == COLUMN_WAIT && chain_complete && !divide_busy)
                       || (state == FORWARD_DIVIDE && !divide_busy);

  always_comb begin
    multiply_a          = lower_value;
    multiply_b          = weight_head;
    multiply_issue_kind = MULTIPLY_NONE;
    multiply_issue_last = 1'b0;
    if (multiply_weight_event) begin
      multiply_a          = multiply_result;
      multiply_b          = operand_hold;
      multiply_issue_kind = MULTIPLY_PRODUCT;
      multiply_issue_last = multiply_last[MULTIPLY_LATENCY-1];
    end else if (multiply_final) begin
      multiply_a          = accumulator;
      multiply_b          = divide_result;
      if (state == COLUMN_WAIT) begin
        multiply_issue_kind = MULTIPLY_LOWER;
      end else begin
        multiply_issue_kind = MULTIPLY_SCALED;
      end
    end else if (element_issue) begin
      multiply_issue_last = element == element_limit - 5'd1;
      case (state)
        PIVOT_ELEMENTS: begin
          multiply_b          = pivot_head;
          multiply_issue_kind = MULTIPLY_WEIGHT;
        end
        BACKWARD_ELEMENTS: begin
          multiply_b          = operand_hold;
          multiply_issue_kind = MULTIPLY_BACKWARD;
        end
        default: begin
          multiply_issue_kind = MULTIPLY_PRODUCT;
        end
      endcase
    end
  end

  always_comb begin
    add_a          = add_chain_event ? add_result : accumulator;
    add_issue_kind = ADD_NONE;
    if (multiply_backward_event) begin
      add_a          = pivot_head;
      add_issue_kind = ADD_BACKWARD;
    end else if (multiply_product_event) begin
      add_issue_kind = ADD_CHAIN;
    end
  end

  // ring control
  logic pivot_store;
  logic weight_store;

  assign pivot_store  = state == PIVOT_TEST && pivot_pass_held;
  assign weight_store = state == FORWARD_WAIT && chain_complete;

  assign pivot_shift = (pivot_rotate && !pivot_ready) || (element_issue && state == PIVOT_ELEMENTS)
                    || pivot_write || state == QUANTIZE_SCAN || state == QUANTIZE_ISSUE;
  assign pivot_write = pivot_store || multiply_scaled_event || add_backward_event;
  assign pivot_write_data = add_backward_event ? add_result
                          : multiply_scaled_event ? multiply_result : accumulator;

  assign weight_shift = (weight_rotate && !weight_ready) || weight_write
                     || (element_issue && (state == COLUMN_ELEMENTS || state == FORWARD_ELEMENTS));
  assign weight_write = multiply_weight_event || weight_store;
  assign weight_write_data = multiply_weight_event ? multiply_result : accumulator;

  // reads, divides, rounding
  always_comb begin
    cov_request = 1'b0;
    cov_entry   = entry;
    case (state)
      PIVOT_ROTATE: begin
        cov_request = pivot_ready && weight_ready;
        cov_entry   = row_entry;
      end
      COLUMN_ROW: cov_request = weight_ready;
      FORWARD_ROW: cov_request = pivot_ready && weight_ready;
      default: begin
      end
    endcase
  end

  assign hist_request = state == SCALE_READ;

  always_comb begin
    divide_start = 1'b0;
    divide_a     = ONE;
    divide_b     = accumulator;
    root_start   = state == SCALE_ROOT && !divide_busy;
    if (state == PIVOT_TEST && pivot_pass_held && step != taps_last) begin
      divide_start = 1'b1;
    end
    if (state == FORWARD_ROW && cov_request) begin
      divide_start = 1'b1;
      divide_b     = pivot_head;
    end
    if (state == SCALE_DIVIDE && convert_count_event) begin
      divide_start = 1'b1;
      divide_a     = accumulator;
      divide_b     = convert_result;
    end
  end

  always_comb begin
    round_issue      = 1'b0;
    round_issue_kind = ROUND_NONE;
    round_value      = pivot_head;
    round_shift      = coefficient_shift;
    round_unsigned   = 1'b0;
    if (state == QUANTIZE_ISSUE) begin
      round_issue      = 1'b1;
      round_issue_kind = ROUND_COEFFICIENT;
    end else if (state == SCALE_ROUND && !root_busy) begin
      round_issue      = 1'b1;
      round_issue_kind = ROUND_SCALE;
      round_value      = root_result;
      round_shift      = 4'd3;
      round_unsigned   = 1'b1;
    end
  end

  assign coefficient_write        = round_coefficient_event;
  assign coefficient_shift_enable = round_coefficient_event || state == QUANTIZE_KEEP;
  assign scale_write              = round_scale_event;
  assign scale_shift_enable       = round_scale_event || (state == SCALE_DECIDE && !scale_accept);

  assign scale_accept = count_hold >= threshold_held && count_hold != 24'd0;

  assign multiply_start = multiply_issue_kind != MULTIPLY_NONE;

  // tag pipelines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < MULTIPLY_LATENCY; i++) begin
        multiply_kind[i] <= MULTIPLY_NONE;
        multiply_last[i] <= 1'b0;
      end
      for (int i = 0; i < ADD_LATENCY; i++) begin
        add_kind[i] <= ADD_NONE;
        add_last[i] <= 1'b0;
      end
      for (int i = 0; i <= CONVERT_LATENCY; i++) begin
        convert_kind[i] <= CONVERT_NONE;
      end
      for (int i = 0; i < ROUND_LATENCY; i++) begin
        round_kind[i] <= ROUND_NONE;
      end
    end else begin
      multiply_kind[0] <= multiply_issue_kind;
      multiply_last[0] <= multiply_issue_last;
      for (int i = 1; i < MULTIPLY_LATENCY; i++) begin
        multiply_kind[i] <= multiply_kind[i-1];
        multiply_last[i] <= multiply_last[i-1];
      end
      add_kind[0] <= add_issue_kind;
      add_last[0] <= multiply_last[MULTIPLY_LATENCY-1];
      for (int i = 1; i < ADD_LATENCY; i++) begin
        add_kind[i] <= add_kind[i-1];
        add_last[i] <= add_last[i-1];
      end
      convert_kind[0] <= convert_issue_kind;
      for (int i = 1; i <= CONVERT_LATENCY; i++) begin
        convert_kind[i] <= convert_kind[i-1];
      end
      round_kind[0] <= round_issue_kind;
      for (int i = 1; i < ROUND_LATENCY; i++) begin
        round_kind[i] <= round_kind[i-1];
      end
    end
  end

  // memory reads
  logic cov_sum_read;
  logic cov_valid;
  logic cov_half;
  logic cov_half_valid;
  logic lower_read;
  logic lower_valid;

  assign cov_rd_plane = plane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_rd_en    <= 1'b0;
      cov_rd_addr  <= 8'd0;
      cov_half     <= 1'b0;
      cov_sum_read <= 1'b0;
      cov_valid    <= 1'b0;
      lower_read   <= 1'b0;
      lower_valid  <= 1'b0;
      hist_rd_en   <= 1'b0;
      hist_rd_addr <= 6'd0;
    end else begin
      cov_rd_en    <= cov_request || lower_request;
      cov_rd_addr  <= lower_request ? LOWER_BASE + lower_index[8:2] : cov_entry[8:1];
      cov_half     <= cov_entry[0];
      cov_sum_read <= cov_request;
      cov_valid    <= cov_sum_read;
      lower_read   <= lower_request;
      lower_valid  <= lower_read;
      hist_rd_en   <= hist_request;
      hist_rd_addr <= bin;
    end
  end

  always_ff @(posedge clk) begin
    cov_half_valid <= cov_half;
  end

  // one value of l per element, fetched after the previous element issues
  assign lower_request = element_state && element != element_limit && !lower_loaded && !lower_read
                      && !lower_valid;

  // l writes, gathered four to a word and flushed at the end of each column
  assign cov_wr_plane = plane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_wr_en   <= 1'b0;
      cov_wr_addr <= 8'd0;
    end else begin
      cov_wr_en <= multiply_lower_event && (lower_count[1:0] == 2'd3 || row == taps_last);
      if (multiply_lower_event) begin
        cov_wr_addr <= LOWER_BASE + lower_count[8:2];
      end
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (multiply_lower_event) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lower_count[1:0] == 2'(lane)) begin
          cov_wr_data[32*lane +: 32] <= multiply_result;
        end
      end
    end
  end

  // single port macro, sums kept until the plane ends, multiplier interval
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cov_rd_en && cov_wr_en));
      assert (!cov_wr_en || cov_wr_addr >= LOWER_BASE);
      if (multiply_start) begin
        for (int i = 0; i < MULTIPLY_INTERVAL - 1; i++) begin
          assert (multiply_kind[i] == MULTIPLY_NONE);
        end
      end
    end
  end

  always_comb begin
    convert_issue_kind = CONVERT_NONE;
    if (cov_valid) begin
      convert_issue_kind = CONVERT_INIT;
    end else if (state == SCALE_DECIDE && scale_accept) begin
      convert_issue_kind = CONVERT_ENERGY;
    end else if (state == SCALE_COUNT) begin
      convert_issue_kind = CONVERT_COUNT;
    end
  end

  // datapath registers
  always_ff @(posedge datapath_clock) begin
    if (cov_valid) begin
      convert_input <= cov_half_valid ? cov_rd_data[111:64] : cov_rd_data[47:0];
    end else if (state == SCALE_DATA) begin
      convert_input <= {8'd0, hist_rd_data[39:0]};
    end else if (state == SCALE_COUNT) begin
      convert_input <= {24'd0, count_hold};
    end

    if (state == SCALE_DATA) begin
      count_hold <= hist_rd_data[63:40];
    end

    if (add_chain_event) begin
      accumulator <= add_result;
    end else if (convert_init_event || convert_energy_event) begin
      accumulator <= convert_result;
    end

    // the lane index holds until the fetched value is used
    if (lower_valid) begin
      lower_value <= cov_rd_data[32*lower_index[1:0] +: 32];
    end

    if (element_issue && state == PIVOT_ELEMENTS) begin
      operand_hold <= lower_value;
    end else if (state == BACKWARD_FETCH && pivot_ready) begin
      operand_hold <= pivot_head;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      busy            <= 1'b0;
      done            <= 1'b0;
      plane           <= 2'd0;
      step            <= 5'd0;
      row             <= 5'd0;
      element         <= 5'd0;
      pace            <= 4'd0;
      entry           <= 9'd0;
      row_entry       <= 9'd0;
      lower_index     <= 9'd0;
      lower_count     <= 9'd0;
      lower_loaded    <= 1'b0;
      pivot_position  <= 5'd0;
      weight_position <= 5'd0;
      bin             <= 6'd0;
      chain_empty     <= 1'b0;
      chain_complete  <= 1'b0;
      pivot_pass_held <= 1'b0;
      exceed          <= 3'd0;
      threshold_held  <= 24'd0;
      pivot_min_held  <= 32'd0;
      res_shift       <= 6'd0;
      res_status      <= 5'd0;
    end else begin
      done <= 1'b0;

      // l[i][k] sits at column start c(k) plus i - k - 1
      if (!element_state) begin
        lower_index <= 9'(state == PIVOT_ROTATE ? step : row) - 9'd1;
      end else if (element_issue) begin
        lower_index <= lower_index + {4'd0, taps_last - 5'd1 - element};
      end
      if (state == PLANE) begin
        lower_count <= 9'd0;
      end else if (multiply_lower_event) begin
        lower_count <= lower_count + 9'd1;
      end
      if (element_issue) begin
        lower_loaded <= 1'b0;
      end else if (lower_valid) begin
        lower_loaded <= 1'b1;
      end
      if (pivot_shift) begin
        pivot_position <= pivot_position == 5'(VECTOR_WORDS - 1) ? 5'd0 : pivot_position + 5'd1;
      end
      if (weight_shift) begin
        weight_position <= weight_position == 5'(VECTOR_WORDS - 1) ? 5'd0 : weight_position + 5'd1;
      end

      if (cov_request) begin
        chain_complete <= 1'b0;
        chain_empty    <= (state == FORWARD_ROW ? row : step) == 5'd0;
      end else if ((convert_init_event && chain_empty) || (add_chain_event && add_last[ADD_LATENCY-1])) begin
        chain_complete <= 1'b1;
      end

      if (element_issue) begin
        element <= element + 5'd1;
        case (state)
          PIVOT_ELEMENTS: pace <= PACE_PIVOT_ROW;
          BACKWARD_ELEMENTS: pace <= PACE_BACKWARD;
          default: pace <= PACE_CHAIN;
        endcase
      end else if (pace != 4'd0) begin
        pace <= pace - 4'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            busy           <= 1'b1;
            threshold_held <= count_threshold;
            pivot_min_held <= pivot_min;
            res_shift      <= prev_shift;
            res_status     <= {4'd0, no_pick};
            plane          <= 2'd0;
            if (no_pick) begin
              state <= FINISH;
            end else begin
              state <= PLANE;
            end
          end
        end

        PLANE: begin
          step      <= 5'd0;
          row_entry <= 9'd0;
          state     <= PIVOT_ROTATE;
        end

        // pivot of column step from its own row
        PIVOT_ROTATE: begin
          if (cov_request) begin
            element <= 5'd0;
            pace    <= PACE_FIRST;
            state   <= PIVOT_ELEMENTS;
          end
        end

        PIVOT_ELEMENTS: begin
          if (element == step) state <= PIVOT_WAIT;
        end

        PIVOT_WAIT: begin
          pivot_pass_held <= pivot_pass;
          if (chain_complete) state <= PIVOT_TEST;
        end

        PIVOT_TEST: begin
          if (!pivot_pass_held) begin
            res_status[3'd1 + 3'(plane)] <= 1'b1;
            element                      <= 5'd0;
            state                        <= QUANTIZE_KEEP;
          end else if (step == taps_last) begin
            row   <= 5'd0;
            entry <= row_entry + 9'd1;
            state <= FORWARD_ROW;
          end else begin
            row   <= step + 5'd1;
            entry <= row_entry + 9'd1;
            state <= COLUMN_ROW;
          end
        end

        // rows below the pivot
        COLUMN_ROW: begin
          if (cov_request) begin
            element <= 5'd0;
            pace    <= PACE_FIRST;
            state   <= COLUMN_ELEMENTS;
          end
        end

        COLUMN_ELEMENTS: begin
          if (element == step) state <= COLUMN_WAIT;
        end

        COLUMN_WAIT: begin
          if (multiply_final) state <= COLUMN_WRITE;
        end

        COLUMN_WRITE: begin
          if (multiply_lower_event) begin
            if (row == taps_last) begin
              step      <= step + 5'd1;
              row_entry <= row_entry + 9'(taps_last) + 9'd1 - 9'(step);
              state     <= PIVOT_ROTATE;
            end else begin
              row   <= row + 5'd1;
              entry <= entry + 9'd1;
              state <= COLUMN_ROW;
            end
          end
        end

        // forward substitution and scaling by the pivots
        FORWARD_ROW: begin
          if (cov_request) begin
            element <= 5'd0;
            pace    <= PACE_FIRST;
            state   <= FORWARD_ELEMENTS;
          end
        end

        FORWARD_ELEMENTS: begin
          if (element == row) state <= FORWARD_WAIT;
        end

        FORWARD_WAIT: begin
          if (chain_complete) state <= FORWARD_DIVIDE;
        end

        FORWARD_DIVIDE: begin
          if (multiply_final) state <= FORWARD_WRITE;
        end

        FORWARD_WRITE: begin
          if (multiply_scaled_event) begin
            if (row == taps_last) begin
              state <= BACKWARD_FETCH;
            end else begin
              row   <= row + 5'd1;
              entry <= entry + 9'd1;
              state <= FORWARD_ROW;
            end
          end
        end

        // back substitution, one row of l at a time from the bottom
        BACKWARD_FETCH: begin
          if (pivot_ready) state <= BACKWARD_ROTATE;
        end

        BACKWARD_ROTATE: begin
          if (pivot_ready) begin
            element <= 5'd0;
            pace    <= 4'd0;
            state   <= BACKWARD_ELEMENTS;
          end
        end

        BACKWARD_ELEMENTS: begin
          if (element == row) state <= BACKWARD_DRAIN;
        end

        BACKWARD_DRAIN: begin
          if (arithmetic_empty) begin
            if (row == 5'd1) begin
              state <= QUANTIZE_ROTATE;
            end else begin
              row   <= row - 5'd1;
              state <= BACKWARD_FETCH;
            end
          end
        end

        // quantization
        QUANTIZE_ROTATE: begin
          if (pivot_ready) begin
            element <= 5'd0;
            exceed  <= 3'd0;
            state   <= QUANTIZE_SCAN;
          end
        end

        QUANTIZE_SCAN: begin
          if (coefficient_magnitude >= 31'h3E7F0000) exceed[2] <= 1'b1;
          if (coefficient_magnitude >= 31'h3EFF0000) exceed[1] <= 1'b1;
          if (coefficient_magnitude >= 31'h3F7F0000) exceed[0] <= 1'b1;
          element <= element + 5'd1;
          if (element == taps_last) state <= QUANTIZE_REWIND;
        end

        QUANTIZE_REWIND: begin
          if (pivot_ready) begin
            element <= 5'd0;
            state   <= QUANTIZE_ISSUE;
          end
        end

        QUANTIZE_ISSUE: begin
          element <= element + 5'd1;
          if (element == taps_last) state <= QUANTIZE_DRAIN;
        end

        QUANTIZE_DRAIN: begin
          if (round_empty) begin
            for (int field = 0; field < 3; field++) begin
              if (plane == 2'(field)) begin
                res_shift[2*field +: 2] <= 2'(coefficient_shift - 4'd6);
              end
            end
            if (plane == 2'd2) begin
              bin   <= 6'd0;
              state <= SCALE_READ;
            end else begin
              plane <= plane + 2'd1;
              state <= PLANE;
            end
          end
        end

        QUANTIZE_KEEP: begin
          element <= element + 5'd1;
          if (element == taps_last) begin
            if (plane == 2'd2) begin
              bin   <= 6'd0;
              state <= SCALE_READ;
            end else begin
              plane <= plane + 2'd1;
              state <= PLANE;
            end
          end
        end

        // scaling points
        SCALE_READ: state <= SCALE_WAIT;

        SCALE_WAIT: state <= SCALE_DATA;

        SCALE_DATA: state <= SCALE_DECIDE;

        SCALE_DECIDE: begin
          if (scale_accept) begin
            state <= SCALE_COUNT;
          end else begin
            res_status[4] <= 1'b1;
            if (bin == 6'd47) begin
              state <= FINISH;
            end else begin
              bin   <= bin + 6'd1;
              state <= SCALE_READ;
            end
          end
        end

        SCALE_COUNT: state <= SCALE_DIVIDE;

        SCALE_DIVIDE: begin
          if (convert_count_event) state <= SCALE_ROOT;
        end

        SCALE_ROOT: begin
          if (root_start) state <= SCALE_ROUND;
        end

        SCALE_ROUND: begin
          if (round_issue) state <= SCALE_WRITE;
        end

        SCALE_WRITE: begin
          if (round_scale_event) begin
            if (bin == 6'd47) begin
              state <= FINISH;
            end else begin
              bin   <= bin + 6'd1;
              state <= SCALE_READ;
            end
          end
        end

        FINISH: begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // published results
  // The previous values load in the cycle after start and during reset, which defines the outputs
  // without a reset term. The load is registered because it selects every result bit.
  logic coefficient_clock;
  logic scale_clock;

  always_ff @(posedge clk) begin
    result_load <= !rst_n || (state == IDLE && start);
  end

  mctf_clock_gate u_coefficient_gate (
    .clk        (clk),
    .enable     (result_load || coefficient_shift_enable),
    .test_enable(scan_en),
    .gated_clk  (coefficient_clock)
  );

  mctf_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (result_load || scale_shift_enable),
    .test_enable(scan_en),
    .gated_clk  (scale_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    if (result_load) begin
      res_coef <= prev_coef;
    end else begin
      res_coef <= {coefficient_write ? round_result : res_coef[7:0], res_coef[591:8]};
    end
  end

  always_ff @(posedge scale_clock) begin
    if (result_load) begin
      res_scale <= prev_scale;
    end else begin
      res_scale <= {scale_write ? round_result : res_scale[7:0], res_scale[383:8]};
    end
  end

endmodule
