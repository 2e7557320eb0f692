module mctf_fetch_bursts (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [27:0]  job_row_offset,
  input  logic [6:0]   job_row_count,
  input  logic         job_last_row,
  input  logic [9:0]   job_luma_first,
  input  logic [9:0]   job_chroma_first,
  input  logic [9:0]   job_last,
  input  logic [15:0]  stride,
  input  logic [127:0] bases,

  output logic         request_valid,
  output logic [26:0]  request_address,
  output logic [2:0]   request_length,
  input  logic         request_accept,

  output logic [27:0]  next_row_offset
);

  logic        advance;

  logic        unit_busy;
  logic [6:0]  rows_left;
  logic [1:0]  unit;
  logic [27:0] row_offset;

  logic        base_valid;
  logic [16:0] base_low;
  logic [15:0] base_high;
  logic [11:0] base_offset_high;
  logic [9:0]  base_first;

  logic        row_valid;
  logic [31:0] row_address;
  logic [9:0]  row_first;

  logic        span_valid;
  logic [31:0] first_address;
  logic [31:0] last_address;
  logic [26:0] span_start;
  logic [19:0] span_end_page;
  logic [2:0]  span_end_beat;
  logic        span_split;

  logic        second_pending;
  logic [19:0] second_page;
  logic [2:0]  second_length;

  // one request at a time, so arready never reaches the address pipeline
  assign advance = ~request_valid & ~second_pending;

  // units: ref 0 luma, ref 1 luma, ref 0 chroma, ref 1 chroma for every row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_busy <= 1'b0;
      rows_left <= '0;
      unit      <= '0;
    end else if (job_start) begin
      unit_busy <= 1'b1;
      rows_left <= job_row_count;
      unit      <= '0;
    end else if (advance & unit_busy) begin
      unit <= unit + 2'd1;
      if (unit == 2'd3) begin
        rows_left <= rows_left - 7'd1;
        unit_busy <= rows_left != 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      row_offset <= job_row_offset;
    end else if (advance & unit_busy & (unit == 2'd3)) begin
      row_offset <= row_offset + {12'b0, stride};
    end
  end

  // window row 32 (16 in the top block row) is the first window row of the next block row
  always_ff @(posedge clk) begin
    if (advance & unit_busy & (unit == 2'd0) & (rows_left == (job_last_row ? 7'd16 : 7'd32))) begin
      next_row_offset <= row_offset;
    end
  end

  // base select and low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else if (advance) begin
      base_valid <= unit_busy;
    end
  end

  // the row address is added in two 16-bit halves over two stages
  always_ff @(posedge clk) begin
    if (advance) begin
      base_low         <= {1'b0, bases[32 * unit +: 16]} + {1'b0, row_offset[15:0]};
      base_high        <= bases[32 * unit + 16 +: 16];
      base_offset_high <= row_offset[27:16];
      base_first       <= unit[1] ? job_chroma_first : job_luma_first;
    end
  end

  // high half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_address <= {base_high + {4'b0, base_offset_high} + {15'b0, base_low[16]}, base_low[15:0]};
      row_first   <= base_first;
    end
  end

  // first and last word addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (advance) begin
      span_valid <= row_valid;
    end
  end

  assign first_address = row_address + {19'b0, row_first, 3'b0};
  assign last_address  = row_address + {19'b0, job_last, 3'b0};

  always_ff @(posedge clk) begin
    if (advance) begin
      span_start    <= first_address[31:5];
      span_end_page <= last_address[31:12];
      span_end_beat <= last_address[7:5];
    end
  end

  // 4 kB page split
  // a burst has at most 5 beats, so three length bits are enough
  assign span_split = span_start[26:7] != span_end_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      second_pending <= 1'b0;
    end else if (request_accept) begin
      request_valid <= 1'b0;
    end else if (second_pending & ~request_valid) begin
      request_valid  <= 1'b1;
      second_pending <= 1'b0;
    end else if (advance & span_valid) begin
      request_valid  <= 1'b1;
      second_pending <= span_split;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending & ~request_valid) begin
      request_address <= {second_page, 7'b0};
      request_length  <= second_length;
    end else if (advance & span_valid) begin
      request_address <= span_start;
      request_length  <= span_split ? ~span_start[2:0] : span_end_beat - span_start[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance & span_valid) begin
      second_page   <= span_end_page;
      second_length <= span_end_beat;
    end
  end

endmodule
