module mctf_blk_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] blk_data,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic        pred_arrival,
  output logic        src_valid,
  output logic [23:0] src_data,
  input  logic        src_take,
  output logic        frame_start
);

  localparam int DEPTH = 4;

  logic [23:0]       beat_data;
  logic              beat_valid;
  logic              ready_seen;
  logic              accepted;
  logic              keep;
  logic              discard;
  logic              discard_next;
  logic              start_held;
  logic signed [3:0] surplus;
  logic signed [3:0] surplus_next;

  logic [23:0]       entry [DEPTH];
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic [2:0]        count;
  logic              push;
  logic              pop;

  // port registers, nothing ahead of them
  always_ff @(posedge clk) begin
    beat_data  <= blk_data[23:0];
    beat_valid <= blk_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= blk_ready;
    end
  end

  // a start-of-frame beat starts the reference fetch on arrival, before it is accepted,
  // because the fetch of the first window is what lets it be accepted
  assign frame_start = beat_valid & beat_data[20] & !start_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else begin
      start_held <= beat_valid & beat_data[20];
    end
  end

  // drop beats until the first start of frame
  assign accepted = beat_valid & ready_seen;
  assign keep = accepted & (!discard | beat_data[20]);
  assign discard_next = discard & !(accepted & beat_data[20]);

  // skid fifo with bypass
  assign src_valid = (count != 3'd0) | keep;
  assign src_data = (count != 3'd0) ? entry[read_pointer] : beat_data;
  assign pop = src_take & (count != 3'd0);
  assign push = keep & ((count != 3'd0) | !src_take);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= beat_data;
    end
  end

  // ready is registered, so a beat may still arrive in the cycle after ready
  // falls. that beat is counted in advance, and beats are only taken while a
  // prediction is waiting for them, to keep the strip latency short.
  assign surplus_next = surplus + $signed({3'b000, pred_arrival}) - $signed({3'b000, keep});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard       <= 1'b1;
      surplus       <= 4'sd0;
      blk_ready     <= 1'b0;
      count         <= 3'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      discard       <= discard_next;
      surplus       <= surplus_next;
      blk_ready     <= discard_next | (surplus_next > $signed({3'b000, blk_ready}));
      count         <= count + 3'(push) - 3'(pop);
      read_pointer  <= read_pointer + 2'(pop);
      write_pointer <= write_pointer + 2'(push);
    end
  end

endmodule
