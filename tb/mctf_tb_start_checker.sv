`timescale 1ns/1ps

module mctf_tb_start_checker
  import mctf_tb_pkg::*;
(
  input  logic   enable,
  input  logic   clk,
  input  longint cycle,
  input  logic   core_in_reset,
  input  logic   core_seen_running,
  input  logic   blk_sof,
  input  logic   blk_eof,
  input  logic   blk_valid,
  input  logic   blk_ready,
  input  logic   mv_sof,
  input  logic   mv_valid,
  input  logic   mv_ready,
  input  logic   dn_valid,
  input  logic   dn_ready
);

  localparam int QUEUE_DEPTH = 32;
  localparam int TAKE_DELAY = 2;
  localparam int BLOCK = 0;
  localparam int VECTOR = 1;

  int errors = 0;
  int pairs = 0;
  int timed = 0;
  int timed_after_eof = 0;
  int back_to_back = 0;

  // per stream, block then vector
  bit     held [2] = '{0, 0};
  bit     running [2] = '{0, 0};
  longint last_take [2] = '{-1, -1};
  longint offer [2] = '{-1, -1};
  bit     offer_timed [2] = '{0, 0};
  longint offer_after [2] = '{-1, -1};
  longint offer_bound [2] = '{0, 0};
  bit     last_eof = 0;
  bit     offer_after_eof = 0;

  // vector beats kept and denoised beats since the last core reset
  bit     discarding = 1;
  longint kept_vectors = 0;
  longint output_beats = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL start beats: %s (cycle %0d, %0t)", message, cycle, $time);
  endtask

  // clk_core stops while the PLL is in reset, so a reset is also caught as an event
  bit reset_event = 0;
  always @(posedge core_in_reset)
    reset_event = 1;

  task automatic clear();
    for (int s = 0; s < 2; s++) begin
      running[s] = 0;
      last_take[s] = -1;
      offer[s] = -1;
    end
    last_eof = 0;
    discarding = 1;
    kept_vectors = 0;
    output_beats = 0;
  endtask

  // vectors whose 8x8 has left as denoised beats were popped from the queue before
  function automatic longint finished_vectors();
    longint strips;
    strips = (output_beats % BEATS_PER_BLOCK) / BEATS_PER_STRIP;
    return (output_beats / BEATS_PER_BLOCK) * VECTORS_PER_BLOCK
           + strips * (VECTORS_PER_BLOCK * BEATS_PER_STRIP / BEATS_PER_BLOCK);
  endfunction

  // an offer is timed only once the ingress is known to be out of reset. no vector enters the
  // queue between a frame's last vector and its start beats, so the bound at the later offer
  // holds until the take
  task automatic note_offer(input int stream);
    offer[stream] = cycle;
    offer_timed[stream] = running[stream] || core_seen_running;
    offer_after[stream] = last_take[stream];
    offer_bound[stream] = kept_vectors - finished_vectors();
    if (stream == BLOCK)
      offer_after_eof = last_eof;
  endtask

  task automatic check_pair();
    int later;
    longint expected;
    longint end_take;
    string block_offer;
    string vector_offer;
    pairs++;
    if (offer[BLOCK] < 0 || offer[VECTOR] < 0 || !offer_timed[BLOCK] || !offer_timed[VECTOR])
      return;
    later = (offer[BLOCK] > offer[VECTOR]) ? BLOCK : VECTOR;
    if (offer_bound[later] >= QUEUE_DEPTH)
      return;

    timed++;
    if (offer_after_eof)
      timed_after_eof++;
    end_take = (offer_after[BLOCK] > offer_after[VECTOR]) ? offer_after[BLOCK] : offer_after[VECTOR];
    if (offer[later] == end_take + 1)
      back_to_back++;
    expected = offer[later] + TAKE_DELAY;
    if (cycle != expected) begin
      block_offer = $sformatf("SOF offered at %0d, last block beat taken at %0d%s", offer[BLOCK], offer_after[BLOCK],
                              offer_after_eof ? " (EOF)" : "");
      vector_offer = $sformatf("mv_sof offered at %0d, last vector taken at %0d", offer[VECTOR], offer_after[VECTOR]);
      fail($sformatf("start beats taken at cycle %0d, expected %0d: %s, %s, %0d vectors queued at most", cycle, expected,
                     block_offer, vector_offer, offer_bound[later]));
    end
  endtask

  initial begin
    forever begin
      bit block_take;
      bit vector_take;
      bit block_start;
      bit vector_start;
      @(posedge clk);
      if (!enable || core_in_reset || reset_event)
        clear();
      reset_event = 0;

      // first offers, where valid rises with the beat
      if (blk_valid && !held[BLOCK] && blk_sof)
        note_offer(BLOCK);
      if (mv_valid && !held[VECTOR] && mv_sof)
        note_offer(VECTOR);
      held[BLOCK] = blk_valid && !blk_ready;
      held[VECTOR] = mv_valid && !mv_ready;

      block_take = blk_valid && blk_ready;
      vector_take = mv_valid && mv_ready;
      block_start = block_take && blk_sof;
      vector_start = vector_take && mv_sof;

      if (enable) begin
        // a start beat is never taken alone
        if (block_start && !vector_start)
          fail($sformatf("SOF taken without mv_sof (SOF offered at %0d, vector valid %b mv_sof %b mv_ready %b)",
                         offer[BLOCK], mv_valid, mv_sof, mv_ready));
        if (vector_start && !block_start)
          fail($sformatf("mv_sof taken without SOF (mv_sof offered at %0d, block valid %b SOF %b blk_ready %b)",
                         offer[VECTOR], blk_valid, blk_sof, blk_ready));
        if (block_start && vector_start)
          check_pair();
      end

      // beats before the first start pair after a reset are discarded
      if (vector_start)
        discarding = 0;
      if (vector_take && !discarding)
        kept_vectors++;
      if (dn_valid && dn_ready)
        output_beats++;
      if (block_take) begin
        running[BLOCK] = 1;
        last_take[BLOCK] = cycle;
        last_eof = blk_eof;
        offer[BLOCK] = -1;
      end
      if (vector_take) begin
        running[VECTOR] = 1;
        last_take[VECTOR] = cycle;
        offer[VECTOR] = -1;
      end
    end
  end

endmodule
