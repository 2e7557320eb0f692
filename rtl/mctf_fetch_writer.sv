module mctf_fetch_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_start,
  input  logic [5:0]   job_row_start,
  input  logic [6:0]   job_row_count,
  input  logic [3:0]   job_luma_first,
  input  logic [3:0]   job_chroma_first,
  input  logic [3:0]   job_luma_words,
  input  logic [3:0]   job_chroma_words,
  input  logic [7:0]   job_lane_offset,
  input  logic         job_merge,
  input  logic         job_merge_wide,
  output logic         job_done,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         ready_after_beat,
  output logic         ready_without_beat,

  output logic [3:0]   fill_valid,
  output logic [3:0]   fill_read,
  output logic [15:0]  fill_pair,
  output logic [31:0]  fill_addr,
  output logic [255:0] fill_data,
  input  logic [3:0]   fill_accept,
  input  logic [255:0] fill_rdata
);

  // a burst of new columns holds at most four words for one side
  localparam int Depth = 4;

  logic        receiving;
  logic        pending;
  logic [6:0]  rows_left;
  logic [1:0]  unit;
  logic [5:0]  row;
  logic [3:0]  word_index;
  logic        first_beat;

  logic        beat_unit_end;
  logic [2:0]  beat_room;
  logic [3:0]  beat_mask;
  logic [3:0]  beat_merge;
  logic [3:0]  beat_column;

  logic [1:0]  advanced_unit;
  logic [3:0]  advanced_index;
  logic        current_unit_end;
  logic [2:0]  current_room;
  logic [3:0]  current_mask;
  logic [3:0]  current_merge;
  logic [3:0]  current_column;
  logic        advanced_unit_end;
  logic [2:0]  advanced_room;
  logic [3:0]  advanced_mask;
  logic [3:0]  advanced_merge;
  logic [3:0]  advanced_column;

  logic [3:0]  pair;
  logic [7:0]  lane_addr [4];
  logic        need_any [2];
  logic        need_two [2];
  logic [63:0] first_word [2];
  logic [63:0] second_word [2];
  logic [7:0]  first_addr [2];
  logic [7:0]  second_addr [2];
  logic        first_merge [2];
  logic        second_merge [2];

  logic        next_ref;
  logic [3:0]  crowded;
  logic [3:0]  crowded_by_beat;
  logic [3:0]  empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving  <= 1'b0;
      rows_left  <= '0;
      unit       <= '0;
      row        <= '0;
      word_index <= '0;
      first_beat <= 1'b1;
    end else if (job_start) begin
      receiving  <= 1'b1;
      rows_left  <= job_row_count;
      unit       <= '0;
      row        <= job_row_start;
      word_index <= '0;
      first_beat <= 1'b1;
    end else if (beat_valid) begin
      unit       <= advanced_unit;
      word_index <= advanced_index;
      first_beat <= beat_unit_end;
      if (beat_unit_end & (unit == 2'd3)) begin
        row       <= row + 6'd1;
        rows_left <= rows_left - 7'd1;
        receiving <= rows_left != 7'd1;
      end
    end
  end

  // lanes of the next beat are prepared a cycle ahead. They are stale in the cycle after a job start,
  // when no beat can arrive.
  assign advanced_unit  = beat_unit_end ? unit + 2'd1 : unit;
  assign advanced_index = beat_unit_end ? 4'd0 : word_index + {1'b0, beat_room};

  mctf_fetch_lanes u_current_lanes (
    .unit        (unit),
    .first_beat  (first_beat),
    .word_index  (word_index),
    .luma_first  (job_luma_first),
    .chroma_first(job_chroma_first),
    .luma_words  (job_luma_words),
    .chroma_words(job_chroma_words),
    .lane_offset (job_lane_offset),
    .merge       (job_merge),
    .unit_end    (current_unit_end),
    .room        (current_room),
    .mask        (current_mask),
    .merge_lane  (current_merge),
    .column      (current_column)
  );

  mctf_fetch_lanes u_advanced_lanes (
    .unit        (advanced_unit),
    .first_beat  (beat_unit_end),
    .word_index  (advanced_index),
    .luma_first  (job_luma_first),
    .chroma_first(job_chroma_first),
    .luma_words  (job_luma_words),
    .chroma_words(job_chroma_words),
    .lane_offset (job_lane_offset),
    .merge       (job_merge),
    .unit_end    (advanced_unit_end),
    .room        (advanced_room),
    .mask        (advanced_mask),
    .merge_lane  (advanced_merge),
    .column      (advanced_column)
  );

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_unit_end <= advanced_unit_end;
      beat_room     <= advanced_room;
      beat_mask     <= advanced_mask;
      beat_merge    <= advanced_merge;
      beat_column   <= advanced_column;
    end else begin
      beat_unit_end <= current_unit_end;
      beat_room     <= current_room;
      beat_mask     <= current_mask;
      beat_merge    <= current_merge;
      beat_column   <= current_column;
    end
  end

  assign pair = 4'b0001 << row[1:0];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_addr[l] = {row[5:2], unit[1], 3'((beat_column + 4'(l)) >> 1)};
  end

  // even words go to side 0, odd words to side 1, each in address order
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [1:0] low;
    logic [1:0] high;

    assign low             = {1'b0, 1'(s) ^ beat_column[0]};
    assign high            = {1'b1, 1'(s) ^ beat_column[0]};
    assign need_any[s]     = beat_mask[low] | beat_mask[high];
    assign need_two[s]     = beat_mask[low] & beat_mask[high];
    assign first_word[s]   = beat_mask[low] ? beat_data[64 * low +: 64] : beat_data[64 * high +: 64];
    assign second_word[s]  = beat_data[64 * high +: 64];
    assign first_addr[s]   = beat_mask[low] ? lane_addr[low] : lane_addr[high];
    assign second_addr[s]  = lane_addr[high];
    assign first_merge[s]  = beat_mask[low] ? beat_merge[low] : beat_merge[high];
    assign second_merge[s] = beat_merge[high];
  end

  // the beat after this one must find two free slots on each side before any write lands
  // rvalid only picks one of the two answers, in the port
  assign next_ref = beat_unit_end ? ~unit[0] : unit[0];

  assign ready_after_beat   = ~crowded_by_beat[{next_ref, 1'b0}] & ~crowded_by_beat[{next_ref, 1'b1}];
  assign ready_without_beat = ~crowded[{unit[0], 1'b0}] & ~crowded[{unit[0], 1'b1}];

  // word queue per reference and side, the head faces the banks
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam logic Ref = 1'(g / 2);
    localparam int Side = g % 2;

    logic        push_any;
    logic        push_two;
    logic        pop;
    logic        read_done;
    logic        capture;
    logic        head_ready;

    logic        valid [Depth];
    logic        stay [Depth];
    logic        first_here [Depth];
    logic        second_here [Depth];
    logic        merge [Depth];
    logic [7:0]  addr [Depth];
    logic [3:0]  pairs [Depth];
    logic [63:0] data [Depth];

    logic [2:0]  new_slots;
    logic [63:0] new_mask;
    logic [63:0] merged;

    // slot choice does not wait for rvalid, only the clock enables do
    assign push_any  = (unit[0] == Ref) & need_any[Side];
    assign push_two  = (unit[0] == Ref) & need_two[Side];
    assign pop       = fill_accept[g] & ~merge[0];
    assign read_done = fill_accept[g] & merge[0];

    // occupancy is a thermometer code
    always_comb begin
      for (int k = 0; k < Depth; k++) begin
        if (k + 1 < Depth) begin
          stay[k] = pop ? valid[k + 1] : valid[k];
        end else begin
          stay[k] = ~pop & valid[k];
        end
      end
      for (int k = 0; k < Depth; k++) begin
        first_here[k]  = push_any & ~stay[k] & ((k == 0) | stay[(k + Depth - 1) % Depth]);
        second_here[k] = push_two & ~stay[k] & (k != 0) & ~stay[(k + Depth - 1) % Depth]
                       & ((k == 1) | stay[(k + Depth - 2) % Depth]);
      end
    end

    assign crowded[g]         = stay[Depth - 2];
    assign crowded_by_beat[g] = stay[Depth - 2] | first_here[Depth - 2] | second_here[Depth - 2];
    assign empty[g]           = ~valid[0];

    // merge the needed new samples into the old word read back
    assign new_slots = {1'b0, job_merge_wide, 1'b0} + {2'b0, addr[0][3]} + 3'd1;

    for (genvar k = 0; k < 6; k++) begin : g_sample
      assign new_mask[10 * k +: 10] = {10{k < new_slots}};
    end
    assign new_mask[63:60] = 4'hf;

    assign merged = (data[0] & new_mask) | (fill_rdata[64 * g +: 64] & ~new_mask);

    // the bank request comes straight from a register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture    <= 1'b0;
        head_ready <= 1'b0;
      end else begin
        capture    <= read_done;
        head_ready <= (stay[0] | (beat_valid & first_here[0])) & ~read_done;
      end
    end

    for (genvar k = 0; k < Depth; k++) begin : g_slot
      logic        shift;
      logic        take;
      logic        load;
      logic        slot_clk;
      logic        above_merge;
      logic [7:0]  above_addr;
      logic [3:0]  above_pair;
      logic [63:0] above_data;
      logic [7:0]  slot_addr;
      logic [3:0]  slot_pair;
      logic [63:0] slot_data;

      if (k + 1 < Depth) begin : g_above
        assign shift       = pop & valid[k + 1];
        assign above_merge = merge[k + 1];
        assign above_addr  = addr[k + 1];
        assign above_pair  = pairs[k + 1];
        assign above_data  = data[k + 1];
      end else begin : g_top
        assign shift       = 1'b0;
        assign above_merge = 1'b0;
        assign above_addr  = '0;
        assign above_pair  = '0;
        assign above_data  = '0;
      end

      // a slot that takes a word never shifts in the same cycle
      assign take = beat_valid & (first_here[k] | second_here[k]);

      if (k == 0) begin : g_head
        assign load = take | shift | capture;
      end else begin : g_body
        assign load = take | shift;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[k] <= 1'b0;
          merge[k] <= 1'b0;
        end else begin
          valid[k] <= stay[k] | take;
          if (take) begin
            merge[k] <= first_here[k] ? first_merge[Side] : second_merge[Side];
          end else if (shift) begin
            merge[k] <= above_merge;
          end else if (read_done & (k == 0)) begin
            merge[k] <= 1'b0;
          end
        end
      end

      mctf_clock_gate u_slot_clock_gate (
        .clk        (clk),
        .enable     (load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      if (k == 0) begin : g_head_data
        always_ff @(posedge slot_clk) begin
          if (first_here[k]) begin
            slot_addr <= first_addr[Side];
            slot_pair <= pair;
            slot_data <= first_word[Side];
          end else if (capture) begin
            slot_data <= merged;
          end else begin
            slot_addr <= above_addr;
            slot_pair <= above_pair;
            slot_data <= above_data;
          end
        end
      end else begin : g_body_data
        always_ff @(posedge slot_clk) begin
          if (first_here[k]) begin
            slot_addr <= first_addr[Side];
            slot_pair <= pair;
            slot_data <= first_word[Side];
          end else if (second_here[k]) begin
            slot_addr <= second_addr[Side];
            slot_pair <= pair;
            slot_data <= second_word[Side];
          end else begin
            slot_addr <= above_addr;
            slot_pair <= above_pair;
            slot_data <= above_data;
          end
        end
      end

      assign addr[k]  = slot_addr;
      assign pairs[k] = slot_pair;
      assign data[k]  = slot_data;
    end

    assign fill_valid[g]           = head_ready;
    assign fill_read[g]            = merge[0];
    assign fill_pair[4 * g +: 4]   = pairs[0];
    assign fill_addr[8 * g +: 8]   = addr[0];
    assign fill_data[64 * g +: 64] = data[0];
  end

  // job completes once every word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= pending & ~receiving & (empty == 4'hf);
      pending  <= job_start | (pending & ~(~receiving & (empty == 4'hf)));
    end
  end

endmodule
