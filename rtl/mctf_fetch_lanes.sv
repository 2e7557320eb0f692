module mctf_fetch_lanes (
  input  logic [1:0] unit,
  input  logic       first_beat,
  input  logic [3:0] word_index,
  input  logic [3:0] luma_first,
  input  logic [3:0] chroma_first,
  input  logic [3:0] luma_words,
  input  logic [3:0] chroma_words,
  input  logic [7:0] lane_offset,
  input  logic       merge,
  output logic       unit_end,
  output logic [2:0] room,
  output logic [3:0] mask,
  output logic [3:0] merge_lane,
  output logic [3:0] column
);

  logic [3:0] words;
  logic [3:0] first;
  logic [1:0] start_lane;
  logic [3:0] remaining;
  logic [4:0] lane_end;

  assign words      = unit[1] ? chroma_words : luma_words;
  assign first      = unit[1] ? chroma_first : luma_first;
  assign start_lane = first_beat ? lane_offset[2 * unit +: 2] : 2'd0;
  assign remaining  = words - word_index;
  assign room       = 3'd4 - {1'b0, start_lane};
  assign unit_end   = remaining <= {1'b0, room};
  assign lane_end   = {1'b0, remaining} + {3'b0, start_lane};

  // word column of lane 0, modulo 16
  assign column = first + word_index - {2'b0, start_lane};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign mask[l]       = (l >= start_lane) & (l < lane_end);
    assign merge_lane[l] = merge & unit_end & (l == lane_end - 5'd1);
  end

endmodule
