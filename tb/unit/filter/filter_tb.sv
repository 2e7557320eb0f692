`timescale 1ps/1ps

module filter_tb;

  localparam int HALF_PERIOD = 421;
  localparam int LATENCY_LIMIT = 18;
  localparam int WATCHDOG_CYCLES = 100000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [12:0]  frame_width = 13'd64;
  logic [447:0] weight_table;
  logic [575:0] noise_inv_table;
  logic [31:0]  blk_data = '0;
  logic         blk_valid = 1'b0;
  logic         blk_ready;
  logic [31:0]  mv_data = '0;
  logic         mv_sof = 1'b0;
  logic         mv_valid = 1'b0;
  logic         mv_ready;
  logic [2:0]   clamp_events;
  logic         mvq_valid;
  logic         mvq_ready = 1'b0;
  logic [31:0]  mvq_data;
  logic         pred_valid = 1'b0;
  logic         pred_ready;
  logic [39:0]  pred_data = '0;
  logic [31:0]  dn_data;
  logic         dn_valid;
  logic         dn_ready = 1'b0;
  logic         smp_valid;
  logic [1:0]   smp_plane;
  logic [9:0]   smp_src;
  logic [9:0]   smp_den;
  logic         smp_sob;
  logic         smp_eof;

  always #HALF_PERIOD clk = ~clk;

  mctf_filter_path dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_width    (frame_width),
    .frame_height   (13'd32),
    .weight_table   (weight_table),
    .noise_inv_table(noise_inv_table),
    .blk_data       (blk_data),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .mv_data        (mv_data),
    .mv_sof         (mv_sof),
    .mv_valid       (mv_valid),
    .mv_ready       (mv_ready),
    .clamp_events   (clamp_events),
    .mvq_valid      (mvq_valid),
    .mvq_ready      (mvq_ready),
    .mvq_data       (mvq_data),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .dn_data        (dn_data),
    .dn_valid       (dn_valid),
    .dn_ready       (dn_ready),
    .smp_valid      (smp_valid),
    .smp_plane      (smp_plane),
    .smp_src        (smp_src),
    .smp_den        (smp_den),
    .smp_sob        (smp_sob),
    .smp_eof        (smp_eof),
    .frame_start    (frame_start)
  );

  typedef struct packed {
    logic [1:0] plane;
    logic [9:0] source;
    logic [9:0] denoised;
    logic       sob;
    logic       eof;
  } sample_t;

  string       test;
  string       broken;
  int          passed;
  int          failed;
  int          cycle;
  bit          running;

  int          weight_entry [64];
  int          noise_entry [48];

  logic [31:0] blk_beat [$];
  logic [39:0] pred_beat [$];
  logic [32:0] mv_beat [$];
  logic [31:0] expected_dn [$];
  sample_t     expected_sample [$];
  logic [31:0] expected_vector [$];
  int          expected_clamps;
  int          junk_beats;

  int          blk_index;
  int          pred_index;
  int          mv_index;
  int          dn_index;
  int          sample_index;
  int          vector_index;
  int          clamp_total;
  bit          blk_pending;
  bit          pred_pending;
  bit          mv_pending;
  int          strip_end_cycle [int];
  int          strip_latency [int];
  int          last_beat_cycle;
  int          largest_gap;
  int          frame_gap;
  int          smallest_gap;
  int          first_beat_cycle;

  int          blk_percent;
  int          pred_percent;
  int          dn_percent;
  int          vector_percent;
  int          queue_percent;
  int          pred_start;
  logic        frame_start;
  int          frames_started;

  // as in the block, where a frame's predictions follow its vectors, which the vector
  // ingress takes together with the frame's start beat, no prediction of a frame is offered
  // before the filter path has taken that frame's start beat
  always @(posedge clk) begin
    if (!rst_n) begin
      frames_started <= 0;
    end else if (frame_start) begin
      frames_started <= frames_started + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 2 * WATCHDOG_CYCLES) begin
      $display("BENCH FAIL cycle %0d: watchdog expired", cycle);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // golden filter, straight from the arithmetic rules
  function automatic int denoise(int source, int pred0, int pred1, int plane, int sad0, int sad1);
    longint inverse;
    longint index0;
    longint index1;
    longint weight0;
    longint weight1;
    longint numerator;
    longint divisor;
    longint reciprocal;
    longint value;
    inverse = noise_entry[plane * 16 + (source >> 6)];
    index0 = (longint'(sad0) * inverse) >> 16;
    index1 = (longint'(sad1) * inverse) >> 16;
    if (index0 > 63) index0 = 63;
    if (index1 > 63) index1 = 63;
    weight0 = weight_entry[index0];
    weight1 = weight_entry[index1];
    if (weight0 > 64) weight0 = 64;
    if (weight1 > 64) weight1 = 64;
    numerator = 64 * source + weight0 * pred0 + weight1 * pred1;
    divisor = 64 + weight0 + weight1;
    reciprocal = ((longint'(1) << 24) + divisor / 2) / divisor;
    value = (numerator * reciprocal + (longint'(1) << 23)) >> 24;
    if (value > 1023) value = 1023;
    return int'(value);
  endfunction

  function automatic int near(int value, int amplitude);
    int result;
    if (amplitude >= 1024) begin
      return int'($urandom_range(1023));
    end
    result = value + int'($urandom_range(2 * amplitude)) - amplitude;
    if (result < 0) result = 0;
    if (result > 1023) result = 1023;
    return result;
  endfunction

  function automatic int clamp_component(int value, int limit, ref int clamps);
    if (value > limit) begin
      clamps++;
      return limit;
    end
    if (value < -limit) begin
      clamps++;
      return -limit;
    end
    return value;
  endfunction

  task automatic set_tables(input bit random_tables);
    for (int n = 0; n < 64; n++) begin
      weight_entry[n] = random_tables ? int'($urandom_range(127)) : ((64 - 2 * n) > 0 ? 64 - 2 * n : 0);
      weight_table[7 * n +: 7] = 7'(weight_entry[n]);
    end
    for (int n = 0; n < 48; n++) begin
      case ($urandom_range(2))
        0: noise_entry[n] = int'($urandom_range(4095));
        1: noise_entry[n] = int'($urandom_range(255));
        default: noise_entry[n] = int'($urandom_range(31));
      endcase
      if (!random_tables) noise_entry[n] = 1024;
      noise_inv_table[12 * n +: 12] = 12'(noise_entry[n]);
    end
  endtask

  task automatic build_session(input int frames, input int blocks_per_frame);
    int amplitudes [6] = '{0, 2, 8, 32, 128, 1024};
    blk_beat.delete();
    pred_beat.delete();
    mv_beat.delete();
    expected_dn.delete();
    expected_sample.delete();
    expected_vector.delete();
    expected_clamps = 0;
    frame_width = 13'(32 * blocks_per_frame);

    // junk ahead of the first start of frame
    junk_beats = 3 + int'($urandom_range(6));
    for (int j = 0; j < junk_beats; j++) begin
      blk_beat.push_back($urandom() & 32'hffef_ffff);
      mv_beat.push_back({1'b0, 32'($urandom())});
    end

    for (int frame = 0; frame < frames; frame++) begin
      for (int block = 0; block < blocks_per_frame; block++) begin
        int source_y [1024];
        int source_c [1024];
        int pred_y [2][1024];
        int pred_c [2][1024];
        int sad [2][16];
        int amplitude [2];
        amplitude[0] = amplitudes[$urandom_range(5)];
        amplitude[1] = amplitudes[$urandom_range(5)];
        for (int v = 0; v < 16; v++) begin
          sad[0][v] = 0;
          sad[1][v] = 0;
        end

        for (int p = 0; p < 1024; p++) begin
          int x;
          int y;
          x = p % 32;
          y = p / 32;
          source_y[p] = int'($urandom_range(1023));
          source_c[p] = int'($urandom_range(1023));
          for (int r = 0; r < 2; r++) begin
            pred_y[r][p] = near(source_y[p], amplitude[r]);
            pred_c[r][p] = near(source_c[p], amplitude[r]);
            sad[r][4 * (y / 8) + x / 8] += (source_y[p] > pred_y[r][p] ? source_y[p] - pred_y[r][p] : pred_y[r][p] - source_y[p]);
            sad[r][4 * (y / 8) + x / 8] += (source_c[p] > pred_c[r][p] ? source_c[p] - pred_c[r][p] : pred_c[r][p] - source_c[p]);
          end
        end

        for (int p = 0; p < 1024; p++) begin
          int x;
          int y;
          int v;
          logic [3:0] flags;
          int luma;
          int chroma;
          x = p % 32;
          y = p / 32;
          v = 4 * (y / 8) + x / 8;
          flags[0] = (block == 0) && (p == 0);
          flags[1] = (block == blocks_per_frame - 1) && (p == 1023);
          flags[2] = (p == 0);
          flags[3] = (x == 31) && (y % 8 == 7);
          blk_beat.push_back({8'($urandom()), flags, 10'(source_c[p]), 10'(source_y[p])});
          pred_beat.push_back({10'(pred_c[1][p]), 10'(pred_y[1][p]), 10'(pred_c[0][p]), 10'(pred_y[0][p])});
          luma = denoise(source_y[p], pred_y[0][p], pred_y[1][p], 0, sad[0][v], sad[1][v]);
          chroma = denoise(source_c[p], pred_c[0][p], pred_c[1][p], (x % 2 == 0) ? 1 : 2, sad[0][v], sad[1][v]);
          expected_dn.push_back({8'd0, flags, 10'(chroma), 10'(luma)});
          expected_sample.push_back('{plane: 2'd0, source: 10'(source_y[p]), denoised: 10'(luma), sob: flags[2], eof: 1'b0});
          expected_sample.push_back('{plane: (x % 2 == 0) ? 2'd1 : 2'd2, source: 10'(source_c[p]), denoised: 10'(chroma), sob: 1'b0, eof: flags[1]});
        end

        for (int v = 0; v < 16; v++) begin
          int component [4];
          int clamped [4];
          logic [31:0] data;
          for (int k = 0; k < 4; k++) begin
            case ($urandom_range(3))
              0: component[k] = int'($urandom_range(255)) - 128;
              1: component[k] = int'($urandom_range(120)) - 60;
              default: component[k] = (k % 2 == 0 ? 54 : 58) + int'($urandom_range(3));
            endcase
            if ($urandom_range(1) == 1) component[k] = -component[k];
            if (component[k] > 127) component[k] = 127;
            if (component[k] < -128) component[k] = -128;
            clamped[k] = clamp_component(component[k], (k % 2 == 0) ? 55 : 59, expected_clamps);
            data[8 * k +: 8] = 8'(component[k]);
          end
          mv_beat.push_back({(block == 0) && (v == 0), data});
          expected_vector.push_back({8'(clamped[3]), 8'(clamped[2]), 8'(clamped[1]), 8'(clamped[0])});
        end
      end
    end

    // deliberate faults, seen by the dut only
    if (broken == "source") begin
      blk_beat[junk_beats + 300][9] = !blk_beat[junk_beats + 300][9];
    end
    if (broken == "vector") begin
      if ($signed(mv_beat[junk_beats + 5][7:0]) > 55 || $signed(mv_beat[junk_beats + 5][7:0]) < -55) begin
        expected_clamps--;
      end
      mv_beat[junk_beats + 5][7:0] = 8'd11;
      expected_vector[5][7:0] = 8'd10;
    end
    if (broken == "flags") begin
      blk_beat[junk_beats + 1][22] = 1'b1;
    end
  endtask

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // stream drivers, all on the falling edge
  always @(negedge clk) begin
    if (running) begin
      if (blk_pending) blk_index++;
      if (pred_pending) pred_index++;
      if (mv_pending) mv_index++;

      if (!(blk_valid && !blk_pending)) begin
        blk_valid = (blk_index < blk_beat.size()) && chance(blk_percent);
        blk_data = (blk_index < blk_beat.size()) ? blk_beat[blk_index] : 32'hx;
      end
      if (!(pred_valid && !pred_pending)) begin
        pred_valid = (pred_index < pred_beat.size()) && chance(pred_percent) && (test != "rate" || cycle % 2 == 0) && (cycle >= pred_start)
                     && (pred_index / (1024 * int'(frame_width[12:5])) < frames_started);
        pred_data = (pred_index < pred_beat.size()) ? pred_beat[pred_index] : 40'hx;
      end
      if (!(mv_valid && !mv_pending)) begin
        mv_valid = (mv_index < mv_beat.size()) && chance(vector_percent);
        {mv_sof, mv_data} = (mv_index < mv_beat.size()) ? mv_beat[mv_index] : 33'hx;
      end
      dn_ready = chance(dn_percent);
      mvq_ready = chance(queue_percent);

      blk_pending = blk_valid && blk_ready;
      pred_pending = pred_valid && pred_ready;
      mv_pending = mv_valid && mv_ready;
      if (blk_pending && blk_index >= junk_beats && blk_data[23]) begin
        strip_end_cycle[(blk_index - junk_beats) / 256] = cycle;
      end
    end
  end

  // output monitors, after the drivers have set the ready inputs of the coming edge
  always @(negedge clk) begin
    #1;
    if (running) begin
      if ($isunknown({dn_valid, smp_valid, mvq_valid, blk_ready, mv_ready, pred_ready})) begin
        check(1'b0, "control output unknown");
      end

      if (dn_valid && (dn_index % 256 == 0) && !strip_latency.exists(dn_index / 256)) begin
        if (strip_end_cycle.exists(dn_index / 256)) begin
          strip_latency[dn_index / 256] = cycle - strip_end_cycle[dn_index / 256];
        end
      end
      if (dn_valid && dn_ready) begin
        if (dn_index < expected_dn.size()) begin
          check(dn_data === expected_dn[dn_index], $sformatf("dn beat %0d is %08h, expected %08h", dn_index, dn_data, expected_dn[dn_index]));
        end else begin
          check(1'b0, $sformatf("extra dn beat %08h", dn_data));
        end
        // a frame's predictions follow its start beat, so the gap ahead of a frame's first
        // beat is measured apart
        if (dn_index > 0 && dn_data[20]) begin
          if (cycle - last_beat_cycle > frame_gap) frame_gap = cycle - last_beat_cycle;
        end else if (dn_index > 0) begin
          if (cycle - last_beat_cycle > largest_gap) largest_gap = cycle - last_beat_cycle;
          if (cycle - last_beat_cycle < smallest_gap) smallest_gap = cycle - last_beat_cycle;
        end else begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        dn_index++;
      end

      if (smp_valid) begin
        if (sample_index < expected_sample.size()) begin
          sample_t seen;
          seen = '{plane: smp_plane, source: smp_src, denoised: smp_den, sob: smp_sob, eof: smp_eof};
          check(seen === expected_sample[sample_index], $sformatf("sample %0d is %p, expected %p", sample_index, seen, expected_sample[sample_index]));
        end else begin
          check(1'b0, "extra sample");
        end
        sample_index++;
      end

      if (mvq_valid && mvq_ready) begin
        if (vector_index < expected_vector.size()) begin
          check(mvq_data === expected_vector[vector_index], $sformatf("vector %0d is %08h, expected %08h", vector_index, mvq_data, expected_vector[vector_index]));
        end else begin
          check(1'b0, "extra vector");
        end
        vector_index++;
      end
      clamp_total += int'(clamp_events);
    end
  end

  task automatic start_session();
    blk_index = 0;
    pred_index = 0;
    mv_index = 0;
    dn_index = 0;
    sample_index = 0;
    vector_index = 0;
    clamp_total = 0;
    blk_pending = 0;
    pred_pending = 0;
    mv_pending = 0;
    largest_gap = 0;
    frame_gap = 0;
    smallest_gap = 1 << 30;
    strip_end_cycle.delete();
    strip_latency.delete();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
    if (test == "random") begin
      pred_start = cycle + 30;
      queue_percent = 1;
    end
  endtask

  task automatic stop_session();
    @(negedge clk);
    running = 1'b0;
    blk_valid = 1'b0;
    pred_valid = 1'b0;
    mv_valid = 1'b0;
    dn_ready = 1'b0;
    mvq_ready = 1'b0;
    rst_n = 1'b0;
  endtask

  task automatic finish_session();
    int limit;
    limit = cycle + WATCHDOG_CYCLES;
    while ((dn_index < expected_dn.size() || sample_index < expected_sample.size() || vector_index < expected_vector.size()) && cycle < limit) begin
      @(negedge clk);
      if (cycle % 500 == 0 && test == "random") begin
        blk_percent = 100 - 10 * int'($urandom_range(9));
        pred_percent = 100 - 10 * int'($urandom_range(9));
        dn_percent = ($urandom_range(3) == 0) ? 5 : 100 - 10 * int'($urandom_range(6));
        vector_percent = 10 + 10 * int'($urandom_range(9));
        queue_percent = 10 + 10 * int'($urandom_range(9));
      end
    end
    check(cycle < limit, "watchdog expired");
    repeat (100) @(negedge clk);
    check(dn_index == expected_dn.size(), $sformatf("%0d dn beats, expected %0d", dn_index, expected_dn.size()));
    check(sample_index == expected_sample.size(), $sformatf("%0d samples, expected %0d", sample_index, expected_sample.size()));
    check(vector_index == expected_vector.size(), $sformatf("%0d vectors, expected %0d", vector_index, expected_vector.size()));
    check(clamp_total == expected_clamps, $sformatf("%0d clamp events, expected %0d", clamp_total, expected_clamps));
  endtask

  initial begin
    int seed;
    int strips;
    int worst;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("break=%s", broken)) broken = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    running = 1'b0;

    blk_percent = 100;
    pred_percent = 100;
    dn_percent = 100;
    vector_percent = 100;
    queue_percent = 100;
    pred_start = 0;

    case (test)
      "random": begin
        set_tables(1'b1);
        blk_percent = 70;
        pred_percent = 60;
        dn_percent = 70;
        vector_percent = 90;

        // reset in mid-stream, then a clean run
        build_session(1, 2);
        start_session();
        while (dn_index < 700) @(negedge clk);
        repeat (int'($urandom_range(40))) @(negedge clk);
        stop_session();
        $display("reset after %0d dn beats", dn_index);

        build_session(2, 3);
        start_session();
        finish_session();
      end
      "rate", "full": begin
        set_tables(test == "full");
        build_session(2, 3);
        start_session();
        finish_session();
        strips = expected_dn.size() / 256;
        worst = 0;
        for (int s = 0; s < strips; s++) begin
          if (strip_latency.exists(s) && strip_latency[s] > worst) worst = strip_latency[s];
        end
        if (test == "rate") begin
          check(strip_latency.num() == strips, $sformatf("latency of %0d strips measured, expected %0d", strip_latency.num(), strips));
          check(worst <= LATENCY_LIMIT, $sformatf("strip latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
          $display("FIGURE strip_latency_cycles %0d", worst);
        end
        check(largest_gap == 2 && smallest_gap == 2, $sformatf("beat spacing %0d to %0d cycles, expected 2", smallest_gap, largest_gap));
        $display("FIGURE beat_spacing_cycles %0d to %0d", smallest_gap, largest_gap);
        $display("FIGURE frame_start_gap_cycles %0d", frame_gap);
        $display("FIGURE samples_per_kcycle %0d", (2 * (expected_dn.size() - 1) * 1000) / (last_beat_cycle - first_beat_cycle));
      end
      default: begin
        check(1'b0, {"unknown test ", test});
      end
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
