module mctf_pred_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [39:0] write_data,
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [39:0] pred_data
);

  logic [39:0] entry [5];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;

  assign pop        = pred_valid & pred_ready;
  assign pred_valid = count != 3'd0;
  assign pred_data  = entry[read_pointer];

  // no full check, the sequencer holds one credit per entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'd4) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 3'(write) - 3'(pop);
    end
  end

  for (genvar e = 0; e < 5; e++) begin : slot
    logic        entry_clk;
    logic [39:0] held;

    mctf_clock_gate u_gate (
      .clk        (clk),
      .enable     ((write & (write_pointer == 3'(e))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_data;
    end

    assign entry[e] = held;
  end

endmodule
