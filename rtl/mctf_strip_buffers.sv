module mctf_strip_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pred_valid,
  output logic        pred_ready,
  input  logic [39:0] pred_data,
  output logic        pred_arrival,
  input  logic        src_valid,
  input  logic [23:0] src_data,
  output logic        src_take,
  output logic        write_valid,
  output logic        write_buffer,
  output logic [7:0]  write_address,
  output logic [63:0] write_word,
  output logic        strip_ready,
  input  logic        read_request,
  output logic        read_buffer,
  output logic [7:0]  read_address,
  output logic [63:0] read_data
);

  localparam int PRED_DEPTH = 4;

  logic [39:0] pred_entry [PRED_DEPTH];
  logic [1:0]  pred_read_pointer;
  logic [1:0]  pred_write_pointer;
  logic [2:0]  pred_count;
  logic [2:0]  pred_count_next;
  logic [7:0]  next_arrival;
  logic        last_held;
  logic        pair_write;
  logic [1:0]  full;
  logic        write_last;
  logic        read_last;
  logic        read_pending;
  logic        read_source;
  logic [63:0] macro_data [2];

  // prediction fifo
  assign pred_arrival = pred_valid & pred_ready;
  assign pred_count_next = pred_count + 3'(pred_arrival) - 3'(pair_write);

  // the last prediction of a strip is held while more than 3 words of the strip before are
  // unread, so the filter reads the last of them at most 4 cycles after the prediction arrives.
  // the last input beat follows its prediction by 2 cycles or more, so the strip is read at
  // most 3 cycles later than on its own 15-cycle path, which gives the 18 cycles
  assign next_arrival = write_address + 8'(pred_count) + 8'(pred_arrival);
  assign last_held = (next_arrival == 8'd255) & full[!write_buffer] & (read_address < 8'd253);

  always_ff @(posedge clk) begin
    if (pred_arrival) begin
      pred_entry[pred_write_pointer] <= pred_data;
    end
  end

  // join source and prediction into one strip word
  assign pair_write = src_valid & (pred_count != 3'd0) & !full[write_buffer];
  assign src_take = pair_write;
  assign write_valid = pair_write;
  assign write_word = {src_data[23:20], pred_entry[pred_read_pointer], src_data[19:0]};
  assign write_last = pair_write & (write_address == 8'd255);

  // ping-pong state, a strip is full from its last write to its last read
  assign strip_ready = full[read_buffer];
  assign read_last = read_request & (read_address == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_ready         <= 1'b0;
      pred_count         <= 3'd0;
      pred_read_pointer  <= 2'd0;
      pred_write_pointer <= 2'd0;
      full               <= 2'b00;
      write_buffer       <= 1'b0;
      write_address      <= 8'd0;
      read_buffer        <= 1'b0;
      read_address       <= 8'd0;
      read_pending       <= 1'b0;
    end else begin
      pred_ready         <= (pred_count_next < 3'(PRED_DEPTH)) & !last_held;
      pred_count         <= pred_count_next;
      pred_read_pointer  <= pred_read_pointer + 2'(pair_write);
      pred_write_pointer <= pred_write_pointer + 2'(pred_arrival);
      if (write_last) begin
        full[write_buffer] <= 1'b1;
      end
      if (read_last) begin
        full[read_buffer] <= 1'b0;
      end
      write_buffer       <= write_buffer ^ write_last;
      write_address      <= write_address + 8'(pair_write);
      read_buffer        <= read_buffer ^ read_last;
      read_address       <= read_address + 8'(read_request);
      read_pending       <= read_request;
    end
  end

  // strip macros, clocks gated while idle
  for (genvar i = 0; i < 2; i++) begin : g_strip
    logic select_write;
    logic select_read;
    logic macro_enable;
    logic macro_clk;

    assign select_write = pair_write & (write_buffer == 1'(i));
    assign select_read = read_request & (read_buffer == 1'(i));
    assign macro_enable = select_write | select_read;

    mctf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (macro_enable | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (macro_clk)
    );

    mctf_sram_256x64 u_strip_buffer (
      .clk   (macro_clk),
      .enable(macro_enable),
      .write (select_write),
      .addr  (select_write ? write_address : read_address),
      .wdata (write_word),
      .rdata (macro_data[i])
    );
  end

  // read register, loaded only in the cycle after a read
  always_ff @(posedge clk) begin
    read_source <= read_buffer;
    if (read_pending) begin
      read_data <= macro_data[read_source];
    end
  end

endmodule
