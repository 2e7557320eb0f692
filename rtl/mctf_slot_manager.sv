module mctf_slot_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scoring,
  input  logic         block_end,
  input  logic [20:0]  block_score,
  input  logic         block_eof,
  input  logic [127:0] region_bins,
  input  logic         clearing,
  input  logic         pick_done,
  input  logic         publish,
  output logic [1:0]   write_slot,
  output logic         pick,
  output logic [1:0]   pick_slot,
  output logic [127:0] pick_bins,
  output logic         solver_start,
  output logic         solver_running
);

  logic         held_valid;
  logic [1:0]   held_slot;
  logic [20:0]  held_score;
  logic [127:0] held_bins;
  logic         pending_valid;
  logic [1:0]   pending_slot;
  logic [127:0] pending_bins;
  logic         lanes_valid;
  logic [1:0]   lanes_slot;
  logic         frame_end;

  logic         replace;
  logic [1:0]   kept_slot;
  logic [127:0] kept_bins;
  logic         to_pending;
  logic [3:0]   occupied;
  logic [1:0]   free_slot;
  logic         start_ready;

  // block end decision
  always_comb begin
    replace    = !held_valid || (block_score < held_score);
    kept_slot  = replace ? write_slot : held_slot;
    kept_bins  = replace ? region_bins : held_bins;
    to_pending = block_eof && !pending_valid;
    occupied   = 4'b0001 << kept_slot;
    if (pending_valid) begin
      occupied = occupied | (4'b0001 << pending_slot);
    end
    if (lanes_valid) begin
      occupied = occupied | (4'b0001 << lanes_slot);
    end
    if (!occupied[0]) begin
      free_slot = 2'd0;
    end else if (!occupied[1]) begin
      free_slot = 2'd1;
    end else if (!occupied[2]) begin
      free_slot = 2'd2;
    end else begin
      free_slot = 2'd3;
    end
  end

  // the solver goes ahead of a pick of the held block
  always_comb begin
    start_ready = frame_end && !pending_valid && !lanes_valid && !solver_running && !clearing && !scoring;
    pick        = !lanes_valid && !solver_running && !clearing && !scoring && !start_ready && (pending_valid || held_valid);
    pick_slot   = pending_valid ? pending_slot : held_slot;
    pick_bins   = pending_valid ? pending_bins : held_bins;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid     <= 1'b0;
      pending_valid  <= 1'b0;
      lanes_valid    <= 1'b0;
      frame_end      <= 1'b0;
      write_slot     <= 2'd0;
      solver_start   <= 1'b0;
      solver_running <= 1'b0;
    end else begin
      solver_start <= start_ready;
      if (block_end) begin
        write_slot <= free_slot;
        if (to_pending) begin
          pending_valid <= 1'b1;
          held_valid    <= 1'b0;
        end else begin
          held_valid <= 1'b1;
        end
        if (block_eof) begin
          frame_end <= 1'b1;
        end
      end
      if (pick) begin
        lanes_valid <= 1'b1;
        if (pending_valid) begin
          pending_valid <= 1'b0;
        end else begin
          held_valid <= 1'b0;
        end
      end
      if (pick_done) begin
        lanes_valid <= 1'b0;
      end
      if (start_ready) begin
        frame_end      <= 1'b0;
        solver_running <= 1'b1;
      end
      if (publish) begin
        solver_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      if (to_pending) begin
        pending_slot <= kept_slot;
        pending_bins <= kept_bins;
      end else begin
        held_slot  <= kept_slot;
        held_score <= replace ? block_score : held_score;
        held_bins  <= kept_bins;
      end
    end
    if (pick) begin
      lanes_slot <= pick_slot;
    end
  end

endmodule
