`timescale 1ns/1ps

module botley_mctf_tb;
  import mctf_tb_pkg::*;

  // clocks and resets
  real  ref_period = 6.734;
  real  hclk_period = 2.5;
  real  scan_period = 5.0;
  logic ref_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  bit   scan_clock_on = 0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic clk_core_out;

  // streams
  logic [31:0]  blk_data;
  logic         blk_valid;
  logic         blk_ready;
  logic [31:0]  mv_data;
  logic         mv_sof;
  logic         mv_valid;
  logic         mv_ready;
  logic [31:0]  dn_data;
  logic         dn_valid;
  logic         dn_ready;

  // axi
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // ahb
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  // reset state the bench knows of, for the port checks
  logic pll_reset_known = 1'b0;
  logic lock_drop_known = 1'b0;
  logic core_in_reset;
  assign core_in_reset = !core_rst_n || !hresetn || pll_reset_known || lock_drop_known || scan_mode;

  // set once software has seen CORE_IN_RESET at 0 or a core access answered OKAY
  logic core_seen_running = 1'b0;
  always @(posedge core_in_reset)
    core_seen_running = 1'b0;

  longint core_cycle = 0;
  always @(posedge clk_core_out)
    core_cycle <= core_cycle + 1;

  botley_mctf dut (
    .ref_clk      (ref_clk),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_rst_n   (core_rst_n),
    .clk_core_out (clk_core_out),
    .blk_data     (blk_data),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .mv_data      (mv_data),
    .mv_sof       (mv_sof),
    .mv_valid     (mv_valid),
    .mv_ready     (mv_ready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .dn_data      (dn_data),
    .dn_valid     (dn_valid),
    .dn_ready     (dn_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq          (irq),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // the bus master leaves reset with the slave, two hclk edges after hresetn rises
  logic [1:0] bus_reset_sync = 2'b00;
  logic       bus_resetn;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      bus_reset_sync <= 2'b00;
    else
      bus_reset_sync <= {bus_reset_sync[0], 1'b1};
  end

  assign bus_resetn = bus_reset_sync[1];

  mctf_tb_ahb_master u_ahb (
    .hclk   (hclk),
    .hresetn(bus_resetn),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  // the interconnect resets with hresetn
  mctf_tb_axi_memory u_memory (
    .clk    (clk_core_out),
    .rst_n  (hresetn),
    .araddr (axi_araddr),
    .arlen  (axi_arlen),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rdata  (axi_rdata),
    .rresp  (axi_rresp),
    .rlast  (axi_rlast),
    .rvalid (axi_rvalid),
    .rready (axi_rready)
  );

  mctf_tb_stream_source #(.WIDTH(32)) u_block (
    .clk  (clk_core_out),
    .cycle(core_cycle),
    .data (blk_data),
    .valid(blk_valid),
    .ready(blk_ready)
  );

  mctf_tb_stream_source #(.WIDTH(33)) u_vector (
    .clk  (clk_core_out),
    .cycle(core_cycle),
    .data ({mv_sof, mv_data}),
    .valid(mv_valid),
    .ready(mv_ready)
  );

  mctf_tb_stream_sink u_denoised (
    .clk     (clk_core_out),
    .cycle   (core_cycle),
    .in_reset(core_in_reset),
    .data    (dn_data),
    .valid   (dn_valid),
    .ready   (dn_ready)
  );

  mctf_tb_ahb_checker u_ahb_checker (
    .enable   (!scan_mode),
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (ahb_hsel),
    .htrans   (ahb_htrans),
    .hready   (ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp)
  );

  mctf_tb_axi_checker u_axi_checker (
    .enable       (!scan_mode),
    .clk          (clk_core_out),
    .rst_n        (hresetn),
    .core_in_reset(core_in_reset),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .rlast        (axi_rlast),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready)
  );

  mctf_tb_reset_checker u_reset_checker (
    .enable       (1'b1),
    .clk          (clk_core_out),
    .core_in_reset(core_in_reset),
    .blk_ready    (blk_ready),
    .mv_ready     (mv_ready),
    .dn_valid     (dn_valid)
  );

  mctf_tb_start_checker u_start_checker (
    .enable           (!scan_mode),
    .clk              (clk_core_out),
    .cycle            (core_cycle),
    .core_in_reset    (core_in_reset),
    .core_seen_running(core_seen_running),
    .blk_sof          (blk_data[20]),
    .blk_eof          (blk_data[21]),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .mv_sof           (mv_sof),
    .mv_valid         (mv_valid),
    .mv_ready         (mv_ready),
    .dn_valid         (dn_valid),
    .dn_ready         (dn_ready)
  );

  // hclk starts off the reference edge so that the two drift
  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period))
      ref_period = 6.734;
    // the partition is tested here too, and its first clock is the core clock, eight reference periods
    if (ref_period < 2.0)
      ref_period = 8.0 * ref_period;
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // run state
  string       test_name;
  string       case_root = "tests/cases";
  string       case_name;
  int          errors = 0;
  int unsigned random_state = 1;
  real         watchdog_us = 300.0;

  int          frame_width = 3840;
  int          frame_height = 2176;
  longint      ref_stride = 64'h1400;
  longint      luma_base [2] = '{0, 0};
  longint      chroma_base [2] = '{0, 0};
  int          frame_beats = 0;
  int          frame_vectors = 0;
  int          frame_blocks = 0;
  int          frames = 0;

  logic [63:0] config_words [0:1023];
  int          config_count = 0;
  logic [63:0] grain_words [0:1023];
  int          grain_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s: %s (%0t, core cycle %0d)", test_name, message, $time, core_cycle);
  endtask

  // a stalled interface leaves nothing further to check, so the run ends at once
  task automatic fatal(input string message);
    fail(message);
    report_and_finish();
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // watchdog on simulated time
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    forever begin
      #1000;
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        report_and_finish();
      end
    end
  end

  // case files
  task automatic load_case(input string name);
    string folder;
    case_name = name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    folder = {case_root, "/", case_name, "/"};
    foreach (config_words[i])
      config_words[i] = '1;
    foreach (grain_words[i])
      grain_words[i] = '1;
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "mem.hex"}) || !file_exists({folder, "blk.hex"})
        || !file_exists({folder, "mv.hex"}) || !file_exists({folder, "dn.hex"})) begin
      fail($sformatf("case %s is incomplete in %s", case_name, case_root));
      report_and_finish();
    end
    $readmemh({folder, "config.hex"}, config_words);
    u_memory.load({folder, "mem.hex"});
    u_block.load({folder, "blk.hex"});
    u_vector.load({folder, "mv.hex"});
    u_denoised.load({folder, "dn.hex"});
    if (file_exists({folder, "grain.hex"}))
      $readmemh({folder, "grain.hex"}, grain_words);
    config_count = 0;
    while (config_count < 1024 && config_words[config_count] != 64'hFFFF_FFFF_FFFF_FFFF)
      config_count++;
    grain_count = 0;
    while (grain_count < 1024 && grain_words[grain_count] != 64'hFFFF_FFFF_FFFF_FFFF)
      grain_count++;

    // frame geometry from the register writes
    for (int i = 0; i < config_count; i++) begin
      logic [31:0] address;
      logic [31:0] data;
      {address, data} = config_words[i];
      case (address[11:0])
        ADDR_FRAME_SIZE: begin
          frame_width = int'(data[12:0]);
          frame_height = int'(data[28:16]);
        end
        ADDR_REF_STRIDE: ref_stride = longint'(data[15:0]);
        ADDR_REF0_LUMA_BASE: luma_base[0] = longint'(data);
        ADDR_REF0_CHROMA_BASE: chroma_base[0] = longint'(data);
        ADDR_REF1_LUMA_BASE: luma_base[1] = longint'(data);
        ADDR_REF1_CHROMA_BASE: chroma_base[1] = longint'(data);
        default: ;
      endcase
    end
    frame_beats = frame_width * frame_height;
    frame_vectors = frame_beats / 64;
    frame_blocks = frame_beats / BEATS_PER_BLOCK;
    if (frame_beats == 0 || frame_beats > (1 << 16)) begin
      fail($sformatf("case %s: frame %0dx%0d does not fit the bench", case_name, frame_width, frame_height));
      report_and_finish();
    end
    frames = 0;
    while ((frames + 1) * frame_beats <= (1 << 16) && u_block.beats[(frames + 1) * frame_beats - 1] != '1)
      frames++;
    if (frames == 0 || u_vector.beats[frames * frame_vectors - 1] == '1
        || u_denoised.expected[frames * frame_beats - 1] == '1) begin
      fail($sformatf("case %s: stream files shorter than one %0dx%0d frame", case_name, frame_width, frame_height));
      report_and_finish();
    end

    // a reference row spans ceil(W/6) words in both planes
    u_memory.planes.delete();
    for (int r = 0; r < 2; r++) begin
      u_memory.add_plane(luma_base[r], ref_stride, longint'(frame_height), longint'(8 * ((frame_width + 5) / 6)));
      u_memory.add_plane(chroma_base[r], ref_stride, longint'(frame_height), longint'(8 * ((frame_width + 5) / 6)));
    end
    $display("case %s: %0dx%0d, %0d blocks, %0d frames, %0d register writes, %0d grain reads", case_name,
             frame_width, frame_height, frame_blocks, frames, config_count, grain_count);
  endtask

  // register access
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input ahb_response_t expected);
    ahb_response_t response;
    u_ahb.write(address, data, response);
    if (response != expected)
      fail($sformatf("write 0x%03h: response %s, expected %s", address, response.name(), expected.name()));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    ahb_response_t response;
    logic [31:0] data;
    u_ahb.read(address, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("%s: read 0x%03h gave %s", what, address, response.name()));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%03h gave %08h, expected %08h (mask %08h)", what, address, data, value, mask));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    ahb_response_t response;
    u_ahb.read(address, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read 0x%03h gave %s", address, response.name()));
  endtask

  task automatic write_config();
    for (int i = 0; i < config_count; i++)
      write_expect(config_words[i][43:32], config_words[i][31:0], RESPONSE_OKAY);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count)
      @(posedge hclk);
  endtask

  // polls PLL_STATUS until locked and the core is out of reset
  task automatic wait_core_ready(input real timeout_us);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_value(ADDR_PLL_STATUS, status);
      if (status[0] && !status[1]) begin
        core_seen_running = !core_in_reset;
        break;
      end
      if ($realtime - start > timeout_us * 1000.0) begin
        fatal($sformatf("core not out of reset after %0.1f us, PLL_STATUS %08h", timeout_us, status));
      end
      hclk_cycles(8);
    end
  endtask

  task automatic release_hresetn();
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
  endtask

  task automatic power_up();
    // the design's assertions read registers that hold their random start values until the
    // core reset has been released
    $assertoff;

    // the resets fall from high and one scan_clk edge in scan mode clocks both domains in reset, because a
    // simulator resets a flop only on an edge of its asynchronous reset or clock, where silicon acts on the
    // level. the core reset also waits for the pll lock, which starts low, so the falling resets alone never
    // reach its synchronizer
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    #0.01;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    scan_mode = 1'b1;
    #0.01;
    scan_clk = 1'b1;
    #0.01;
    scan_clk = 1'b0;
    #0.01;
    scan_mode = 1'b0;
    #50;
    core_rst_n = 1'b1;
    release_hresetn();
    wait_core_ready(5.0);
    $asserton;
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'hF, "IRQ_STATUS after power-up");
    write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
  endtask

  // back-to-back write and read of one core register while the core leaves reset. ERROR is expected
  // until the bridge sees the core, and the first OKAY must be exact (no replayed write, no lost one)
  task automatic access_after_core_reset(input logic [11:0] address, input logic [31:0] value, input real timeout_us);
    ahb_result_t written;
    ahb_result_t read;
    int write_tag;
    int read_tag;
    bit answered;
    realtime answered_time;
    logic [31:0] answered_data;
    int okay_pairs;
    int error_pairs;
    logic [31:0] expected;
    realtime start;
    answered = 0;
    okay_pairs = 0;
    error_pairs = 0;
    expected = core_reset_value(address);
    start = $realtime;
    while (okay_pairs < 2) begin
      if ($realtime - start > timeout_us * 1000.0) begin
        fatal($sformatf("register 0x%03h still answers ERROR %0.1f us after a reset", address, timeout_us));
      end
      u_ahb.post(1'b1, address, value, 3'd2, write_tag);
      u_ahb.post(1'b0, address, 32'h0, 3'd2, read_tag);
      u_ahb.collect(write_tag, written);
      u_ahb.collect(read_tag, read);
      if (written.response == RESPONSE_ABORTED || read.response == RESPONSE_ABORTED) begin
        fail("access aborted with hresetn high");
        return;
      end
      if (answered && (written.response != RESPONSE_OKAY || read.response != RESPONSE_OKAY)) begin
        fail($sformatf("0x%03h answered OKAY at %0.1f ns (read %08h), then ERROR: an access was taken while the core was in reset",
                       address, answered_time, answered_data));
        answered = 0;
        okay_pairs = 0;
        expected = core_reset_value(address);
        continue;
      end
      if (written.response == RESPONSE_OKAY)
        expected = value;
      if (read.response == RESPONSE_OKAY) begin
        if (read.rdata !== expected)
          fail($sformatf("read of 0x%03h after reset gave %08h, expected %08h (%s)", address, read.rdata,
                         expected, (written.response == RESPONSE_OKAY) ? "written just before" : "reset value"));
      end
      if (!answered && (written.response == RESPONSE_OKAY || read.response == RESPONSE_OKAY)) begin
        core_seen_running = !core_in_reset;
        answered = 1;
        answered_time = $realtime;
        answered_data = read.rdata;
      end
      if (written.response == RESPONSE_OKAY && read.response == RESPONSE_OKAY)
        okay_pairs++;
      else
        error_pairs++;
      value = value + 32'h20;
    end
    note($sformatf("register 0x%03h answered after %0d refused pairs", address, error_pairs));
  endtask

  // traffic
  task automatic start_frame(input int first_block, input int blocks);
    u_denoised.expect_beats(first_block * BEATS_PER_BLOCK, (first_block + blocks) * BEATS_PER_BLOCK);
    u_block.start(first_block * BEATS_PER_BLOCK, (first_block + blocks) * BEATS_PER_BLOCK);
    u_vector.start(first_block * VECTORS_PER_BLOCK, (first_block + blocks) * VECTORS_PER_BLOCK);
  endtask

  task automatic wait_frame(input longint timeout_cycles);
    longint start;
    int last_received;
    longint last_progress;
    start = core_cycle;
    last_received = u_denoised.received;
    last_progress = core_cycle;
    while (!u_denoised.done()) begin
      @(posedge clk_core_out);
      if (u_denoised.received != last_received) begin
        last_received = u_denoised.received;
        last_progress = core_cycle;
      end
      if (core_cycle - start > timeout_cycles || core_cycle - last_progress > 20000) begin
        fatal($sformatf("output stopped at dn beat %0d of %0d (blk beats taken %0d, vectors %0d, bursts %0d)",
                        u_denoised.next_index, u_denoised.stop_index, u_block.accepted, u_vector.accepted,
                        u_memory.accepted));
      end
    end
  endtask

  // after a core reset the old frame's remaining beats still come, and must be dropped
  task automatic wait_output_beats(input int beats);
    longint start;
    start = core_cycle;
    while (u_denoised.next_index < beats) begin
      @(posedge clk_core_out);
      if (core_cycle - start > 40000) begin
        fatal($sformatf("dn beat %0d not reached, output at %0d", beats, u_denoised.next_index));
      end
    end
  endtask

  task automatic wait_drained();
    longint start;
    start = core_cycle;
    while (u_axi_checker.outstanding != 0) begin
      @(posedge clk_core_out);
      if (core_cycle - start > 20000) begin
        fatal($sformatf("%0d bursts still outstanding", u_axi_checker.outstanding));
      end
    end
  endtask

  task automatic note(input string message);
    $display("%t: %s", $realtime, message);
  endtask

  // the start timing check must meet frames that follow each other while streaming
  task automatic expect_back_to_back_starts(input int baseline, input string what);
    if (u_start_checker.back_to_back <= baseline)
      fail($sformatf("%s: no frame start right behind the frame before was timed", what));
  endtask

  task automatic keep_remainder(input int beats);
    u_denoised.expect_beats(0, 0);
    if (u_block.next_index + beats < u_block.stop_index)
      u_block.stop_index = u_block.next_index + beats;
    if (u_vector.next_index + beats / 64 + 1 < u_vector.stop_index)
      u_vector.stop_index = u_vector.next_index + beats / 64 + 1;
  endtask

  task automatic wait_sources();
    longint start;
    start = core_cycle;
    while (!(u_block.done() && u_vector.done())) begin
      @(posedge clk_core_out);
      if (core_cycle - start > 20000) begin
        fatal($sformatf("block and vector beats not taken after a reset (blk %0d of %0d, vectors %0d of %0d)",
                        u_block.next_index, u_block.stop_index, u_vector.next_index, u_vector.stop_index));
      end
    end
  endtask

  task automatic set_stalls(input int percent);
    u_block.gap_percent = percent;
    u_vector.gap_percent = percent;
    u_denoised.ready_percent = 100 - percent;
    u_memory.arready_stall_percent = percent;
    u_memory.rvalid_gap_percent = percent;
  endtask

  task automatic pulse_core_reset(input real width_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(input real width_ns);
    hresetn = 1'b0;
    #(width_ns);
    hresetn = 1'b1;
  endtask

  function automatic int blocks_to_run(input int default_blocks);
    int blocks;
    blocks = default_blocks;
    void'($value$plusargs("blocks=%d", blocks));
    if (blocks > frame_blocks || blocks <= 0)
      blocks = frame_blocks;
    return blocks;
  endfunction

  function automatic longint frame_timeout(input int blocks);
    return longint'(blocks) * 16000 + 40000;
  endfunction

  // clk_core_out period over a number of edges
  task automatic measure_core_period(input real expected_ns, input string what);
    realtime first;
    realtime last;
    @(posedge clk_core_out);
    first = $realtime;
    repeat (64)
      @(posedge clk_core_out);
    last = $realtime;
    if ((last - first) / 64.0 < expected_ns * 0.99 || (last - first) / 64.0 > expected_ns * 1.01)
      fail($sformatf("%s: clk_core_out period %0.4f ns, expected %0.4f ns", what, (last - first) / 64.0, expected_ns));
  endtask

  // grain results against the model
  task automatic check_grain_registers();
    if (grain_count == 0) begin
      fail($sformatf("case %s has no grain register list", case_name));
      return;
    end
    for (int i = 0; i < grain_count; i++)
      read_expect(grain_words[i][43:32], grain_words[i][31:0], 32'hFFFF_FFFF, "grain register");
  endtask

  // counters that are final once the frame is out
  task automatic check_counters();
    for (int i = 0; i < grain_count; i++)
      if (grain_words[i][63:32] == 32'(ADDR_CLAMP_COUNT) || grain_words[i][63:32] == 32'(ADDR_SAT_COUNT))
        read_expect(grain_words[i][43:32], grain_words[i][31:0], 32'hFFFF_FFFF, "counter after the frame");
  endtask

  task automatic wait_irq(input real timeout_us, input string what);
    realtime start;
    start = $realtime;
    while (!irq) begin
      @(posedge hclk);
      if ($realtime - start > timeout_us * 1000.0) begin
        fatal($sformatf("no interrupt for %s within %0.0f us", what, timeout_us));
      end
    end
  endtask

  task automatic report_and_finish();
    int total;
    if (u_start_checker.pairs == 0)
      fail("no start beats taken, so the start checks never ran");
    total = errors + u_denoised.errors + u_memory.errors + u_ahb_checker.errors + u_axi_checker.errors
            + u_reset_checker.errors + u_start_checker.errors;
    $display("checked: %0d dn beats, %0d bursts (most outstanding %0d), %0d AHB transfers (%0d ERROR), %0d drains",
             u_denoised.received, u_memory.completed, u_axi_checker.most_outstanding, u_ahb_checker.transfers,
             u_ahb_checker.error_responses, u_axi_checker.drains);
    $display("checked: %0d start pairs, %0d of them timed (%0d after an EOF, %0d back to back)", u_start_checker.pairs,
             u_start_checker.timed, u_start_checker.timed_after_eof, u_start_checker.back_to_back);
    if (total != 0)
      $display("errors: bench %0d, dn %0d (beats %0d to %0d), axi memory %0d, ahb %0d, axi %0d, reset %0d, start %0d",
               errors, u_denoised.errors, u_denoised.first_error, u_denoised.last_error, u_memory.errors,
               u_ahb_checker.errors, u_axi_checker.errors, u_reset_checker.errors, u_start_checker.errors);
    $display("FIGURE cycles %0d", core_cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // sustained workload, dn_ready high, 200-cycle reads
  task automatic test_workload();
    int blocks;
    int row_blocks;
    int first;
    int last;
    longint span;
    longint latency;
    longint worst;
    longint worst_later;
    load_case("workload");
    power_up();
    write_config();
    u_memory.latency = 200;
    blocks = blocks_to_run(frame_blocks);
    start_frame(0, blocks);
    wait_frame(frame_timeout(blocks));
    if (blocks == frame_blocks)
      check_counters();

    row_blocks = frame_width / 32;
    if (row_blocks > blocks)
      row_blocks = blocks;
    if (row_blocks < 2) begin
      fail("the workload needs two blocks in a row");
    end else begin
      first = BEATS_PER_BLOCK;
      last = row_blocks * BEATS_PER_BLOCK - 1;
      span = u_denoised.accept_cycle[last] - u_denoised.accept_cycle[first] + 2;
      $display("FIGURE samples_per_kcycle %0d", (2 * longint'(last - first + 1) * 1000) / span);
      $display("FIGURE steady_start_ns %0d", longint'(u_denoised.accept_time[first]));
      $display("FIGURE steady_end_ns %0d", longint'(u_denoised.accept_time[last]));
    end

    // from the handshake of a strip's last input beat to its first output beat
    worst = 0;
    worst_later = 0;
    for (int s = 0; s < blocks * 4; s++) begin
      latency = u_denoised.accept_cycle[s * BEATS_PER_STRIP] - u_block.accept_cycle[s * BEATS_PER_STRIP + BEATS_PER_STRIP - 1];
      if (latency > worst)
        worst = latency;
      if ((s / 4) % (frame_width / 32) != 0 && latency > worst_later)
        worst_later = latency;
    end
    $display("strip latency %0d cycles at most, %0d without the first block of a row", worst, worst_later);
    $display("FIGURE strip_latency_cycles %0d", worst);
  endtask

  // random stalls on every handshake
  task automatic test_backpressure();
    int blocks;
    load_case("workload");
    power_up();
    write_config();
    u_memory.latency = 200;
    set_stalls(30);
    u_denoised.ready_percent = 60;
    blocks = blocks_to_run(4);
    start_frame(0, blocks);
    wait_frame(frame_timeout(blocks) * 3);
  endtask

  // a later frame waits for the previous publication because the expected picks assume it
  task automatic test_grain(input string name);
    real wait_us;
    load_case(name);
    power_up();
    write_config();
    u_memory.latency = 200;
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE, RESPONSE_OKAY);
    hclk_cycles(4);
    if (irq)
      fail("irq high before any frame");
    wait_us = 300.0;
    void'($value$plusargs("grain_wait_us=%f", wait_us));
    for (int f = 0; f < frames; f++) begin
      start_frame(f * frame_blocks, frame_blocks);
      wait_frame(frame_timeout(frame_blocks));
      watchdog_us = watchdog_us + wait_us;
      wait_irq(wait_us, $sformatf("FRAME_DONE of frame %0d", f));
      read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE, 32'h1 << IRQ_FRAME_DONE, "FRAME_DONE");
      read_expect(ADDR_FRAME_COUNT, f + 1, 32'hFFFF_FFFF, "FRAME_COUNT");
      write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE, RESPONSE_OKAY);
      hclk_cycles(4);
      if (irq)
        fail("irq still high after FRAME_DONE was cleared");
    end
    read_expect(ADDR_GRAIN_STATUS, 32'h0, 32'h100, "solver idle");
    check_grain_registers();
  endtask

  // the three grain cases in turn, each from power-up
  task automatic test_grain_cases();
    test_grain("grain");
    test_grain("onebin");
    test_grain("keep");
  endtask

  // word size only, unmapped addresses read 0, read-only registers ignore writes
  task automatic check_bus_rules();
    ahb_result_t result;
    u_ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd0, result);
    if (result.response != RESPONSE_ERROR)
      fail($sformatf("byte read of ID: %s, expected ERROR", result.response.name()));
    u_ahb.transfer(1'b1, ADDR_IRQ_ENABLE, 32'hF, 3'd1, result);
    if (result.response != RESPONSE_ERROR)
      fail($sformatf("halfword write of IRQ_ENABLE: %s, expected ERROR", result.response.name()));
    u_ahb.transfer(1'b1, ADDR_REF_STRIDE, 32'h40, 3'd0, result);
    if (result.response != RESPONSE_ERROR)
      fail($sformatf("byte write of REF_STRIDE: %s, expected ERROR", result.response.name()));
    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after a refused write");
    write_expect(ADDR_ID, 32'h0, RESPONSE_OKAY);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    read_expect(12'h020, 32'h0, 32'hFFFF_FFFF, "unmapped fabric word");
    read_expect(12'h3F0, 32'h0, 32'hFFFF_FFFF, "unmapped core word");
    write_expect(12'h3F0, 32'h1234_5678, RESPONSE_OKAY);
    write_expect(ADDR_PICK_COUNT, 32'h55, RESPONSE_OKAY);
    read_expect(ADDR_PICK_COUNT, 32'h0, 32'hFFFF_FFFF, "PICK_COUNT after a write");
  endtask

  // core reset while the solver runs, then a frame whose last pick waits while the next frame starts
  task automatic test_solver_reset();
    logic [31:0] status;
    realtime start;
    int extra_blocks;
    int back_to_back;
    load_case("limit");
    power_up();
    write_config();
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE, RESPONSE_OKAY);
    u_memory.latency = 200;
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));
    watchdog_us = watchdog_us + 300.0;
    start = $realtime;
    status = 32'h0;
    while (!status[8]) begin
      read_value(ADDR_GRAIN_STATUS, status);
      if (irq || $realtime - start > 300000.0) begin
        fail("solver run not seen in GRAIN_STATUS.BUSY");
        return;
      end
    end
    note("core reset while the solver runs");
    pulse_core_reset(20.0);
    access_after_core_reset(ADDR_REF_STRIDE, 32'h0000_1C00, 5.0);
    read_expect(ADDR_GRAIN_STATUS, 32'h0, 32'h11F, "GRAIN_STATUS after a reset in the solver");
    read_expect(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a reset in the solver");
    read_expect(ADDR_PICK_COUNT, 32'h0, 32'hFFFF_FFFF, "PICK_COUNT after a reset in the solver");
    read_expect(12'h240, 32'h0, 32'hFFFF_FFFF, "COEF_Y after a reset in the solver");
    read_expect(12'h2C0, 32'h0, 32'hFFFF_FFFF, "SCALE after a reset in the solver");
    hclk_cycles(2000);
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, (32'h1 << IRQ_CORE_RESET) | (32'h1 << IRQ_FRAME_DONE),
                "no publication after a reset in the solver");
    read_expect(ADDR_GRAIN_STATUS, 32'h0, 32'h100, "solver idle after the reset");

    // two blocks of the next frame end while the lanes still work on block 0, so PENDING, LANES and
    // the new HELD fill three slots. The next frame does not end, so the publication is this frame's
    extra_blocks = 2;
    for (int i = 0; i < extra_blocks * BEATS_PER_BLOCK; i++) begin
      u_block.beats[frame_beats + i] = u_block.beats[i];
      u_denoised.expected[frame_beats + i] = u_denoised.expected[i];
    end
    for (int i = 0; i < extra_blocks * VECTORS_PER_BLOCK; i++)
      u_vector.beats[frame_vectors + i] = u_vector.beats[i];
    write_config();
    back_to_back = u_start_checker.back_to_back;
    start_frame(0, frame_blocks + extra_blocks);
    wait_frame(frame_timeout(frame_blocks + extra_blocks));
    expect_back_to_back_starts(back_to_back, "frame and the next one's first blocks");
    watchdog_us = watchdog_us + 300.0;
    wait_irq(300.0, "FRAME_DONE after the reset in the solver");
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE, 32'h1 << IRQ_FRAME_DONE, "FRAME_DONE");
    read_expect(ADDR_FRAME_COUNT, 32'h1, 32'hFFFF_FFFF, "FRAME_COUNT");
    read_expect(ADDR_GRAIN_STATUS, 32'h0, 32'h100, "solver idle");
    check_grain_registers();
  endtask

  // first block row and column of a frame, then a read error
  task automatic test_edges();
    longint start;
    load_case("edges");
    power_up();
    check_bus_rules();
    write_config();
    u_memory.latency = 200;
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));
    check_counters();

    // read error, sticky status and interrupt
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_AXI_ERROR, RESPONSE_OKAY);
    read_expect(ADDR_CORE_STATUS, 32'h0, 32'h1, "AXI_ERROR before the error");
    u_memory.error_burst = u_memory.accepted;
    u_denoised.checking = 0;
    start_frame(0, 2);
    start = core_cycle;
    while (u_memory.completed <= u_memory.error_burst && core_cycle - start < 20000)
      @(posedge clk_core_out);
    if (u_memory.completed <= u_memory.error_burst)
      fail("no burst fetched for the second frame");
    wait_irq(5.0, "AXI_ERROR");
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_AXI_ERROR, 32'h1 << IRQ_AXI_ERROR, "IRQ_STATUS after a read error");
    read_expect(ADDR_CORE_STATUS, 32'h1, 32'h1, "CORE_STATUS after a read error");
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_AXI_ERROR, RESPONSE_OKAY);
    read_expect(ADDR_CORE_STATUS, 32'h1, 32'h1, "AXI_ERROR sticky");
  endtask

  // core_rst_n alone, once with the most bursts outstanding and once in mid-output
  task automatic test_core_reset();
    int tag;
    ahb_result_t result;
    longint start;
    load_case("edges");
    power_up();
    write_config();
    u_memory.latency = 200;
    start_frame(0, frame_blocks);

    start = core_cycle;
    while (u_axi_checker.outstanding < 32 && core_cycle - start < 4000)
      @(posedge clk_core_out);
    note($sformatf("core reset with %0d bursts outstanding", u_axi_checker.outstanding));
    if (u_axi_checker.outstanding < 16)
      fail($sformatf("only %0d bursts outstanding before the core reset", u_axi_checker.outstanding));
    u_ahb.post(1'b1, ADDR_WEIGHT, 32'h0101_0101, 3'd2, tag);
    hclk_cycles(2);
    #0.7;
    keep_remainder(200);
    pulse_core_reset(20.0);
    u_ahb.collect(tag, result);
    access_after_core_reset(ADDR_REF_STRIDE, 32'h0000_2000, 5.0);
    read_expect(ADDR_WEIGHT, core_reset_value(ADDR_WEIGHT), 32'hFFFF_FFFF, "WEIGHT after a write cut by a core reset");
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET");
    write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    wait_sources();
    wait_drained();
    write_config();
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));

    // second reset in mid-output
    note("frame after the first core reset checked, second frame");
    start_frame(0, frame_blocks);
    wait_output_beats(BEATS_PER_BLOCK + 300);
    note("core reset in mid-output");
    u_ahb.post(1'b0, ADDR_FRAME_SIZE, 32'h0, 3'd2, tag);
    hclk_cycles(1);
    #1.3;
    keep_remainder(300);
    pulse_core_reset(20.0);
    u_ahb.collect(tag, result);
    if (result.response == RESPONSE_OKAY && result.rdata[12:0] != 13'(frame_width))
      fail($sformatf("FRAME_SIZE read cut by a core reset gave %08h", result.rdata));
    access_after_core_reset(ADDR_REF_STRIDE, 32'h0000_3000, 5.0);
    read_expect(ADDR_FRAME_SIZE, core_reset_value(ADDR_FRAME_SIZE), 32'hFFFF_FFFF, "FRAME_SIZE after a core reset");
    wait_sources();
    write_config();
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));
  endtask

  // hresetn alone in mid-traffic, with an access queued for the first cycle after the fabric reset ends
  task automatic test_fabric_reset();
    int tag;
    int tags [4];
    longint release_cycle;
    ahb_result_t result;
    load_case("edges");
    power_up();
    write_config();
    u_memory.latency = 200;
    write_expect(ADDR_IRQ_ENABLE, 32'h5, RESPONSE_OKAY);
    start_frame(0, frame_blocks);
    wait_output_beats(BEATS_PER_BLOCK + 300);

    note("hresetn in mid-output");
    u_ahb.post(1'b1, ADDR_FRAME_SIZE, 32'h0040_0040, 3'd2, tag);
    hclk_cycles(3);
    #0.9;
    keep_remainder(300);
    hresetn = 1'b0;
    u_ahb.post(1'b0, ADDR_ID, 32'h0, 3'd2, tags[0]);
    u_ahb.post(1'b1, ADDR_IRQ_ENABLE, 32'hA, 3'd2, tags[1]);
    u_ahb.post(1'b0, ADDR_IRQ_ENABLE, 32'h0, 3'd2, tags[2]);
    u_ahb.post(1'b0, ADDR_PLL_CTRL, 32'h0, 3'd2, tags[3]);
    #20.0;
    release_hresetn();
    release_cycle = u_ahb.cycle;
    u_ahb.collect(tag, result);
    if (result.response != RESPONSE_ABORTED)
      fail("transfer in flight at hresetn not cut");
    u_ahb.collect(tags[0], result);
    if (result.response != RESPONSE_OKAY || result.rdata != ID_VALUE)
      fail($sformatf("ID in the first cycle after the fabric reset: %s %08h", result.response.name(), result.rdata));
    if (result.address_cycle != release_cycle + 3)
      fail($sformatf("first access after hresetn taken in cycle %0d after hresetn rose", result.address_cycle - release_cycle));
    u_ahb.collect(tags[1], result);
    if (result.response != RESPONSE_OKAY)
      fail($sformatf("IRQ_ENABLE write after hresetn: %s", result.response.name()));
    u_ahb.collect(tags[2], result);
    if (result.response != RESPONSE_OKAY || result.rdata != 32'hA)
      fail($sformatf("IRQ_ENABLE after hresetn: %s %08h, expected 0000000a", result.response.name(), result.rdata));
    u_ahb.collect(tags[3], result);
    if (result.response != RESPONSE_OKAY || result.rdata != PLL_CODE_X8)
      fail($sformatf("PLL_CTRL after hresetn: %s %08h", result.response.name(), result.rdata));
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET after hresetn");

    access_after_core_reset(ADDR_REF_STRIDE, 32'h0000_2400, 5.0);
    read_expect(ADDR_FRAME_SIZE, core_reset_value(ADDR_FRAME_SIZE), 32'hFFFF_FFFF, "FRAME_SIZE after hresetn");
    wait_sources();
    write_config();
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));
  endtask

  // resets of minimum length, alone and together, swept over the cycles of a core register write
  task automatic test_reset_phases();
    int tag;
    ahb_result_t result;
    int span;
    int iterations;
    int kind;
    real offset;
    logic [31:0] irq_enable;
    logic [11:0] target;
    logic [31:0] value;
    logic [11:0] noise_words [3];
    load_case("edges");
    power_up();
    write_config();
    u_memory.latency = 100;
    set_stalls(20);

    // length of one core write, in hclk cycles
    u_ahb.transfer(1'b1, ADDR_COUNT_THRESHOLD, 32'd300, 3'd2, result);
    span = result.wait_cycles + 2;
    $display("a core register write takes %0d hclk cycles", span);
    iterations = 3 * (span + 1);
    irq_enable = 32'h0;
    start_frame(0, frame_blocks);

    for (int i = 0; i < iterations; i++) begin
      kind = i % 3;
      offset = (i / 3) * hclk_period + 0.1 + 2.3 * real'(random_below(random_state, 1000)) / 1000.0;

      // random start state
      irq_enable = random_below(random_state, 16);
      write_expect(ADDR_IRQ_ENABLE, irq_enable, RESPONSE_OKAY);
      for (int k = 0; k < 3; k++) begin
        noise_words[k] = ADDR_NOISE_INV + 12'(4 * random_below(random_state, 24));
        write_expect(noise_words[k], random_next(random_state) & 32'h0FFF_0FFF, RESPONSE_OKAY);
      end
      if (random_percent(random_state, 40)) begin
        write_config();
        start_frame(0, frame_blocks);
      end
      repeat (random_below(random_state, 1500))
        @(posedge clk_core_out);

      // the cut write
      target = (i % 2 == 0) ? ADDR_WEIGHT + 12'(4 * random_below(random_state, 16)) : ADDR_COUNT_THRESHOLD;
      value = (i % 2 == 0) ? (random_next(random_state) & 32'h7F7F_7F7F) : (random_next(random_state) & 32'h00FF_FFFF);
      note($sformatf("reset %0d of %0d, kind %0d, %0.2f ns into a write of 0x%03h", i, iterations, kind, offset, target));
      u_ahb.post(1'b1, target, value, 3'd2, tag);
      u_ahb.wait_address(tag);
      #(offset);
      keep_remainder(random_below(random_state, 400));
      if (kind == 0) begin
        pulse_core_reset(20.0);
      end else if (kind == 1) begin
        pulse_hresetn(20.0);
      end else begin
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        #20.0;
        core_rst_n = 1'b1;
        hresetn = 1'b1;
      end
      u_ahb.collect(tag, result);
      if (kind == 0 && result.response == RESPONSE_ABORTED)
        fail("write cut by a core reset abandoned with hresetn high");

      access_after_core_reset(ADDR_REF_STRIDE, 32'h0000_1800 + 32'(32 * i), 5.0);
      read_expect(target, core_reset_value(target), 32'hFFFF_FFFF,
                  $sformatf("reset %0d (kind %0d, %0.2f ns after the address phase): written register", i, kind, offset));
      for (int k = 0; k < 3; k++)
        read_expect(noise_words[k], core_reset_value(noise_words[k]), 32'hFFFF_FFFF, "NOISE_INV after reset");
      read_expect(ADDR_FRAME_SIZE, core_reset_value(ADDR_FRAME_SIZE), 32'hFFFF_FFFF, "FRAME_SIZE after reset");
      read_expect(ADDR_PICK_COUNT, 32'h0, 32'hFFFF_FFFF, "PICK_COUNT after reset");
      read_expect(ADDR_IRQ_ENABLE, (kind == 0) ? irq_enable : 32'h0, 32'hF, "IRQ_ENABLE after reset");
      read_expect(ADDR_PLL_CTRL, PLL_CODE_X8, 32'hFFFF_FFFF, "PLL_CTRL after reset");
      read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET after reset");
      write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    end

    // and the design still filters a whole frame
    wait_sources();
    set_stalls(0);
    write_config();
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));
  endtask

  // short loss of lock from the PLL model
  real lock_drop_ns = -1.0;
  real lock_drop_width_ps = 0.0;
  initial begin
    if ($value$plusargs("pll_lock_drop_ns=%f", lock_drop_ns)) begin
      void'($value$plusargs("pll_lock_drop_width_ps=%f", lock_drop_width_ps));
      #(lock_drop_ns);
      lock_drop_known = 1'b1;
      #(lock_drop_width_ps / 1000.0);
      lock_drop_known = 1'b0;
    end
  end

  // an hclk edge inside the lock drop would let the synchronizer see it
  bit lock_drop_sampled = 0;
  always @(posedge hclk)
    if (lock_drop_known)
      lock_drop_sampled = 1;

  task automatic test_lock_drop();
    int set_tag;
    int clear_tag;
    ahb_result_t result;
    load_case("edges");
    if (lock_drop_ns < 0.0) begin
      fail("no +pll_lock_drop_ns given");
      return;
    end
    power_up();
    write_config();
    write_expect(ADDR_IRQ_ENABLE, (32'h1 << IRQ_CORE_RESET) | (32'h1 << IRQ_LOCK_LOST), RESPONSE_OKAY);
    u_memory.latency = 200;
    read_expect(ADDR_PLL_CTRL, PLL_CODE_X8, 32'h0001_0FFF, "PLL_CTRL before the drop");
    read_expect(ADDR_PLL_STATUS, 32'h1, 32'h3, "PLL_STATUS before the drop");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS before the drop");
    if ($realtime >= lock_drop_ns)
      fail("lock drop before the traffic started");

    // whole frames until the drop, so that it falls in mid-traffic
    while ($realtime < lock_drop_ns) begin
      start_frame(0, frame_blocks);
      while (!u_denoised.done() && $realtime < lock_drop_ns)
        @(posedge clk_core_out);
      if ($realtime < lock_drop_ns)
        wait_frame(frame_timeout(frame_blocks));
    end
    if (u_block.accepted == 0 || u_denoised.done())
      fail($sformatf("lock drop outside the traffic (%0d block beats taken, dn beat %0d)", u_block.accepted,
                     u_denoised.next_index));
    keep_remainder(300);
    note($sformatf("lock dropped at dn beat %0d, %0d bursts outstanding", u_denoised.received, u_axi_checker.outstanding));
    #(lock_drop_width_ps / 1000.0);
    if (lock_drop_sampled)
      note("an hclk edge fell inside the lock drop");
    if (lock_drop_sampled && lock_drop_width_ps < 1000.0 * hclk_period)
      fail("an hclk edge fell inside a drop shorter than an hclk period, so the run does not test a drop that no edge samples");
    wait_irq(5.0, "CORE_RESET after a lock drop");
    access_after_core_reset(ADDR_REF_STRIDE, 32'h0000_2800, 5.0);
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET after a lock drop");
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_LOCK_LOST, 32'h1 << IRQ_LOCK_LOST, "LOCK_LOST after a lock drop");
    read_expect(ADDR_FRAME_SIZE, core_reset_value(ADDR_FRAME_SIZE), 32'hFFFF_FFFF, "FRAME_SIZE after a lock drop");
    write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    wait_sources();
    write_config();
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));

    // a loss that PLL_RESET requests
    note("PLL_RESET set and cleared");
    write_expect(ADDR_PLL_CTRL, PLL_RESET_BIT | PLL_CODE_X8, RESPONSE_OKAY);
    #1.0;
    pll_reset_known = 1'b1;
    hclk_cycles(8);
    write_expect(ADDR_PLL_CTRL, PLL_CODE_X8, RESPONSE_OKAY);
    pll_reset_known = 1'b0;
    wait_core_ready(5.0);
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, (32'h1 << IRQ_CORE_RESET) | (32'h1 << IRQ_LOCK_LOST),
                "CORE_RESET without LOCK_LOST after PLL_RESET");

    // the shortest requested loss, PLL_RESET set and cleared by back-to-back writes
    note("PLL_RESET set and cleared by back-to-back writes");
    write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    u_ahb.post(1'b1, ADDR_PLL_CTRL, PLL_RESET_BIT | PLL_CODE_X8, 3'd2, set_tag);
    u_ahb.post(1'b1, ADDR_PLL_CTRL, PLL_CODE_X8, 3'd2, clear_tag);
    u_ahb.collect(set_tag, result);
    #1.0;
    pll_reset_known = 1'b1;
    if (result.response != RESPONSE_OKAY)
      fail($sformatf("PLL_RESET set: %s", result.response.name()));
    u_ahb.collect(clear_tag, result);
    if (result.response != RESPONSE_OKAY)
      fail($sformatf("PLL_RESET cleared: %s", result.response.name()));
    pll_reset_known = 1'b0;
    wait_core_ready(5.0);
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, (32'h1 << IRQ_CORE_RESET) | (32'h1 << IRQ_LOCK_LOST),
                "CORE_RESET without LOCK_LOST after a one-write PLL_RESET pulse");
  endtask

  // PLL reset and a new code, then scan mode in and out
  task automatic test_pll_program();
    int write_tag;
    int read_tag;
    int code_tag;
    int release_tag;
    ahb_result_t written;
    ahb_result_t read;
    ahb_result_t code_written;
    ahb_result_t release_written;
    logic [31:0] status;
    load_case("edges");
    power_up();
    write_config();
    u_memory.latency = 200;
    start_frame(0, 2);
    wait_frame(frame_timeout(2));

    // a core read right behind the PLL reset is refused at once
    note("PLL_RESET, then a core read");
    u_ahb.post(1'b1, ADDR_PLL_CTRL, PLL_RESET_BIT | PLL_CODE_X8, 3'd2, write_tag);
    u_ahb.post(1'b0, ADDR_FRAME_SIZE, 32'h0, 3'd2, read_tag);
    u_ahb.collect(write_tag, written);
    #1.0;
    pll_reset_known = 1'b1;
    u_denoised.expect_beats(0, 0);
    u_ahb.collect(read_tag, read);
    if (written.response != RESPONSE_OKAY)
      fail($sformatf("PLL_CTRL write: %s", written.response.name()));
    if (read.response != RESPONSE_ERROR)
      fail($sformatf("core read behind PLL_RESET: %s, expected ERROR", read.response.name()));
    else if (read.wait_cycles > 3)
      fail($sformatf("core read behind PLL_RESET refused after %0d wait cycles", read.wait_cycles));
    hclk_cycles(6);
    read_value(ADDR_PLL_STATUS, status);
    if (status[0] || !status[1])
      fail($sformatf("PLL_STATUS %08h with the PLL in reset", status));
    write_expect(ADDR_CORE_STATUS, 32'h0, RESPONSE_ERROR);

    // divide by 7 for a while
    note("PLL code for x7");
    write_expect(ADDR_PLL_CTRL, PLL_RESET_BIT | 32'h0000_0087, RESPONSE_OKAY);
    read_expect(ADDR_PLL_CTRL, PLL_RESET_BIT | 32'h0000_0087, 32'h0001_0FFF, "PLL_CTRL");
    write_expect(ADDR_PLL_CTRL, 32'h0000_0087, RESPONSE_OKAY);
    pll_reset_known = 1'b0;
    wait_core_ready(5.0);
    measure_core_period(ref_period / 7.0, "divider 7");
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET after PLL_RESET");
    write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    write_config();
    start_frame(0, 2);
    wait_frame(frame_timeout(2));

    // back to 8
    note("PLL code for x8");
    write_expect(ADDR_PLL_CTRL, PLL_RESET_BIT | 32'h0000_0087, RESPONSE_OKAY);
    #1.0;
    pll_reset_known = 1'b1;
    hclk_cycles(4);
    write_expect(ADDR_PLL_CTRL, PLL_RESET_BIT | PLL_CODE_X8, RESPONSE_OKAY);
    write_expect(ADDR_PLL_CTRL, PLL_CODE_X8, RESPONSE_OKAY);
    pll_reset_known = 1'b0;
    wait_core_ready(5.0);
    measure_core_period(ref_period / 8.0, "divider 8");

    // scan mode holds the PLL in reset and clocks the core from scan_clk, and hresetn brings it back
    note("scan mode");
    wait_drained();
    scan_clock_on = 1;
    #3.1;
    scan_mode = 1'b1;
    #200.0;
    measure_core_period(scan_period, "scan mode");
    #500.0;
    scan_mode = 1'b0;
    hresetn = 1'b0;
    #40.0;
    scan_clock_on = 0;
    release_hresetn();
    wait_core_ready(5.0);
    note("back from scan mode");
    read_expect(ADDR_PLL_CTRL, PLL_CODE_X8, 32'hFFFF_FFFF, "PLL_CTRL after scan mode");
    write_config();
    start_frame(0, frame_blocks);
    wait_frame(frame_timeout(frame_blocks));
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET after scan mode");
    write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);

    // the PLL model stops the run if its code changes as its reset falls
    note("PLL_RESET, then one write of a new code with PLL_RESET clear");
    write_expect(ADDR_PLL_CTRL, PLL_RESET_BIT | PLL_CODE_X8, RESPONSE_OKAY);
    #1.0;
    pll_reset_known = 1'b1;
    hclk_cycles(8);
    write_expect(ADDR_PLL_CTRL, 32'h0000_008C, RESPONSE_OKAY);
    pll_reset_known = 1'b0;
    release_pll(32'h0000_008C, "one write");

    // the code write and the release back to back, the closest that software can place them
    note("PLL_RESET, the code for x8, then PLL_RESET clear in the next cycle");
    write_expect(ADDR_PLL_CTRL, PLL_RESET_BIT | 32'h0000_008C, RESPONSE_OKAY);
    #1.0;
    pll_reset_known = 1'b1;
    hclk_cycles(8);
    u_ahb.post(1'b1, ADDR_PLL_CTRL, PLL_RESET_BIT | PLL_CODE_X8, 3'd2, code_tag);
    u_ahb.post(1'b1, ADDR_PLL_CTRL, PLL_CODE_X8, 3'd2, release_tag);
    u_ahb.collect(code_tag, code_written);
    u_ahb.collect(release_tag, release_written);
    if (code_written.response != RESPONSE_OKAY || release_written.response != RESPONSE_OKAY)
      fail($sformatf("PLL_CTRL writes back to back: %s, %s", code_written.response.name(),
                     release_written.response.name()));
    pll_reset_known = 1'b0;
    release_pll(PLL_CODE_X8, "two writes");
  endtask

  // after a release of the PLL reset: the period of clk_core_out must follow the code that PLL_CTRL reads
  task automatic release_pll(input logic [31:0] code, input string what);
    logic [31:0] control;
    int multiplier;
    wait_core_ready(5.0);
    read_value(ADDR_PLL_CTRL, control);
    multiplier = int'(control[5:0]);
    note($sformatf("%s: PLL_CTRL %08h", what, control));
    if (control[16])
      fail($sformatf("%s: PLL_RESET still set", what));
    if (control[11:0] != code[11:0] && control[11:0] != PLL_CODE_X8[11:0])
      fail($sformatf("%s: PLL_CODE %03h is neither the code written nor the previous one", what, control[11:0]));
    if (multiplier == 0)
      fail($sformatf("%s: divider 0", what));
    else
      measure_core_period(ref_period / real'(multiplier), $sformatf("%s, divider %0d", what, multiplier));
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, (32'h1 << IRQ_CORE_RESET) | (32'h1 << IRQ_LOCK_LOST),
                $sformatf("%s: CORE_RESET without LOCK_LOST", what));
    write_expect(ADDR_IRQ_STATUS, 32'hF, RESPONSE_OKAY);
    write_config();
    start_frame(0, 2);
    wait_frame(frame_timeout(2));
  endtask

  // core reset in the cycle in which B's mv_sof is taken, or with the last beat of A's block 0 at the latest
  task automatic test_restart();
    int starts;
    bit vector_first;
    string moment;
    longint start;
    int back_to_back;
    load_case("restart");
    if (frames < 4) begin
      fail($sformatf("case %s has %0d frames, 4 needed", case_name, frames));
      return;
    end
    power_up();
    write_config();
    u_memory.latency = 200;
    u_denoised.expect_beats(0, 4 * frame_beats);
    u_block.start(0, 4 * frame_beats);
    u_vector.start(0, 4 * frame_vectors);

    starts = 0;
    vector_first = 0;
    start = core_cycle;
    forever begin
      @(posedge clk_core_out);
      if (mv_valid && mv_ready && mv_sof)
        starts++;
      if (starts == 2) begin
        vector_first = 1;
        break;
      end
      if (blk_valid && blk_ready && u_block.current_index == BEATS_PER_BLOCK - 1)
        break;
      if (core_cycle - start > 20000)
        fatal("neither frame B's mv_sof nor the end of frame A's block 0 taken");
    end
    #0.2;
    moment = "frame A's block 0 ends";
    if (vector_first)
      moment = "frame B's mv_sof is taken";
    note($sformatf("core reset as %s, %0d block beats and %0d vector beats taken, dn beat %0d", moment,
                   u_block.accepted, u_vector.accepted, u_denoised.next_index));
    u_denoised.expect_beats(frame_beats, 4 * frame_beats);
    back_to_back = u_start_checker.back_to_back;
    pulse_core_reset(20.0);

    // the sources go on; software restores the configuration
    wait_core_ready(5.0);
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET");
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, RESPONSE_OKAY);
    write_config();
    wait_frame(frame_timeout(3 * frame_blocks));
    wait_sources();
    expect_back_to_back_starts(back_to_back, "frames after the core reset");
  endtask

  // hresetn alone after frame A, while B's vectors are late and B's block SOF may already be taken
  task automatic test_hresetn_restart();
    string letters;
    int first;
    bit block_begun;
    bit vector_begun;
    int block_base;
    int vector_base;
    int back_to_back;
    letters = "ABCD";
    load_case("restart");
    if (frames < 4) begin
      fail($sformatf("case %s has %0d frames, 4 needed", case_name, frames));
      return;
    end

    power_up();
    write_config();
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE, RESPONSE_OKAY);
    u_memory.latency = 200;

    // frame A, then B's block beats up to its last, with B's vectors held back. the sources
    // count accepted beats over the whole run
    block_base = u_block.accepted;
    vector_base = u_vector.accepted;
    u_denoised.expect_beats(0, frame_beats);
    u_block.start(0, 2 * frame_beats - 1);
    u_vector.start(0, frame_vectors);
    wait_frame(frame_timeout(frame_blocks));
    repeat (16)
      @(posedge clk_core_out);
    #0.2;

    block_begun = u_block.accepted - block_base > frame_beats;
    vector_begun = u_vector.accepted - vector_base > frame_vectors;
    note($sformatf("hresetn at core cycle %0d: A's EOF taken at cycle %0d, A's last dn beat at %0d, B's SOF %s, B's mv_sof %s",
                   core_cycle, u_block.accept_cycle[frame_beats - 1], u_denoised.accept_cycle[frame_beats - 1],
                   block_begun ? $sformatf("taken at cycle %0d", u_block.accept_cycle[frame_beats]) : "not taken",
                   vector_begun ? $sformatf("taken at cycle %0d", u_vector.accept_cycle[frame_vectors]) : "not taken"));
    hresetn = 1'b0;
    #30.0;
    release_hresetn();

    // B goes on only if neither stream had taken its start beat
    first = (block_begun || vector_begun) ? 2 : 1;
    u_denoised.expect_beats(first * frame_beats, 4 * frame_beats);
    note($sformatf("expected after hresetn: frames %s to D", letters.substr(first, first)));

    // start-up order
    wait_core_ready(5.0);
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET after hresetn");
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, RESPONSE_OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE, RESPONSE_OKAY);
    write_config();

    // B's vectors come only now, because a frame that starts before software has written the
    // core registers again runs with their reset values
    note($sformatf("configuration restored at core cycle %0d, vectors of B on", core_cycle));
    u_vector.stop_index = 4 * frame_vectors;
    back_to_back = u_start_checker.back_to_back;

    // each frame ends after the FRAME_DONE of the one before
    for (int f = first; f < 4; f++) begin
      if (f > first) begin
        watchdog_us = watchdog_us + 300.0;
        wait_irq(300.0, $sformatf("FRAME_DONE of frame %s", letters.substr(f - 1, f - 1)));
        read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE, 32'h1 << IRQ_FRAME_DONE, "FRAME_DONE");
        read_expect(ADDR_FRAME_COUNT, 32'(f - first), 32'hFFFF_FFFF, "FRAME_COUNT after hresetn");
        write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE, RESPONSE_OKAY);
        note($sformatf("FRAME_DONE of frame %s at core cycle %0d", letters.substr(f - 1, f - 1), core_cycle));
        hclk_cycles(4);
      end
      u_block.stop_index = (f == 3) ? 4 * frame_beats : (f + 2) * frame_beats - 1;
    end
    wait_frame(frame_timeout(4 * frame_blocks));
    wait_sources();
    expect_back_to_back_starts(back_to_back, "frames after hresetn");
  endtask

  // gaps of the block source by position in the strip, off while the body figure is negative
  int strip_gap_body = -1;
  int strip_gap_tail = 0;
  int strip_tail_beats = 0;

  always @(posedge clk_core_out)
    if (strip_gap_body >= 0)
      u_block.gap_percent = (u_block.next_index % BEATS_PER_STRIP >= BEATS_PER_STRIP - strip_tail_beats)
                            ? strip_gap_tail : strip_gap_body;

  // strip latency with gaps in the block source, over several frames, sizes and read latencies
  task automatic test_strip_latency();
    string names [2];
    string source;
    string worst_where;
    int rounds;
    int strips;
    int over;
    longint latency;
    longint worst;
    longint frame_worst;
    names = '{"strips_wide", "strips_tall"};
    rounds = 12;
    void'($value$plusargs("frames=%d", rounds));
    watchdog_us = watchdog_us + 20.0 * real'(rounds);
    over = 0;
    worst = 0;
    worst_where = "";
    for (int round = 0; round < rounds; round++) begin
      load_case(names[round % 2]);
      if (round == 0)
        power_up();
      write_config();
      u_memory.latency = 20 + int'(random_below(random_state, 301));

      // every other pair of frames: a steady source that falters over the last beats of each strip
      strip_gap_body = 5 + int'(random_below(random_state, 46));
      strip_gap_tail = strip_gap_body;
      strip_tail_beats = 0;
      if (round % 4 >= 2) begin
        strip_gap_body = 5 + int'(random_below(random_state, 11));
        strip_gap_tail = 40 + int'(random_below(random_state, 11));
        strip_tail_beats = 8 + int'(random_below(random_state, 25));
      end
      source = $sformatf("gaps %0d%%, read latency %0d", strip_gap_body, u_memory.latency);
      if (strip_tail_beats > 0)
        source = $sformatf("gaps %0d%%, %0d%% over the last %0d beats of a strip, read latency %0d", strip_gap_body,
                           strip_gap_tail, strip_tail_beats, u_memory.latency);
      start_frame(0, frame_blocks);
      wait_frame(frame_timeout(frame_blocks));
      wait_drained();
      strip_gap_body = -1;
      u_block.gap_percent = 0;

      // no strip is left out: the block ingress takes a beat only once its prediction is on the way, so every
      // reference that a strip reads has been fetched by the handshake of its last beat
      strips = frame_blocks * BEATS_PER_BLOCK / BEATS_PER_STRIP;
      frame_worst = 0;
      for (int s = 0; s < strips; s++) begin
        latency = u_denoised.accept_cycle[s * BEATS_PER_STRIP]
                  - u_block.accept_cycle[s * BEATS_PER_STRIP + BEATS_PER_STRIP - 1];
        if (latency > frame_worst)
          frame_worst = latency;
        if (latency > worst) begin
          worst = latency;
          worst_where = $sformatf("frame %0d strip %0d (%s, %s)", round, s, case_name, source);
        end
        if (latency > 18) begin
          over++;
          fail($sformatf("frame %0d (%s, %s): strip %0d leaves %0d cycles after its last input beat", round, case_name,
                         source, s, latency));
        end
      end
      note($sformatf("frame %0d (%s, %s): %0d cycles at most", round, case_name, source, frame_worst));
    end
    $display("strip latency %0d cycles at most, at %s; %0d strips over 18", worst, worst_where, over);
    $display("FIGURE strip_latency_with_gaps_cycles %0d", worst);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 1;
    u_memory.random_state = random_state ^ 32'h1111_1111;
    u_block.random_state = random_state ^ 32'h2222_2222;
    u_vector.random_state = random_state ^ 32'h3333_3333;
    u_denoised.random_state = random_state ^ 32'h4444_4444;
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, seed %0d, ref_clk %0.3f ns", test_name, seed, ref_period);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "grain": test_grain("grain");
      "onebin": test_grain("onebin");
      "keep": test_grain("keep");
      "solver_reset": test_solver_reset();
      "edges": test_edges();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_phases": test_reset_phases();
      "lock_drop": test_lock_drop();
      "pll_program": test_pll_program();
      "grain_cases": test_grain_cases();
      "restart": begin
        test_restart();
        test_hresetn_restart();
      end
      "strip_latency": test_strip_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
