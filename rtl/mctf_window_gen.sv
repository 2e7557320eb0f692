module mctf_window_gen #(
  parameter int N_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   start_slot,
  output logic         read_enable,
  output logic [1:0]   read_slot,
  output logic [6:0]   read_word,
  input  logic [127:0] read_data,
  output logic [207:0] window,
  output logic         window_valid,
  output logic         window_energy,
  output logic [1:0]   window_plane,
  output logic [4:0]   window_x,
  output logic [4:0]   window_y,
  output logic         lanes_active,
  output logic         index_shift,
  output logic [24:0]  index_first,
  output logic [25:0]  index_second,
  output logic         unload_start,
  output logic [1:0]   unload_plane,
  output logic [7:0]   unload_word,
  input  logic         sums_busy,
  input  logic         histogram_busy,
  output logic         done
);

  localparam int PASSES_LUMA   = (324 + N_LANES - 1) / N_LANES;
  localparam int PASSES_CHROMA = (350 + N_LANES - 1) / N_LANES;
  localparam int DEPTH         = 100;

  logic       running;
  logic       tail;
  logic [1:0] slot;
  logic [1:0] plane;
  logic [5:0] pass;
  logic [9:0] position;
  logic [7:0] word_base;
  logic [1:0] previous_plane;
  logic [7:0] previous_word;

  logic       luma;
  logic       streaming;
  logic       last_position;
  logic       last_pass;
  logic       first_pass;
  logic [4:0] x;
  logic [4:0] y;
  logic       position_valid;
  logic       main_read;
  logic       colocated_read;

  logic       load_main;
  logic       load_colocated;
  logic [2:0] valid_delay;
  logic [2:0] energy_delay;
  logic [1:0] plane_delay [3];
  logic [4:0] x_delay [3];
  logic [4:0] y_delay [3];

  logic [4:0] walker_first;
  logic [4:0] walker_second;
  logic       walker_cross;
  logic       walker_done;
  logic [4:0] taps_last;

  logic         gated_clk;
  logic [127:0] main_word;
  logic [63:0]  colocated_word;
  logic [7:0]   delay_line [DEPTH];
  logic [7:0]   colocated_line [5];

  // pass sequence Y, Cb, Cr, then a tail for the last unload
  always_comb begin
    luma           = (plane == 2'd0);
    streaming      = running && !tail;
    last_position  = luma ? (position == 10'd1023) : (position == 10'd511);
    last_pass      = luma ? (pass == 6'(PASSES_LUMA - 1)) : (pass == 6'(PASSES_CHROMA - 1));
    first_pass     = luma && (pass == 6'd0);
    x              = luma ? position[4:0] : {1'b0, position[3:0]};
    y              = luma ? position[9:5] : position[8:4];
    if (luma) begin
      position_valid = (x >= 5'd3) && (x <= 5'd28) && (y >= 5'd3);
    end else begin
      position_valid = (x >= 5'd3) && (x <= 5'd12) && (y >= 5'd3);
    end
    main_read      = streaming && (position[3:0] == 4'd0);
    colocated_read = streaming && !luma && (position[2:0] == 3'd4);
    read_enable    = main_read || colocated_read;
    read_slot      = slot;
    if (colocated_read) begin
      read_word = {1'b0, position[8:3] + 6'd1};
    end else if (luma) begin
      read_word = {1'b0, position[9:4]};
    end else begin
      read_word = {1'b1, plane[1], position[8:4]};
    end
    done         = tail && (position >= 10'd16) && !sums_busy && !histogram_busy;
    index_shift  = streaming && (position >= 10'd8) && (position < 10'(8 + N_LANES));
    unload_start = running && (position == 10'd8) && !(streaming && first_pass);
    taps_last    = luma ? 5'd23 : 5'd24;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      tail    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      tail    <= 1'b0;
    end else if (done) begin
      running <= 1'b0;
      tail    <= 1'b0;
    end else if (streaming && last_position && last_pass && (plane == 2'd2)) begin
      tail <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot       <= start_slot;
      plane      <= 2'd0;
      pass       <= 6'd0;
      position   <= 10'd0;
      word_base  <= 8'd0;
    end else if (running) begin
      if (streaming && last_position) begin
        position       <= 10'd0;
        previous_plane <= plane;
        previous_word  <= word_base;
        if (last_pass) begin
          pass       <= 6'd0;
          word_base  <= 8'd0;
          if (plane != 2'd2) begin
            plane <= plane + 2'd1;
          end
        end else begin
          pass       <= pass + 6'd1;
          word_base  <= word_base + 8'(N_LANES / 2);
        end
      end else begin
        position <= position + 10'd1;
      end
    end
  end

  assign unload_plane = previous_plane;
  assign unload_word  = previous_word;
  assign lanes_active = running;

  // entry walker: upper triangle row by row, then the cross terms
  always_ff @(posedge clk) begin
    if (streaming && (pass == 6'd0) && (position == 10'd7)) begin
      walker_first  <= 5'd0;
      walker_second <= 5'd0;
      walker_cross  <= 1'b0;
      walker_done   <= 1'b0;
    end else if (index_shift) begin
      if (walker_cross) begin
        if (walker_first == taps_last) begin
          walker_done <= 1'b1;
        end else begin
          walker_first <= walker_first + 5'd1;
        end
      end else if (walker_second == taps_last) begin
        if (walker_first == taps_last) begin
          walker_cross <= 1'b1;
          walker_first <= 5'd0;
        end else begin
          walker_first  <= walker_first + 5'd1;
          walker_second <= walker_first + 5'd1;
        end
      end else begin
        walker_second <= walker_second + 5'd1;
      end
    end
  end

  assign index_first  = walker_done ? 25'd0 : (25'd1 << walker_first);
  assign index_second = walker_done ? 26'd0 : (26'd1 << (walker_cross ? 5'd25 : walker_second));

  // position pipeline, three cycles from read to the head of the delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_main      <= 1'b0;
      load_colocated <= 1'b0;
      valid_delay    <= 3'd0;
      energy_delay   <= 3'd0;
    end else begin
      load_main      <= main_read;
      load_colocated <= colocated_read;
      valid_delay    <= {valid_delay[1:0], streaming && position_valid};
      energy_delay   <= {energy_delay[1:0], streaming && (pass == 6'd0)};
    end
  end

  always_ff @(posedge clk) begin
    plane_delay[0] <= plane;
    x_delay[0]     <= x;
    y_delay[0]     <= y;
    for (int k = 1; k < 3; k++) begin
      plane_delay[k] <= plane_delay[k-1];
      x_delay[k]     <= x_delay[k-1];
      y_delay[k]     <= y_delay[k-1];
    end
  end

  assign window_valid  = valid_delay[2];
  assign window_energy = energy_delay[2];
  assign window_plane  = plane_delay[2];
  assign window_x      = x_delay[2];
  assign window_y      = y_delay[2];

  // sample streams and taps. the co-located stream keeps the even luma samples and runs four
  // positions ahead, so its reads never meet the main reads and leave every other cycle free for writes.
  mctf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (running || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load_main) begin
      main_word <= read_data;
    end else begin
      main_word <= {8'd0, main_word[127:8]};
    end
    if (load_colocated) begin
      for (int k = 0; k < 8; k++) begin
        colocated_word[8*k +: 8] <= read_data[16*k +: 8];
      end
    end else begin
      colocated_word <= {8'd0, colocated_word[63:8]};
    end
    delay_line[0]     <= main_word[7:0];
    colocated_line[0] <= colocated_word[7:0];
    for (int k = 1; k < DEPTH; k++) begin
      delay_line[k] <= delay_line[k-1];
    end
    for (int k = 1; k < 5; k++) begin
      colocated_line[k] <= colocated_line[k-1];
    end
  end

  // window index 7*(dy+3)+(dx+3) sits 32*(-dy)-dx samples back in luma, 16*(-dy)-dx in chroma.
  // the lane groups register the window, so it leaves here through the plane select only.
  always_comb begin
    for (int i = 0; i < 21; i++) begin
      if (plane_delay[2] == 2'd0) begin
        window[8*i +: 8] = delay_line[32*(3 - i/7) - (i%7 - 3)];
      end else begin
        window[8*i +: 8] = delay_line[16*(3 - i/7) - (i%7 - 3)];
      end
    end
    window[8*21 +: 8] = delay_line[3];
    window[8*22 +: 8] = delay_line[2];
    window[8*23 +: 8] = delay_line[1];
    window[8*24 +: 8] = colocated_line[4];
    window[8*25 +: 8] = delay_line[0];
  end

endmodule
