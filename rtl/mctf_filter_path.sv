module mctf_filter_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [12:0]  frame_width,
  input  logic [12:0]  frame_height,
  input  logic [447:0] weight_table,
  input  logic [575:0] noise_inv_table,
  input  logic [31:0]  blk_data,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [31:0]  mv_data,
  input  logic         mv_sof,
  input  logic         mv_valid,
  output logic         mv_ready,
  output logic [2:0]   clamp_events,
  output logic         mvq_valid,
  input  logic         mvq_ready,
  output logic [31:0]  mvq_data,
  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [39:0]  pred_data,
  output logic [31:0]  dn_data,
  output logic         dn_valid,
  input  logic         dn_ready,
  output logic         smp_valid,
  output logic [1:0]   smp_plane,
  output logic [9:0]   smp_src,
  output logic [9:0]   smp_den,
  output logic         smp_sob,
  output logic         smp_eof,
  output logic         frame_start
);

  // the filter holds one credit for each fifo entry and one for the port register
  localparam int EGRESS_DEPTH = 8;

  logic        pred_arrival;
  logic        block_start_waiting;
  logic        vector_start_waiting;
  logic        src_valid;
  logic [23:0] src_data;
  logic        src_take;
  logic        write_valid;
  logic        write_buffer;
  logic [7:0]  write_address;
  logic [63:0] write_word;
  logic        strip_ready;
  logic        read_request;
  logic        read_buffer;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic [16:0] sad0;
  logic [16:0] sad1;
  logic        credit_return;
  logic [3:0]  sample_flags;

  mctf_blk_ingress u_blk_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .blk_data     (blk_data),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .pred_arrival (pred_arrival),
    .vector_start_waiting(vector_start_waiting),
    .block_start_waiting (block_start_waiting),
    .src_valid    (src_valid),
    .src_data     (src_data),
    .src_take     (src_take),
    .frame_start  (frame_start)
  );

  mctf_mv_ingress u_mv_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .mv_data      (mv_data),
    .mv_sof       (mv_sof),
    .mv_valid     (mv_valid),
    .mv_ready     (mv_ready),
    .clamp_events (clamp_events),
    .block_start_waiting (block_start_waiting),
    .vector_start_waiting(vector_start_waiting),
    .mvq_valid    (mvq_valid),
    .mvq_ready    (mvq_ready),
    .mvq_data     (mvq_data)
  );

  mctf_strip_buffers u_strip_buffers (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_arrival (pred_arrival),
    .src_valid    (src_valid),
    .src_data     (src_data),
    .src_take     (src_take),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_address(write_address),
    .write_word   (write_word),
    .strip_ready  (strip_ready),
    .read_request (read_request),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_data    (read_data)
  );

  mctf_error_unit u_error_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_address(write_address),
    .write_word   (write_word[59:0]),
    .select_buffer(read_buffer),
    .select_block (read_address[4:3]),
    .sad0         (sad0),
    .sad1         (sad1)
  );

  mctf_filter #(
    .CREDITS(EGRESS_DEPTH + 1)
  ) u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .weight_table   (weight_table),
    .noise_inv_table(noise_inv_table),
    .strip_ready    (strip_ready),
    .read_request   (read_request),
    .read_parity    (read_address[0]),
    .sad0           (sad0),
    .sad1           (sad1),
    .read_data      (read_data),
    .credit_return  (credit_return),
    .sample_valid   (smp_valid),
    .sample_plane   (smp_plane),
    .sample_source  (smp_src),
    .sample_denoised(smp_den),
    .sample_flags   (sample_flags),
    .sample_sob     (smp_sob),
    .sample_eof     (smp_eof)
  );

  mctf_egress #(
    .DEPTH(EGRESS_DEPTH)
  ) u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (smp_valid),
    .sample_plane   (smp_plane),
    .sample_denoised(smp_den),
    .sample_flags   (sample_flags),
    .dn_data        (dn_data),
    .dn_valid       (dn_valid),
    .dn_ready       (dn_ready),
    .credit_return  (credit_return)
  );

endmodule
