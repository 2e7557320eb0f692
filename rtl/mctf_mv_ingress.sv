module mctf_mv_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] frame_width,
  input  logic [12:0] frame_height,
  input  logic [31:0] mv_data,
  input  logic        mv_sof,
  input  logic        mv_valid,
  output logic        mv_ready,
  output logic [2:0]  clamp_events,
  input  logic        block_start_waiting,
  output logic        vector_start_waiting,
  output logic        mvq_valid,
  input  logic        mvq_ready,
  output logic [31:0] mvq_data
);

  localparam int DEPTH = 32;

  logic [31:0] beat_data;
  logic        beat_sof;
  logic        beat_valid;
  logic        ready_seen;
  logic        accepted;
  logic        start_seen;
  logic        keep;
  logic        discard;
  logic        discard_next;
  logic        beat_waiting;
  logic        drop_waiting;
  logic        start_together;

  logic [3:0]  vector_index;
  logic [6:0]  block_column;
  logic [6:0]  block_row;
  logic        frame_full;
  logic [3:0]  vector_index_next;
  logic [6:0]  block_column_next;
  logic [6:0]  block_row_next;
  logic        frame_full_next;
  logic        last_column;
  logic        last_row;
  logic        last_due_next;
  logic        frame_end_next;

  logic [6:0]  clamped [4];
  logic [3:0]  clamp_hit;
  logic [2:0]  clamp_total;

  logic [27:0] entry [DEPTH];
  logic [27:0] head;
  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer;
  logic [5:0]  count;
  logic [5:0]  count_next;
  logic        push;
  logic        pop;

  // port registers, nothing ahead of them
  always_ff @(posedge clk) begin
    beat_data  <= mv_data;
    beat_sof   <= mv_sof;
    beat_valid <= mv_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= mv_ready;
    end
  end

  assign accepted = beat_valid & ready_seen;
  assign start_seen = accepted & beat_sof;

  // a beat waits at the port when it was offered with ready low in the last cycle and ready
  // is still low, so the source holds it in this cycle and the next
  assign beat_waiting = beat_valid & !ready_seen & !mv_ready;

  // start beats are taken only together with the block ingress, at the same clock edge (see
  // the block ingress). this ingress waits with its start beat once it has taken the last
  // vector of the frame before, or while it drops vectors after a core reset, and only with
  // room in the queue
  assign vector_start_waiting = beat_waiting & beat_sof & (frame_full | discard)
                              & (count != 6'(DEPTH));
  assign start_together = vector_start_waiting & block_start_waiting;

  // after a core reset, drop vectors up to a start beat, one waiting beat at a time, so that a
  // start beat is never taken alone
  assign drop_waiting = beat_waiting & !beat_sof;
  assign keep = accepted & (!discard | beat_sof);
  assign discard_next = discard & !start_seen;

  // position of the next kept beat, to stop at the end of the frame
  assign last_column = ({1'b0, block_column} + 8'd1) == frame_width[12:5];
  assign last_row = ({1'b0, block_row} + 8'd1) == frame_height[12:5];

  always_comb begin
    vector_index_next = vector_index;
    block_column_next = block_column;
    block_row_next    = block_row;
    frame_full_next   = frame_full;
    if (keep) begin
      vector_index_next = vector_index + 4'd1;
      frame_full_next   = (vector_index == 4'd15) & last_column & last_row;
      if (vector_index == 4'd15) begin
        block_column_next = last_column ? 7'd0 : block_column + 7'd1;
        if (last_column) begin
          block_row_next = last_row ? 7'd0 : block_row + 7'd1;
        end
      end
    end
  end

  // block column and row never change in a cycle that leaves the index at 15
  assign last_due_next = (vector_index_next == 4'd15) & last_column & last_row;
  assign frame_end_next = frame_full_next | (last_due_next & mv_ready);

  // clamp, horizontal to 55 and vertical to 59 quarter-pel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [7:0] component;
      logic signed [7:0] limit;
      component = $signed(beat_data[8*k +: 8]);
      limit = (k % 2 == 0) ? 8'sd55 : 8'sd59;
      clamp_hit[k] = 1'b0;
      clamped[k] = component[6:0];
      if (component > limit) begin
        clamp_hit[k] = 1'b1;
        clamped[k] = limit[6:0];
      end else if (component < -limit) begin
        clamp_hit[k] = 1'b1;
        clamped[k] = 7'(-limit);
      end
    end
    clamp_total = 3'(clamp_hit[0]) + 3'(clamp_hit[1]) + 3'(clamp_hit[2]) + 3'(clamp_hit[3]);
  end

  // vector queue
  assign push = keep;
  assign pop = mvq_valid & mvq_ready;
  assign count_next = count + 6'(push) - 6'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {clamped[3], clamped[2], clamped[1], clamped[0]};
    end
  end

  // the beat that may arrive behind a ready cycle is counted in advance. after the last
  // vector of a frame ready stays low until the next start beats are taken together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard       <= 1'b1;
      vector_index  <= 4'd0;
      block_column  <= 7'd0;
      block_row     <= 7'd0;
      frame_full    <= 1'b0;
      mv_ready      <= 1'b0;
      clamp_events  <= 3'd0;
      count         <= 6'd0;
      read_pointer  <= 5'd0;
      write_pointer <= 5'd0;
    end else begin
      discard       <= discard_next;
      vector_index  <= vector_index_next;
      block_column  <= block_column_next;
      block_row     <= block_row_next;
      frame_full    <= frame_full_next;
      mv_ready      <= start_together
                     | (discard_next ? drop_waiting
                                     : ((count_next + 6'(mv_ready)) < 6'(DEPTH)) & !frame_end_next);
      clamp_events  <= keep ? clamp_total : 3'd0;
      count         <= count_next;
      read_pointer  <= read_pointer + 5'(pop);
      write_pointer <= write_pointer + 5'(push);
    end
  end

  assign head = entry[read_pointer];
  assign mvq_valid = (count != 6'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mvq_data[8*k +: 8] = {head[7*k + 6], head[7*k +: 7]};
    end
  end

endmodule
