module mctf_mv_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] mv_data,
  input  logic        mv_sof,
  input  logic        mv_valid,
  output logic        mv_ready,
  output logic [2:0]  clamp_events,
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
  logic        keep;
  logic        discard;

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

  // drop vectors until the first of a frame
  assign accepted = beat_valid & ready_seen;
  assign keep = accepted & (!discard | beat_sof);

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

  // the beat that may arrive behind a ready cycle is counted in advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard       <= 1'b1;
      mv_ready      <= 1'b0;
      clamp_events  <= 3'd0;
      count         <= 6'd0;
      read_pointer  <= 5'd0;
      write_pointer <= 5'd0;
    end else begin
      discard       <= discard & !(accepted & beat_sof);
      mv_ready      <= (count_next + 6'(mv_ready)) < 6'(DEPTH);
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
