`timescale 1ns/1ps

module fetch_tb;

  localparam int MaxFrames = 10;
  localparam int NoReset = 0;
  localparam int CoreReset = 1;
  localparam int SystemReset = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sys_rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic             frame_start = 1'b0;
  logic [12:0]      frame_width = '0;
  logic [12:0]      frame_height = '0;
  logic [15:0]      ref_stride = '0;
  logic [1:0][31:0] ref_luma_base = '0;
  logic [1:0][31:0] ref_chroma_base = '0;
  logic             win_ready;
  logic [6:0]       win_bx;
  logic [6:0]       win_by;
  logic             win_release = 1'b0;
  logic [15:0]      rd_en = '0;
  logic [127:0]     rd_addr = '0;
  logic [1023:0]    rd_data;
  logic [31:0]      axi_araddr;
  logic [7:0]       axi_arlen;
  logic             axi_arvalid;
  logic             axi_arready = 1'b0;
  logic [255:0]     axi_rdata = '0;
  logic [1:0]       axi_rresp = '0;
  logic             axi_rlast = 1'b0;
  logic             axi_rvalid = 1'b0;
  logic             axi_rready;
  logic             axi_error;
  logic             axi_error_sticky;
  logic             fetch_busy;

  mctf_ref_fetcher dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sys_rst_n       (sys_rst_n),
    .scan_en         (1'b0),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .ref_stride      (ref_stride),
    .ref_luma_base   (ref_luma_base),
    .ref_chroma_base (ref_chroma_base),
    .win_ready       (win_ready),
    .win_bx          (win_bx),
    .win_by          (win_by),
    .win_release     (win_release),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_error       (axi_error),
    .axi_error_sticky(axi_error_sticky),
    .fetch_busy      (fetch_busy)
  );

  // settings
  int seed = 1;
  int max_latency = 200;
  bit fixed_latency = 1'b0;
  int busy_percent = 30;
  int pace = 2048;
  int arready_percent = 70;
  int rvalid_percent = 85;
  bit inject_error = 1'b0;
  string break_mode = "none";

  // frames; a frame with a reset is abandoned part way
  int frame_count = 0;
  int frames_width [MaxFrames];
  int frames_height [MaxFrames];
  int frames_stride [MaxFrames];
  int frames_reset [MaxFrames];
  logic [31:0] frames_base [MaxFrames][2][2];

  int failed = 0;

  task automatic fail(input string text);
    failed++;
    if (failed <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // picture content depends on the address only
  function automatic logic [63:0] picture_word(input logic [31:0] addr);
    logic [63:0] x;
    x = {addr, addr ^ 32'(seed)} ^ 64'h243F6A8885A308D3;
    x = x * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    return {4'h0, x[59:0]};
  endfunction

  // a beat must hold at least one word of a picture row of the frame
  function automatic bit beat_in_frame(input int f, input longint address, input int height);
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        longint offset;
        offset = address - longint'(frames_base[f][r][p]);
        for (int k = 0; k < 2; k++) begin
          longint row;
          longint row_begin;
          longint row_end;
          if (offset + 31 * k < 0) begin
            continue;
          end
          row = (offset + 31 * k) / frames_stride[f];
          if (row >= height) begin
            continue;
          end
          row_begin = longint'(frames_base[f][r][p]) + row * frames_stride[f];
          row_end = row_begin + 8 * ((frames_width[f] + 5) / 6);
          if (address < row_end && address + 32 > row_begin) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // memory model: bursts return in order after their latency, with random stalls
  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
    longint      ready;
    logic        old;
  } burst_t;

  burst_t bursts [$];
  int beat_index = 0;
  int beats_delivered = 0;
  int bursts_issued = 0;
  int page_starts = 0;
  int merges = 0;
  int errors_expected = 0;
  int error_pulses = 0;
  logic arready_blocked = 1'b0;
  logic ar_pending = 1'b0;
  logic [31:0] ar_pending_addr;
  logic [7:0] ar_pending_len;
  logic old_ar_pending = 1'b0;
  int old_frame = 0;
  int reader_frame = 0;

  function automatic int old_bursts();
    int count = 0;
    foreach (bursts[i]) begin
      if (bursts[i].old) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (!sys_rst_n) begin
      // the interconnect is reset with the system
      bursts.delete();
      beat_index = 0;
      ar_pending = 1'b0;
      old_ar_pending = 1'b0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (!rst_n && axi_arvalid) begin
        old_ar_pending = 1'b1;
      end

      // address channel rules
      if (ar_pending) begin
        if (!axi_arvalid) begin
          fail("arvalid dropped before arready");
        end else if (axi_araddr != ar_pending_addr || axi_arlen != ar_pending_len) begin
          fail("address changed before arready");
        end
      end

      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        int frame;
        int height;
        burst.addr = axi_araddr;
        burst.len = axi_arlen;
        burst.ready = cycle + (fixed_latency ? max_latency : 1 + ($urandom % max_latency));
        burst.old = !rst_n || old_ar_pending;
        frame = old_ar_pending ? old_frame : reader_frame;
        height = frames_height[frame] - ((break_mode == "range") ? 32 : 0);
        if (rst_n && !old_ar_pending && old_bursts() != 0) begin
          fail("address issued before the old bursts drained");
        end
        if (!rst_n && !old_ar_pending) begin
          fail("address issued during core reset");
        end
        if (axi_araddr[4:0] != 5'd0) begin
          fail($sformatf("unaligned address %08x", axi_araddr));
        end
        if (32'(axi_araddr[11:0]) + 32 * (32'(axi_arlen) + 1) > 4096) begin
          fail($sformatf("burst %08x length %0d crosses 4 kB", axi_araddr, axi_arlen));
        end
        if (bursts.size() >= 32) begin
          fail("more than 32 bursts outstanding");
        end
        for (int b = 0; b <= int'(axi_arlen); b++) begin
          if (!beat_in_frame(frame, longint'(axi_araddr) + 32 * b, height)) begin
            fail($sformatf("beat %08x outside the frame planes", longint'(axi_araddr) + 32 * b));
          end
        end
        if (axi_araddr[11:0] == 12'd0) begin
          page_starts++;
        end
        bursts.push_back(burst);
        bursts_issued++;
        old_ar_pending = 1'b0;
      end

      ar_pending = axi_arvalid && !axi_arready;
      ar_pending_addr = axi_araddr;
      ar_pending_len = axi_arlen;
      axi_arready <= ($urandom % 100) < arready_percent && !arready_blocked;

      // data channel
      if (axi_rvalid && axi_rready) begin
        beats_delivered++;
        if (axi_rlast) begin
          void'(bursts.pop_front());
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end

      if (!axi_rvalid || axi_rready) begin
        if (bursts.size() != 0 && cycle >= bursts[0].ready && ($urandom % 100) < rvalid_percent) begin
          logic [31:0] address;
          logic [63:0] flip;
          address = bursts[0].addr + 32 * beat_index;
          flip = (break_mode == "data" && beats_delivered == 400) ? 64'h0004_0100_4010_0401 : 64'h0;
          for (int l = 0; l < 4; l++) begin
            axi_rdata[64 * l +: 64] <= picture_word(address + 8 * l) ^ flip;
          end
          axi_rlast <= beat_index == int'(bursts[0].len);
          axi_rresp <= (inject_error && beats_delivered == 300) ? 2'b10 : 2'b00;
          if (inject_error && beats_delivered == 300) begin
            errors_expected++;
          end
          axi_rvalid <= 1'b1;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end

    if (axi_error) begin
      error_pulses++;
    end
    merges += $countones(dut.fill_read & dut.fill_accept);
  end

  // read side: walks the blocks, reads every needed word early and again late, keeps banks busy
  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] expected;
    logic [63:0] mask;
  } check_t;

  check_t first_pass [16][$];
  check_t second_pass [16][$];
  check_t issued [16];
  check_t returning [16];
  logic [15:0] issued_valid = '0;
  logic [15:0] returning_valid = '0;

  typedef enum int {ReaderIdle, ReaderWait, ReaderFirst, ReaderSecond, ReaderRelease} reader_state_t;
  reader_state_t reader_state = ReaderWait;
  int reader_bx = 0;
  int reader_by = 0;
  longint block_begin = 0;
  longint wait_begin = 0;
  int read_percent = 70;
  int words_checked = 0;
  int blocks_done = 0;

  longint stall_max = 0;
  longint row_start_sum = 0;
  int row_start_count = 0;
  longint period_sum = 0;
  int period_count = 0;
  longint previous_begin = 0;

  function automatic logic [63:0] sample_mask(input int word, input int first, input int last);
    logic [63:0] mask = '0;
    for (int j = 0; j < 6; j++) begin
      if (6 * word + j >= first && 6 * word + j <= last) begin
        mask[10 * j +: 10] = 10'h3ff;
      end
    end
    return mask;
  endfunction

  // luma columns x-15..x+46, chroma samples x-16..x+47, rows y-16..y+47, clamped to the picture
  task automatic build_block(input int f, input int bx, input int by);
    int x = 32 * bx;
    int y = 32 * by;
    int row_first = (y - 16 < 0) ? 0 : y - 16;
    int row_last = (y + 47 > frames_height[f] - 1) ? frames_height[f] - 1 : y + 47;
    int entries = 0;
    for (int b = 0; b < 16; b++) begin
      first_pass[b].delete();
      second_pass[b].delete();
    end
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        int first = (p == 0) ? x - 15 : x - 16;
        int last = (p == 0) ? x + 46 : x + 47;
        if (first < 0) begin
          first = 0;
        end
        if (last > frames_width[f] - 1) begin
          last = frames_width[f] - 1;
        end
        for (int row = row_first; row <= row_last; row++) begin
          for (int word = first / 6; word <= last / 6; word++) begin
            check_t entry;
            int bank;
            bank = 8 * r + 2 * (row % 4) + (word % 2);
            entry.addr = {4'((row >> 2) % 16), 1'(p), 3'((word >> 1) % 8)};
            entry.expected = picture_word(frames_base[f][r][p] + 32'(row * frames_stride[f]) + 32'(8 * word));
            entry.mask = sample_mask(word, first, last);
            first_pass[bank].push_back(entry);
            second_pass[bank].push_back(entry);
            entries++;
          end
        end
      end
    end
    read_percent = 70;
    if (pace != 0) begin
      read_percent = (entries * 100) / (16 * pace / 2) + 1;
    end
  endtask

  function automatic bit pass_empty(input bit second);
    for (int b = 0; b < 16; b++) begin
      if (second ? second_pass[b].size() != 0 : first_pass[b].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit last_block_of_frame(input int f, input int bx, input int by);
    return bx == frames_width[f] / 32 - 1 && by == frames_height[f] / 32 - 1;
  endfunction

  always @(posedge clk) begin
    // words read in the cycle before
    for (int b = 0; b < 16; b++) begin
      if (returning_valid[b]) begin
        if ((rd_data[64 * b +: 64] & returning[b].mask) != (returning[b].expected & returning[b].mask)) begin
          fail($sformatf("frame %0d block (%0d,%0d) bank %0d address %02x read %015x expected %015x mask %015x",
                         reader_frame, reader_bx, reader_by, b, returning[b].addr, rd_data[64 * b +: 64],
                         returning[b].expected, returning[b].mask));
        end else begin
          words_checked++;
        end
      end
    end
    returning = issued;
    returning_valid = issued_valid;
    issued_valid = '0;

    win_release <= 1'b0;

    if (!rst_n) begin
      rd_en <= '0;
      returning_valid = '0;
      if (reader_state != ReaderIdle && frames_reset[reader_frame] != NoReset) begin
        reader_frame++;
      end
      reader_state = ReaderWait;
      reader_bx = 0;
      reader_by = 0;
      wait_begin = cycle;
    end else begin
      case (reader_state)
        ReaderWait: begin
          if (reader_frame >= frame_count) begin
            reader_state = ReaderIdle;
          end else if (win_ready) begin
            if (int'(win_bx) != reader_bx || int'(win_by) != reader_by) begin
              fail($sformatf("window (%0d,%0d) ready, expected (%0d,%0d)", win_bx, win_by, reader_bx, reader_by));
            end
            if (reader_bx >= 1 && cycle - wait_begin > stall_max) begin
              stall_max = cycle - wait_begin;
            end
            if (reader_bx == 0 && reader_by >= 1 && reader_by < frames_height[reader_frame] / 32 - 1) begin
              row_start_sum += cycle - wait_begin;
              row_start_count++;
            end
            // steady state: full-height windows away from the row start
            if (reader_bx >= 3 && reader_by >= 1 && reader_by < frames_height[reader_frame] / 32 - 1) begin
              period_sum += cycle - previous_begin;
              period_count++;
            end
            previous_begin = cycle;
            block_begin = cycle;
            build_block(reader_frame, reader_bx, reader_by);
            reader_state = ReaderFirst;
          end
        end
        ReaderFirst: begin
          if (pass_empty(1'b0) && (pace == 0 || cycle - block_begin >= pace - 400)) begin
            reader_state = ReaderSecond;
          end
        end
        ReaderSecond: begin
          if (pass_empty(1'b1) && cycle - block_begin >= pace && returning_valid == '0) begin
            win_release <= 1'b1;
            reader_state = ReaderRelease;
          end
        end
        ReaderRelease: begin
          blocks_done++;
          if (last_block_of_frame(reader_frame, reader_bx, reader_by)) begin
            reader_frame++;
            reader_bx = 0;
            reader_by = 0;
          end else if (reader_bx == frames_width[reader_frame] / 32 - 1) begin
            reader_bx = 0;
            reader_by++;
          end else begin
            reader_bx++;
          end
          wait_begin = cycle + 1;
          reader_state = ReaderWait;
        end
        default: begin
        end
      endcase

      // bank reads
      for (int b = 0; b < 16; b++) begin
        logic take;
        take = 1'b0;
        if (reader_state == ReaderFirst && first_pass[b].size() != 0 && ($urandom % 100) < read_percent) begin
          issued[b] = first_pass[b].pop_front();
          take = 1'b1;
        end else if (reader_state == ReaderSecond && second_pass[b].size() != 0 && ($urandom % 100) < 70) begin
          issued[b] = second_pass[b].pop_front();
          take = 1'b1;
        end
        if (take) begin
          issued_valid[b] = 1'b1;
          rd_en[b] <= 1'b1;
          rd_addr[8 * b +: 8] <= issued[b].addr;
        end else if (($urandom % 100) < busy_percent) begin
          rd_en[b] <= 1'b1;
          rd_addr[8 * b +: 8] <= 8'($urandom);
        end else begin
          rd_en[b] <= 1'b0;
        end
      end
    end
  end

  // fetch time of the new columns of a full-height block
  longint job_begin = 0;
  longint job_sum = 0;
  longint job_max = 0;
  int job_count = 0;

  always @(posedge clk) begin
    if (dut.job_start) begin
      job_begin = cycle;
    end
    if (dut.job_done && !dut.job_whole && dut.job_row_count == 7'd64) begin
      job_sum += cycle - job_begin;
      job_count++;
      if (cycle - job_begin > job_max) begin
        job_max = cycle - job_begin;
      end
    end
  end

  int watchdog = 0;
  int last_blocks_done = 0;

  always @(posedge clk) begin
    if (blocks_done != last_blocks_done || reader_state == ReaderIdle) begin
      watchdog <= 0;
      last_blocks_done <= blocks_done;
    end else begin
      watchdog <= watchdog + 1;
      if (watchdog > 200000) begin
        $display("BENCH FAIL watchdog: no block released for 200000 cycles (frame %0d block %0d,%0d)",
                 reader_frame, reader_bx, reader_by);
        $finish;
      end
    end
  end

  // luma planes of the two references, then chroma; 8-byte offsets move the first lane
  task automatic add_frame(input int width, input int height, input int stride, input logic [31:0] origin,
                           input int reset);
    frames_width[frame_count] = width;
    frames_height[frame_count] = height;
    frames_stride[frame_count] = stride;
    frames_reset[frame_count] = reset;
    frames_base[frame_count][0][0] = origin + 32'h0000_0008;
    frames_base[frame_count][1][0] = origin + 32'h0010_0010;
    frames_base[frame_count][0][1] = origin + 32'h0020_0018;
    frames_base[frame_count][1][1] = origin + 32'h0030_0000;
    frame_count++;
  endtask

  task automatic configure(input int f);
    frame_width <= 13'(frames_width[f]);
    frame_height <= 13'(frames_height[f]);
    ref_stride <= 16'(frames_stride[f]);
    ref_luma_base[0] <= frames_base[f][0][0];
    ref_luma_base[1] <= frames_base[f][1][0];
    ref_chroma_base[0] <= frames_base[f][0][1];
    ref_chroma_base[1] <= frames_base[f][1][1];
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", max_latency));
    void'($value$plusargs("busy=%d", busy_percent));
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("arready=%d", arready_percent));
    void'($value$plusargs("rvalid=%d", rvalid_percent));
    void'($value$plusargs("break=%s", break_mode));
    fixed_latency = $test$plusargs("fixed");
    inject_error = $test$plusargs("error");
    void'($urandom(seed));

    add_frame(320, 128, 32'h1c0, 32'h0000_0f20, NoReset);
    add_frame(320, 64, 32'h1c0, 32'h0100_0000, CoreReset);
    add_frame(320, 64, 32'h200, 32'h0200_0fe0, NoReset);
    if (!$test$plusargs("short")) begin
      add_frame(256, 64, 32'h160, 32'h0300_0000, NoReset);
      add_frame(288, 32, 32'h180, 32'h0400_0000, NoReset);
      add_frame(320, 64, 32'h1c0, 32'h0500_0000, SystemReset);
      add_frame(64, 64, 32'h60, 32'h0600_0ff0, NoReset);
      add_frame(32, 32, 32'h40, 32'h0700_0000, NoReset);
      add_frame(96, 96, 32'h80, 32'h0800_0000, NoReset);
    end

    repeat (5) @(posedge clk);
    sys_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int f = 0; f < frame_count; f++) begin
      // the next frame start may arrive while the last block of the frame before is read
      if (f > 0) begin
        wait (reader_frame >= f || (reader_frame == f - 1 && reader_state == ReaderFirst
              && last_block_of_frame(f - 1, reader_bx, reader_by)));
      end
      @(posedge clk);
      configure(f);
      @(posedge clk);
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;

      if (frames_reset[f] == CoreReset) begin
        // hold the address channel so that the reset finds an address waiting
        wait (reader_frame == f && reader_bx >= 3 && bursts.size() >= 20);
        arready_blocked = 1'b1;
        repeat (2) @(posedge clk);
        wait (axi_arvalid);
        @(posedge clk);
        $display("core reset at cycle %0d with %0d bursts outstanding, address %0s", cycle, bursts.size(),
                 axi_arvalid ? "waiting" : "idle");
        if (inject_error && !axi_error_sticky) begin
          fail("read error not flagged");
        end
        old_frame = f;
        rst_n <= 1'b0;
        foreach (bursts[i]) begin
          bursts[i].old = 1'b1;
        end
        repeat (5) @(posedge clk);
        arready_blocked = 1'b0;
        repeat (19) @(posedge clk);
        if (axi_error_sticky) begin
          fail("error flag survived the core reset");
        end
        rst_n <= 1'b1;
        repeat (10) @(posedge clk);
      end

      if (frames_reset[f] == SystemReset) begin
        wait (reader_frame == f && reader_bx >= 2 && bursts.size() >= 10);
        @(posedge clk);
        $display("system reset at cycle %0d with %0d bursts outstanding", cycle, bursts.size());
        sys_rst_n <= 1'b0;
        rst_n <= 1'b0;
        repeat (24) @(posedge clk);
        if (axi_arvalid || axi_rready) begin
          fail("address or data channel active in system reset");
        end
        sys_rst_n <= 1'b1;
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        repeat (10) @(posedge clk);
      end
    end

    wait (reader_state == ReaderIdle);
    repeat (50) @(posedge clk);

    if (fetch_busy) begin
      fail("fetcher busy after the last frame");
    end
    if (bursts.size() != 0) begin
      fail("bursts left outstanding");
    end
    if (error_pulses != errors_expected) begin
      fail($sformatf("%0d error pulses, %0d read errors injected", error_pulses, errors_expected));
    end
    if (inject_error && errors_expected == 0) begin
      fail("no read error was injected");
    end
    if (words_checked == 0 || merges == 0 || page_starts == 0) begin
      fail("no word checked, merged or split at a page");
    end

    $display("bursts %0d (%0d at a page start), merges %0d, words checked %0d, blocks %0d",
             bursts_issued, page_starts, merges, words_checked, blocks_done);
    $display("FIGURE stall_cycles_max %0d", stall_max);
    if (job_count != 0) begin
      $display("FIGURE fetch_cycles_per_block %0d", job_sum / job_count);
      $display("FIGURE fetch_cycles_max %0d", job_max);
    end
    if (period_count != 0) begin
      $display("FIGURE cycles_per_block %0d", period_sum / period_count);
      $display("FIGURE row_start_wait_cycles %0d", row_start_sum / row_start_count);
    end
    $display("%0d passed, %0d failed", words_checked, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
