module mctf_blk_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] blk_data,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic        pred_arrival,
  input  logic        vector_start_waiting,
  output logic        block_start_waiting,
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
  logic              start_seen;
  logic              keep;
  logic              discard;
  logic              discard_next;
  logic              start_due;
  logic              start_due_next;
  logic              beat_waiting;
  logic              drop_waiting;
  logic              start_together;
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

  assign accepted = beat_valid & ready_seen;
  assign start_seen = accepted & beat_data[20];

  // a beat waits at the port when it was offered with ready low in the last cycle and ready
  // is still low, so the source holds it in this cycle and the next
  assign beat_waiting = beat_valid & !ready_seen & !blk_ready;

  // start beats are taken only together with the vector ingress: both readies rise for one
  // cycle while both start beats wait, so both are taken at the same clock edge and no reset
  // of any kind can fall between them. the block waits with its start beat once the frame
  // before has ended, or while it drops beats after a core reset
  assign block_start_waiting = beat_waiting & beat_data[20] & (start_due | discard);
  assign start_together = block_start_waiting & vector_start_waiting;

  // after a core reset, drop beats up to a start beat, one waiting beat at a time, so that a
  // start beat is never taken alone
  assign drop_waiting = beat_waiting & !beat_data[20];
  assign keep = accepted & (!discard | beat_data[20]);
  assign discard_next = discard & !start_seen;

  // the start of a frame is taken once the frame before has ended, without waiting for its
  // prediction, and starts the reference fetch
  assign frame_start = keep & beat_data[20];
  assign start_due_next = (start_due | (keep & beat_data[21])) & !frame_start;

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
      start_due     <= 1'b0;
      surplus       <= 4'sd0;
      blk_ready     <= 1'b0;
      count         <= 3'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      discard       <= discard_next;
      start_due     <= start_due_next;
      surplus       <= surplus_next;
      if (discard_next) begin
        blk_ready <= start_together | drop_waiting;
      end else begin
        blk_ready <= start_together | (surplus_next > $signed({3'b000, blk_ready}));
      end
      count         <= count + 3'(push) - 3'(pop);
      read_pointer  <= read_pointer + 2'(pop);
      write_pointer <= write_pointer + 2'(push);
    end
  end

endmodule
