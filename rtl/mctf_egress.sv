module mctf_egress #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [1:0]  sample_plane,
  input  logic [9:0]  sample_denoised,
  input  logic [3:0]  sample_flags,
  output logic [31:0] dn_data,
  output logic        dn_valid,
  input  logic        dn_ready,
  output logic        credit_return
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [9:0]              luma_hold;
  logic                    beat_push;
  logic [23:0]             beat;
  logic [23:0]             beat_data;
  logic                    direct;
  logic                    load;
  logic                    push;
  logic                    pop;
  logic                    stored;

  logic [23:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;

  // pair luma and chroma of one pixel
  always_ff @(posedge clk) begin
    if (sample_valid & (sample_plane == 2'd0)) begin
      luma_hold <= sample_denoised;
    end
  end

  assign beat_push = sample_valid & (sample_plane != 2'd0);
  assign beat = {sample_flags, sample_denoised, luma_hold};

  // a new beat goes straight to the port register only when that register and
  // the fifo are empty, a decision made from registers alone. dn_ready then
  // reaches only the load enables of the port register, the read pointer, the
  // count and the credit flop, to fit its input budget.
  assign stored = (count != '0);
  assign direct = !dn_valid & !stored;
  assign load = !dn_valid | dn_ready;
  assign push = beat_push & !direct;
  assign pop = load & stored;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_data <= stored ? entry[read_pointer] : beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid      <= 1'b0;
      credit_return <= 1'b0;
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (load) begin
        dn_valid <= stored | (beat_push & direct);
      end
      credit_return <= dn_valid & dn_ready;
      count         <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(push);
    end
  end

  assign dn_data = {8'd0, beat_data};

endmodule
