module mctf_ref_fetcher (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sys_rst_n,
  input  logic            scan_en,

  input  logic            frame_start,
  input  logic [12:0]     frame_width,
  input  logic [12:0]     frame_height,
  input  logic [15:0]     ref_stride,
  input  logic [1:0][31:0] ref_luma_base,
  input  logic [1:0][31:0] ref_chroma_base,

  output logic            win_ready,
  output logic [6:0]      win_bx,
  output logic [6:0]      win_by,
  input  logic            win_release,

  input  logic [15:0]     rd_en,
  input  logic [127:0]    rd_addr,
  output logic [1023:0]   rd_data,

  output logic [31:0]     axi_araddr,
  output logic [7:0]      axi_arlen,
  output logic            axi_arvalid,
  input  logic            axi_arready,
  input  logic [255:0]    axi_rdata,
  input  logic [1:0]      axi_rresp,
  input  logic            axi_rlast,
  input  logic            axi_rvalid,
  output logic            axi_rready,

  output logic            axi_error,
  output logic            axi_error_sticky,
  output logic            fetch_busy
);

  logic         running;
  logic         frame_pending;
  logic [7:0]   blocks_wide;
  logic [7:0]   blocks_high;
  logic [15:0]  stride;
  logic [127:0] bases;
  logic [27:0]  block_row_offset;
  logic [27:0]  next_row_offset;

  logic [9:0]   word_column;
  logic [1:0]   phase;
  logic [7:0]   ready_count;
  logic         job_active;
  logic         job_whole;

  logic         release_block;
  logic         last_column;
  logic         last_row;
  logic         frame_begin;
  logic         whole_begin;
  logic         step_begin;
  logic         job_begin;
  logic         last_block;

  logic [3:0]   luma_first_offset;
  logic [3:0]   chroma_first_offset;
  logic [3:0]   last_offset;
  logic [9:0]   start_column;
  logic [9:0]   luma_first;
  logic [9:0]   chroma_first;

  logic         next_running;
  logic [6:0]   next_bx;
  logic [7:0]   next_ready_count;

  logic         job_start;
  logic [27:0]  job_row_offset;
  logic [6:0]   job_row_count;
  logic         job_last_row;
  logic [5:0]   job_row_start;
  logic [9:0]   job_luma_first;
  logic [9:0]   job_chroma_first;
  logic [9:0]   job_last;
  logic [3:0]   job_luma_words;
  logic [3:0]   job_chroma_words;
  logic [7:0]   job_lane_offset;
  logic         job_merge;
  logic         job_merge_wide;
  logic         job_done;

  logic         request_valid;
  logic [26:0]  request_address;
  logic [2:0]   request_length;
  logic         request_accept;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         ready_after_beat;
  logic         ready_without_beat;
  logic         draining;

  logic [3:0]   fill_valid;
  logic [3:0]   fill_read;
  logic [15:0]  fill_pair;
  logic [31:0]  fill_addr;
  logic [255:0] fill_data;
  logic [3:0]   fill_accept;
  logic [255:0] fill_rdata;

  // block sequence
  assign release_block = win_release & win_ready;
  assign last_column   = {1'b0, win_bx} + 8'd1 == blocks_wide;
  assign last_row      = {1'b0, win_by} + 8'd1 == blocks_high;
  assign frame_begin   = ~running & frame_pending & ~job_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
    end else begin
      frame_pending <= frame_start | (frame_pending & ~frame_begin);
    end
  end

  // register fields are sampled once a frame
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      blocks_wide <= frame_width[12:5];
      blocks_high <= frame_height[12:5];
      stride      <= ref_stride;
      bases       <= {ref_chroma_base[1], ref_chroma_base[0], ref_luma_base[1], ref_luma_base[0]};
    end
  end

  assign next_running = frame_begin | (running & ~(release_block & last_column & last_row));

  always_comb begin
    next_bx = win_bx;
    if (release_block) begin
      next_bx = last_column ? 7'd0 : win_bx + 7'd1;
    end
  end

  always_comb begin
    next_ready_count = ready_count;
    if (job_done) begin
      next_ready_count = job_whole ? ((blocks_wide == 8'd1) ? 8'd1 : 8'd2) : ready_count + 8'd1;
    end else if (release_block & last_column) begin
      next_ready_count = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      win_bx      <= '0;
      win_by      <= '0;
      ready_count <= '0;
      win_ready   <= 1'b0;
    end else begin
      running     <= next_running;
      win_bx      <= next_bx;
      ready_count <= next_ready_count;
      win_ready   <= next_running & ({1'b0, next_bx} < next_ready_count);
      if (release_block & last_column) begin
        win_by <= last_row ? 7'd0 : win_by + 7'd1;
      end
    end
  end

  // x = 32 bx = 6 word_column + 2 phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_column <= '0;
      phase       <= '0;
    end else if (release_block & last_column) begin
      word_column <= '0;
      phase       <= '0;
    end else if (release_block) begin
      word_column <= word_column + ((phase == 2'd2) ? 10'd6 : 10'd5);
      phase       <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // byte offset of the first window row, taken from the burst sequence of the row above
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      block_row_offset <= '0;
    end else if (release_block & last_column) begin
      block_row_offset <= next_row_offset;
    end
  end

  // whole window at a row start, then the new columns of the next block
  assign whole_begin = running & ~job_active & (ready_count == 8'd0);
  assign step_begin  = running & ~job_active & (ready_count != 8'd0)
                     & (ready_count < blocks_wide) & ({1'b0, win_bx} + 8'd1 == ready_count);
  assign job_begin   = whole_begin | step_begin;
  assign last_block  = ready_count + 8'd1 == blocks_wide;

  // word offsets from the block's word column: new luma columns x+47..x+78 and chroma samples
  // x+48..x+79, cut at x+63 or x+31 by the right frame edge
  always_comb begin
    luma_first_offset   = (phase == 2'd0) ? 4'd7 : 4'd8;
    chroma_first_offset = 4'd8;
    start_column        = word_column;
    if (whole_begin) begin
      luma_first_offset   = 4'd0;
      chroma_first_offset = 4'd0;
      start_column        = '0;
    end
  end

  always_comb begin
    if (whole_begin) begin
      last_offset = (blocks_wide == 8'd1) ? 4'd5 : ((blocks_wide == 8'd2) ? 4'd10 : 4'd13);
    end else if (last_block) begin
      last_offset = (phase == 2'd2) ? 4'd11 : 4'd10;
    end else begin
      last_offset = 4'd13;
    end
  end

  assign luma_first   = start_column + {6'b0, luma_first_offset};
  assign chroma_first = start_column + {6'b0, chroma_first_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start  <= 1'b0;
      job_active <= 1'b0;
    end else begin
      job_start  <= job_begin;
      job_active <= job_begin | (job_active & ~job_done);
    end
  end

  always_ff @(posedge clk) begin
    if (job_begin) begin
      job_whole        <= whole_begin;
      job_row_offset   <= block_row_offset;
      job_row_count    <= ((win_by == 7'd0) ? 7'd48 : 7'd64) - (last_row ? 7'd16 : 7'd0);
      job_row_start    <= (win_by == 7'd0) ? 6'd0 : {~win_by[0], 5'b10000};
      job_last_row     <= last_row;
      job_luma_first   <= luma_first;
      job_chroma_first <= chroma_first;
      job_last         <= start_column + {6'b0, last_offset};
      job_luma_words   <= last_offset - luma_first_offset + 4'd1;
      job_chroma_words <= last_offset - chroma_first_offset + 4'd1;
      job_merge        <= step_begin & ~last_block & (phase != 2'd2);
      job_merge_wide   <= phase == 2'd1;
      job_lane_offset  <= {bases[100:99] + chroma_first[1:0], bases[68:67] + chroma_first[1:0],
                           bases[36:35] + luma_first[1:0], bases[4:3] + luma_first[1:0]};
    end
  end

  assign fetch_busy = job_active | draining;

  mctf_fetch_bursts u_bursts (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_start       (job_start),
    .job_row_offset  (job_row_offset),
    .job_row_count   (job_row_count),
    .job_last_row    (job_last_row),
    .job_luma_first  (job_luma_first),
    .job_chroma_first(job_chroma_first),
    .job_last        (job_last),
    .stride          (stride),
    .bases           (bases),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_length  (request_length),
    .request_accept  (request_accept),
    .next_row_offset (next_row_offset)
  );

  mctf_axi_port u_axi_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .sys_rst_n         (sys_rst_n),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .request_valid     (request_valid),
    .request_address   (request_address),
    .request_length    (request_length),
    .request_accept    (request_accept),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .ready_after_beat  (ready_after_beat),
    .ready_without_beat(ready_without_beat),
    .draining          (draining),
    .axi_error         (axi_error),
    .axi_error_sticky  (axi_error_sticky)
  );

  mctf_fetch_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_start         (job_start),
    .job_row_start     (job_row_start),
    .job_row_count     (job_row_count),
    .job_luma_first    (job_luma_first[3:0]),
    .job_chroma_first  (job_chroma_first[3:0]),
    .job_luma_words    (job_luma_words),
    .job_chroma_words  (job_chroma_words),
    .job_lane_offset   (job_lane_offset),
    .job_merge         (job_merge),
    .job_merge_wide    (job_merge_wide),
    .job_done          (job_done),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .ready_after_beat  (ready_after_beat),
    .ready_without_beat(ready_without_beat),
    .fill_valid        (fill_valid),
    .fill_read         (fill_read),
    .fill_pair         (fill_pair),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .fill_accept       (fill_accept),
    .fill_rdata        (fill_rdata)
  );

  mctf_ref_banks u_banks (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .fill_valid (fill_valid),
    .fill_read  (fill_read),
    .fill_pair  (fill_pair),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_accept(fill_accept),
    .fill_rdata (fill_rdata)
  );

endmodule
