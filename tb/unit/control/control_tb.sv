`timescale 1ns/1ps

module control_tb;

  localparam real REF_HALF = 3.367;
  localparam real HCLK_HALF = 1.25;
  localparam real SCAN_HALF = 2.5;
  localparam int STRETCH_EDGES = 18;

  typedef enum int {OKAY, ERROR, ABORTED} response_t;

  typedef struct {
    bit          write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } request_t;

  typedef struct {
    response_t   response;
    logic [31:0] rdata;
    int          waits;
  } result_t;

  int passed = 0;
  int failed = 0;
  string test_name;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $realtime, what);
    end
  endtask

  // clocks
  logic ref_clk = 1'b0;
  logic hclk_port = 1'b0;
  logic scan_clk = 1'b0;
  always #(REF_HALF) ref_clk = ~ref_clk;
  always #(HCLK_HALF) hclk_port = ~hclk_port;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic lock_enable = 1'b1;

  logic        pll_clock;
  logic        pll_lock_raw;
  logic        pll_lock;
  logic        pll_reset;
  logic [11:0] pll_code;
  logic        clk_core;
  logic        hclk;

  mctf_pll u_pll (
    .ref_clk(ref_clk),
    .clk_out(pll_clock),
    .code   (pll_code),
    .reset  (pll_reset),
    .lock   (pll_lock_raw)
  );

  assign pll_lock = pll_lock_raw & lock_enable;

  mctf_clock_mux u_core_clock_mux (
    .clock0   (pll_clock),
    .clock1   (scan_clk),
    .select   (scan_mode),
    .clock_out(clk_core)
  );

  mctf_clock_mux u_fabric_clock_mux (
    .clock0   (hclk_port),
    .clock1   (scan_clk),
    .select   (scan_mode),
    .clock_out(hclk)
  );

  logic fabric_rst_n;
  logic core_rst_n_sync;
  logic axi_rst_n;
  logic lock_seen;
  logic lock_armed;
  logic lock_lost_event;
  logic core_running;
  logic core_reset_event;
  logic pll_reset_request;

  mctf_reset_ctrl u_reset_ctrl (
    .fabric_clk       (hclk),
    .core_clk         (clk_core),
    .hresetn          (hresetn),
    .core_rst_n       (core_rst_n),
    .pll_lock         (pll_lock),
    .pll_reset_request(pll_reset_request),
    .scan_mode        (scan_mode),
    .lock_armed       (lock_armed),
    .fabric_rst_n     (fabric_rst_n),
    .core_rst_n_sync  (core_rst_n_sync),
    .axi_rst_n        (axi_rst_n),
    .pll_reset        (pll_reset),
    .lock_seen        (lock_seen),
    .lock_lost_event  (lock_lost_event),
    .core_running     (core_running),
    .core_reset_event (core_reset_event)
  );

  // ahb
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [5:0]  fabric_read_addr;
  logic [31:0] fabric_read_data;
  logic        fabric_write;
  logic [5:0]  fabric_write_addr;
  logic [31:0] fabric_write_data;
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_held;
  logic        irq;

  logic frame_done_toggle;
  logic axi_error_toggle;

  mctf_ahb_slave u_ahb (
    .clk              (hclk),
    .rst_n            (fabric_rst_n),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hsize        (hsize),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hreadyout),
    .ahb_hreadyout    (hreadyout),
    .ahb_hresp        (hresp),
    .ahb_hrdata       (hrdata),
    .fabric_read_addr (fabric_read_addr),
    .fabric_read_data (fabric_read_data),
    .fabric_write     (fabric_write),
    .fabric_write_addr(fabric_write_addr),
    .fabric_write_data(fabric_write_data),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  mctf_fabric_regs u_fabric_regs (
    .clk              (hclk),
    .rst_n            (fabric_rst_n),
    .read_addr        (fabric_read_addr),
    .read_data        (fabric_read_data),
    .write            (fabric_write),
    .write_addr       (fabric_write_addr),
    .write_data       (fabric_write_data),
    .lock_seen        (lock_seen),
    .lock_lost_event  (lock_lost_event),
    .core_running     (core_running),
    .core_reset_event (core_reset_event),
    .frame_done_toggle(frame_done_toggle),
    .axi_error_toggle (axi_error_toggle),
    .core_held        (core_held),
    .pll_code         (pll_code),
    .pll_reset_request(pll_reset_request),
    .lock_armed       (lock_armed),
    .irq              (irq)
  );

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  mctf_reg_bridge u_bridge (
    .fabric_clk  (hclk),
    .fabric_rst_n(fabric_rst_n),
    .core_clk    (clk_core),
    .core_rst_n  (core_rst_n_sync),
    .request     (core_request),
    .write       (core_write),
    .addr        (core_addr),
    .wdata       (core_wdata),
    .done        (core_done),
    .error       (core_error),
    .rdata       (core_rdata),
    .core_held   (core_held),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata)
  );

  logic [12:0]      frame_width;
  logic [12:0]      frame_height;
  logic [15:0]      ref_stride;
  logic [1:0][31:0] ref_luma_base;
  logic [1:0][31:0] ref_chroma_base;
  logic [447:0]     weight_table;
  logic [575:0]     noise_inv_table;
  logic [2:0]       clamp_events = '0;
  logic             axi_error = 1'b0;
  logic             fetch_busy = 1'b0;
  logic             grain_done = 1'b0;
  logic             cfg_wr;
  logic             cfg_rd;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [31:0]      cfg_rdata;

  mctf_core_regs u_core_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n_sync),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .ref_stride       (ref_stride),
    .ref_luma_base    (ref_luma_base),
    .ref_chroma_base  (ref_chroma_base),
    .weight_table     (weight_table),
    .noise_inv_table  (noise_inv_table),
    .clamp_events     (clamp_events),
    .axi_error        (axi_error),
    .fetch_busy       (fetch_busy),
    .grain_done       (grain_done),
    .cfg_wr           (cfg_wr),
    .cfg_rd           (cfg_rd),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .frame_done_toggle(frame_done_toggle),
    .axi_error_toggle (axi_error_toggle)
  );

  // grain window responder, two cycles from request to data as the partition answers
  logic [31:0] grain_memory [0:127];
  logic        grain_read_pending = 1'b0;
  logic [6:0]  grain_read_address = 7'd0;

  initial begin
    for (int i = 0; i < 128; i++)
      grain_memory[i] = 32'hA500_0000 | i;
  end

  always @(posedge clk_core) begin
    if (cfg_wr)
      grain_memory[cfg_addr] <= cfg_wdata;
    grain_read_pending <= cfg_rd;
    if (cfg_rd)
      grain_read_address <= cfg_addr;
    if (grain_read_pending)
      cfg_rdata <= grain_memory[grain_read_address];
  end

  realtime pll_release_time = 0.0;

  always @(negedge pll_reset)
    pll_release_time = $realtime;

  // ahb master, address phase of the next transfer overlaps the data phase
  request_t requests[$];
  result_t  results[$];
  request_t address_request;
  request_t data_request;
  bit       address_active = 0;
  bit       data_active = 0;
  int       data_waits = 0;
  longint   hclk_cycle = 0;
  realtime  accept_time = 0.0;
  realtime  fabric_release_time = 0.0;
  realtime  core_release_time = 0.0;

  always @(posedge fabric_rst_n)
    fabric_release_time = $realtime;

  always @(posedge core_running)
    core_release_time = $realtime;

  initial begin
    forever begin
      @(posedge hclk);
      hclk_cycle++;
      if (!hresetn) begin
        if (data_active)
          results.push_back('{ABORTED, 32'h0, data_waits});
        if (address_active)
          results.push_back('{ABORTED, 32'h0, 0});
        data_active = 0;
        address_active = 0;
      end else begin
        if (data_active) begin
          if (hreadyout) begin
            results.push_back('{hresp ? ERROR : OKAY, hrdata, data_waits});
            data_active = 0;
          end else begin
            data_waits++;
          end
        end
        if (address_active && hreadyout) begin
          accept_time = $realtime;
          data_request = address_request;
          data_active = 1;
          data_waits = 0;
          address_active = 0;
        end
      end

      #0.2;
      if (hresetn && !address_active && requests.size() > 0) begin
        address_request = requests.pop_front();
        address_active = 1;
      end
      hsel = address_active;
      htrans = address_active ? 2'b10 : 2'b00;
      if (address_active) begin
        haddr = address_request.addr;
        hwrite = address_request.write;
        hsize = address_request.size;
      end
      if (data_active && data_request.write)
        hwdata = data_request.wdata;
    end
  end

  task automatic post(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                      input logic [2:0] size = 3'd2);
    requests.push_back('{write, size, addr, wdata});
  endtask

  task automatic collect(output result_t result);
    while (results.size() == 0)
      @(posedge hclk);
    result = results.pop_front();
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output response_t response);
    result_t result;
    post(1'b1, addr, data);
    collect(result);
    response = result.response;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output response_t response);
    result_t result;
    post(1'b0, addr, 32'h0);
    collect(result);
    data = result.rdata;
    response = result.response;
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    response_t response;
    ahb_write(addr, data, response);
    check(response == OKAY, $sformatf("%s: write %h okay", test_name, addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    response_t   response;
    ahb_read(addr, data, response);
    check(response == OKAY && (data & mask) === (expected & mask),
          $sformatf("%s: read %h = %h (%0d), expected %h", test_name, addr, data, response, expected));
  endtask

  // protocol monitor
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;

  always @(posedge hclk) begin
    if (fabric_rst_n === 1'b1) begin
      if ($isunknown({hreadyout, hresp, irq}))
        check(1'b0, "ahb outputs known");
      if (last_hresp && !last_hreadyout && !(hresp && hreadyout))
        check(1'b0, "error response second cycle");
      if (hresp && hreadyout && !(last_hresp && !last_hreadyout))
        check(1'b0, "error response first cycle");
    end
    last_hresp = hresp;
    last_hreadyout = hreadyout;
  end

  // every core access belongs to one waiting ahb transfer
  int  core_accesses = 0;
  bit  acted = 0;

  always @(posedge hclk) begin
    if (core_request)
      acted = 0;
  end

  always @(posedge clk_core) begin
    if (reg_access === 1'b1) begin
      core_accesses++;
      check(!acted, $sformatf("%s: no replayed core access", test_name));
      check(u_bridge.u_fabric.waiting && u_bridge.bridge_request,
            $sformatf("%s: core access only while a transfer waits", test_name));
      check(reg_addr == u_bridge.bridge_addr && reg_write == u_bridge.bridge_write &&
            (!reg_write || reg_wdata == u_bridge.bridge_wdata),
            $sformatf("%s: core access matches the waiting transfer", test_name));
      acted = 1;
    end
  end

  // clamp count reference, from the registered events and the clear strobe
  logic [31:0] clamp_model = '0;

  always @(posedge clk_core) begin
    if (core_rst_n_sync !== 1'b1)
      clamp_model = '0;
    else if (reg_access === 1'b1 && reg_write && reg_addr == 8'h47)
      clamp_model = 32'(u_core_regs.clamp_events_q);
    else
      clamp_model = clamp_model + 32'(u_core_regs.clamp_events_q);
  end

  // reset values
  function automatic logic [31:0] core_reset_value(input logic [11:0] addr);
    logic [31:0] value;
    value = 32'h0;
    if (addr == 12'h100)
      value = {3'd0, 13'd2176, 3'd0, 13'd3840};
    else if (addr == 12'h104)
      value = 32'h1400;
    else if (addr >= 12'h140 && addr < 12'h180) begin
      for (int k = 0; k < 4; k++) begin
        int entry;
        entry = 4 * ((addr - 12'h140) >> 2) + k;
        value[8 * k +: 8] = (entry < 32) ? 8'(64 - 2 * entry) : 8'd0;
      end
    end else if (addr >= 12'h180 && addr < 12'h1E0)
      value = 32'h0400_0400;
    return value;
  endfunction

  function automatic logic [31:0] writable_mask(input logic [11:0] addr);
    if (addr == 12'h100)
      return 32'h1FFF_1FFF;
    if (addr == 12'h104)
      return 32'h0000_FFFF;
    if (addr >= 12'h108 && addr < 12'h118)
      return 32'hFFFF_FFFF;
    if (addr >= 12'h140 && addr < 12'h180)
      return 32'h7F7F_7F7F;
    if (addr >= 12'h180 && addr < 12'h1E0)
      return 32'h0FFF_0FFF;
    return 32'h0;
  endfunction

  task automatic wait_core_running();
    int guard;
    guard = 0;
    while (core_running !== 1'b1 && guard < 4000) begin
      @(posedge hclk);
      guard++;
    end
    check(core_running === 1'b1, $sformatf("%s: core leaves reset", test_name));
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // clk_core edges from a release until the core reset is released
  task automatic count_stretch(output int edges);
    edges = 0;
    while (core_rst_n_sync !== 1'b1 && edges < 1000) begin
      @(posedge clk_core);
      edges++;
      #0.01;
    end
  endtask

  task automatic power_up();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    #50;
    @(negedge ref_clk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    wait (fabric_rst_n === 1'b1);
  endtask

  task automatic test_startup();
    response_t   response;
    logic [31:0] data;
    realtime     release_time;
    realtime     lock_time;
    realtime     edge_time;
    real         period;
    test_name = "startup";

    // first cycle after the fabric reset: core still held, pll not locked
    ahb_read(12'h100, data, response);
    check(response == ERROR, "startup: core read during core reset gives error");
    ahb_read(12'h000, data, response);
    check(response == OKAY && data == 32'h4D435446, "startup: id readable at once");

    wait (pll_lock_raw === 1'b1);
    release_time = pll_release_time;
    lock_time = $realtime;
    check(lock_time - release_time > 63 * 2 * REF_HALF && lock_time - release_time < 65 * 2 * REF_HALF,
          $sformatf("startup: lock after 64 reference cycles (%0.3f ns)", lock_time - release_time));

    @(posedge clk_core);
    edge_time = $realtime;
    repeat (80) @(posedge clk_core);
    period = ($realtime - edge_time) / 80.0;
    check(period > 0.8407 && period < 0.8428, $sformatf("startup: core clock period %0.5f ns", period));

    wait_core_running();
  endtask

  task automatic test_reset_values();
    test_name = "reset values";
    read_expect(12'h000, 32'h4D435446);
    read_expect(12'h004, 32'h0000_0088);
    read_expect(12'h008, 32'h0000_0001);
    read_expect(12'h00C, 32'h0000_0004);
    read_expect(12'h010, 32'h0000_0000);
    read_expect(12'h014, 32'h0);
    read_expect(12'h0FC, 32'h0);
    for (int a = 12'h100; a < 12'h200; a += 4)
      read_expect(12'(a), core_reset_value(12'(a)));
    read_expect(12'h400, 32'h0);
    read_expect(12'hFFC, 32'h0);
    check(frame_width == 13'd3840 && frame_height == 13'd2176 && ref_stride == 16'h1400,
          "reset values: exported frame size and stride");
    check(weight_table[6:0] == 7'd64 && weight_table[7 * 31 +: 7] == 7'd2 && weight_table[7 * 63 +: 7] == 7'd0,
          "reset values: exported weights");
    check(noise_inv_table[11:0] == 12'd1024 && noise_inv_table[12 * 47 +: 12] == 12'd1024,
          "reset values: exported noise table");
    write_okay(12'h00C, 32'h4);
    read_expect(12'h00C, 32'h0);
  endtask

  task automatic test_read_write();
    logic [31:0] values [logic [11:0]];
    logic [31:0] value;
    result_t     result;
    int          seed;
    test_name = "read write";
    seed = 7;

    for (int a = 12'h100; a < 12'h1E0; a += 4) begin
      if (writable_mask(12'(a)) != 0) begin
        value = $urandom(seed + a);
        values[12'(a)] = value;
        write_okay(12'(a), value);
      end
    end
    foreach (values[a])
      read_expect(a, values[a] & writable_mask(a));

    check(frame_width == values[12'h100][12:0] && frame_height == values[12'h100][28:16],
          "read write: frame size exported");
    check(ref_luma_base[1] == values[12'h110] && ref_chroma_base[0] == values[12'h10C],
          "read write: bases exported");
    check(weight_table[7 * 5 +: 7] == values[12'h144][14:8], "read write: weight entry 5 exported");
    check(noise_inv_table[12 * 3 +: 12] == values[12'h184][27:16], "read write: noise entry 3 exported");

    // read only and unmapped words ignore writes
    write_okay(12'h118, 32'hFFFF_FFFF);
    read_expect(12'h118, 32'h0);
    write_okay(12'h120, 32'hFFFF_FFFF);
    read_expect(12'h120, 32'h0);
    write_okay(12'h1E0, 32'hFFFF_FFFF);
    read_expect(12'h1E0, 32'h0);
    write_okay(12'h014, 32'hFFFF_FFFF);
    read_expect(12'h014, 32'h0);

    // grain window
    read_expect(12'h200, 32'hA500_0000);
    read_expect(12'h3FC, 32'hA500_007F);
    write_okay(12'h244, 32'h1234_5678);
    read_expect(12'h244, 32'h1234_5678);
    check(grain_memory[7'h11] == 32'h1234_5678, "read write: grain write forwarded");

    // back to back, the read follows the write in the next address phase
    post(1'b1, 12'h010, 32'h5);
    post(1'b0, 12'h010, 32'h0);
    post(1'b1, 12'h108, 32'hCAFE_0001);
    post(1'b0, 12'h108, 32'h0);
    post(1'b0, 12'h000, 32'h0);
    collect(result);
    check(result.response == OKAY && result.waits == 0, "read write: fabric write without wait");
    collect(result);
    check(result.response == OKAY && result.waits == 0 && result.rdata == 32'h5,
          "read write: fabric read after write without wait");
    collect(result);
    check(result.response == OKAY && result.waits > 0, "read write: core write waits");
    collect(result);
    check(result.response == OKAY && result.rdata == 32'hCAFE_0001, "read write: core read after write");
    collect(result);
    check(result.response == OKAY && result.waits == 0 && result.rdata == 32'h4D435446,
          "read write: fabric read after core read");
    write_okay(12'h010, 32'h0);
  endtask

  task automatic test_size_error();
    result_t result;
    int      accesses;
    test_name = "size error";
    accesses = core_accesses;
    post(1'b0, 12'h000, 32'h0, 3'd0);
    post(1'b1, 12'h108, 32'h1, 3'd1);
    post(1'b0, 12'h104, 32'h0, 3'd3);
    post(1'b0, 12'h000, 32'h0);
    for (int i = 0; i < 3; i++) begin
      collect(result);
      check(result.response == ERROR && result.waits == 1, $sformatf("size error: transfer %0d", i));
    end
    collect(result);
    check(result.response == OKAY && result.rdata == 32'h4D435446, "size error: next transfer served");
    check(core_accesses == accesses, "size error: no core access");
    read_expect(12'h108, 32'hCAFE_0001);
  endtask

  task automatic test_pll_reset();
    result_t     result;
    realtime     release_time;
    realtime     edge_time;
    real         period;
    int          edges;
    test_name = "pll reset";

    // a core read at once after the pll reset is set
    post(1'b1, 12'h004, 32'h0001_0088);
    post(1'b0, 12'h100, 32'h0);
    collect(result);
    check(result.response == OKAY, "pll reset: set");
    collect(result);
    check(result.response == ERROR, "pll reset: core read right after gives error");
    check(pll_reset === 1'b1, "pll reset: pin asserted");
    wait_hclk(4);
    read_expect(12'h008, 32'h2);

    // the code only changes while held
    write_okay(12'h004, 32'h0001_0084);
    read_expect(12'h004, 32'h0001_0084);
    write_okay(12'h004, 32'h0000_0084);
    release_time = $realtime;
    wait (pll_lock_raw === 1'b1);
    check($realtime - release_time < 65 * 2 * REF_HALF, "pll reset: relock");
    count_stretch(edges);
    check(edges == STRETCH_EDGES, $sformatf("pll reset: core released %0d edges after lock", edges));
    @(posedge clk_core);
    edge_time = $realtime;
    repeat (40) @(posedge clk_core);
    period = ($realtime - edge_time) / 40.0;
    check(period > 1.6815 && period < 1.6855, $sformatf("pll reset: x4 period %0.5f ns", period));
    wait_core_running();
    read_expect(12'h100, core_reset_value(12'h100));
    read_expect(12'h00C, 32'h4, 32'hC);

    write_okay(12'h004, 32'h0000_0088);
    read_expect(12'h004, 32'h0000_0084);

    write_okay(12'h004, 32'h0001_0084);
    wait (core_running === 1'b0);
    write_okay(12'h004, 32'h0001_0088);
    write_okay(12'h004, 32'h0000_0088);
    wait_core_running();
    read_expect(12'h004, 32'h0000_0088);
    write_okay(12'h00C, 32'hF);
    read_expect(12'h00C, 32'h0);
  endtask

  // core reset pulse at a sweep of offsets from the address phase of a waiting write
  task automatic test_core_reset_waiting();
    result_t result;
    int      errors;
    int      okays;
    int      accesses;
    test_name = "core reset";
    errors = 0;
    okays = 0;

    for (int step = 0; step < 24; step++) begin
      write_okay(12'h108, 32'h0);
      wait_hclk(3);
      post(1'b1, 12'h108, 32'h5A5A_0000 | step);
      @(posedge hclk);
      while (!(hsel && htrans[1]))
        @(posedge hclk);
      #(0.83 * step + 0.1);
      core_rst_n = 1'b0;
      #20;
      core_rst_n = 1'b1;
      collect(result);
      if (result.response == ERROR)
        errors++;
      else
        okays++;
      check(result.response != ABORTED, "core reset: waiting transfer answered");

      // first cycle after the reset ends, as seen by the fabric
      accesses = core_accesses;
      wait (core_running === 1'b1);
      check(core_accesses == accesses, "core reset: no access during the reset");
      read_expect(12'h108, 32'h0);
      check(accept_time - core_release_time < 2.0 * HCLK_HALF + 0.1, "core reset: read in the first cycle");
      write_okay(12'h10C, 32'h7700_0000 | step);
      read_expect(12'h10C, 32'h7700_0000 | step);
      read_expect(12'h108, 32'h0);
      check(core_accesses == accesses + 4, "core reset: exactly the new accesses");
    end
    $display("core reset sweep: %0d error, %0d okay", errors, okays);
    check(errors > 0, "core reset: some waiting transfers end with error");
    write_okay(12'h00C, 32'hF);
  endtask

  // hresetn alone in the middle of core traffic, and an access in the first cycle after it
  task automatic test_hresetn();
    result_t     result;
    response_t   response;
    logic [31:0] data;
    int          accesses;
    test_name = "hresetn";

    for (int step = 0; step < 6; step++) begin
      write_okay(12'h110, 32'h0000_1111);
      post(1'b1, 12'h110, 32'h3C3C_0000 | step);
      @(posedge hclk);
      while (!(hsel && htrans[1]))
        @(posedge hclk);
      #(1.3 * step + 0.2);
      hresetn = 1'b0;
      #20;
      hresetn = 1'b1;
      collect(result);
      accesses = core_accesses;

      wait (fabric_rst_n === 1'b1);
      ahb_read(12'h110, data, response);
      check(response == ERROR, "hresetn: core read in the first cycle gives error");
      check(accept_time - fabric_release_time < 2.0 * HCLK_HALF + 0.1, "hresetn: read in the first cycle");
      read_expect(12'h00C, 32'h4);
      read_expect(12'h004, 32'h88);
      wait_core_running();
      check(core_accesses == accesses, "hresetn: no invented access");
      read_expect(12'h110, 32'h0);
      check(core_accesses == accesses + 1, "hresetn: one access for one transfer");
    end
    write_okay(12'h00C, 32'hF);
  endtask

  task automatic test_stretch();
    int      edges;
    realtime fall_time;
    test_name = "stretch";

    @(posedge clk_core);
    #0.3;
    core_rst_n = 1'b0;
    fall_time = $realtime;
    #0.001;
    check(core_rst_n_sync === 1'b0, "stretch: core reset asserted at once");
    #20;
    @(posedge clk_core);
    #0.3;
    core_rst_n = 1'b1;
    count_stretch(edges);
    check(edges == STRETCH_EDGES, $sformatf("stretch: core_rst_n release after %0d edges", edges));
    wait_core_running();
    read_expect(12'h00C, 32'h4);
    write_okay(12'h00C, 32'h4);

    // one nanosecond without lock
    write_okay(12'h010, 32'h4);
    @(posedge clk_core);
    #0.2;
    lock_enable = 1'b0;
    #0.001;
    check(core_rst_n_sync === 1'b0, "stretch: lock drop asserts the core reset at once");
    #0.999;
    lock_enable = 1'b1;
    count_stretch(edges);
    check(edges == STRETCH_EDGES, $sformatf("stretch: lock drop release after %0d edges", edges));
    wait_core_running();
    wait_hclk(4);
    check(irq === 1'b1, "stretch: lock drop raises irq");
    read_expect(12'h00C, 32'hC, 32'hC);
    write_okay(12'h00C, 32'hF);
    write_okay(12'h010, 32'h0);
    wait_hclk(2);
    check(irq === 1'b0, "stretch: irq clears");
  endtask

  task automatic pulse_grain_done();
    @(posedge clk_core);
    #0.1;
    grain_done = 1'b1;
    @(posedge clk_core);
    #0.1;
    grain_done = 1'b0;
  endtask

  task automatic pulse_axi_error();
    @(posedge clk_core);
    #0.1;
    axi_error = 1'b1;
    @(posedge clk_core);
    #0.1;
    axi_error = 1'b0;
  endtask

  task automatic test_irq();
    test_name = "irq";
    write_okay(12'h00C, 32'hF);
    write_okay(12'h010, 32'h1);

    pulse_grain_done();
    wait_hclk(8);
    read_expect(12'h00C, 32'h1);
    check(irq === 1'b1, "irq: frame done raises irq");
    write_okay(12'h00C, 32'h0);
    read_expect(12'h00C, 32'h1);
    write_okay(12'h00C, 32'h1);
    read_expect(12'h00C, 32'h0);
    wait_hclk(2);
    check(irq === 1'b0, "irq: cleared by writing one");

    // disabled sources set status without irq
    pulse_axi_error();
    wait_hclk(8);
    read_expect(12'h00C, 32'h2);
    check(irq === 1'b0, "irq: disabled source holds irq low");
    read_expect(12'h118, 32'h1);
    write_okay(12'h010, 32'h2);
    wait_hclk(2);
    check(irq === 1'b1, "irq: enabling a set source raises irq");
    write_okay(12'h00C, 32'h2);
    pulse_axi_error();
    wait_hclk(8);
    read_expect(12'h00C, 32'h0);

    // counters and live status
    @(posedge clk_core);
    #0.1;
    clamp_events = 3'd4;
    fetch_busy = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.1;
    clamp_events = 3'd1;
    @(posedge clk_core);
    #0.1;
    clamp_events = 3'd0;
    wait_hclk(2);
    read_expect(12'h11C, 32'd13);
    read_expect(12'h118, 32'h3);
    write_okay(12'h11C, 32'h0);
    read_expect(12'h11C, 32'd0);
    fetch_busy = 1'b0;

    // clamps in the cycle of a clear are kept
    clamp_events = 3'd2;
    write_okay(12'h11C, 32'h0);
    wait_hclk(3);
    clamp_events = 3'd0;
    wait_hclk(3);
    read_expect(12'h11C, clamp_model);
    check(clamp_model > 2, "irq: clamps counted across a clear");

    // a core reset returns the toggles without raising frame done
    if (frame_done_toggle !== 1'b1) begin
      pulse_grain_done();
      wait_hclk(8);
    end
    write_okay(12'h00C, 32'hF);
    check(frame_done_toggle === 1'b1, "irq: frame done toggle is high");
    core_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    wait_core_running();
    wait_hclk(4);
    read_expect(12'h00C, 32'h4);
    read_expect(12'h118, 32'h0);
    write_okay(12'h00C, 32'hF);

    // after the core reset the first axi error raises again
    pulse_axi_error();
    wait_hclk(8);
    read_expect(12'h00C, 32'h2);

    // lock lost
    write_okay(12'h00C, 32'hF);
    write_okay(12'h010, 32'h8);
    lock_enable = 1'b0;
    #30;
    lock_enable = 1'b1;
    wait_core_running();
    read_expect(12'h00C, 32'hC);
    check(irq === 1'b1, "irq: lock lost raises irq");
    write_okay(12'h00C, 32'hF);
    write_okay(12'h010, 32'h0);
  endtask

  task automatic test_scan_mode();
    realtime edge_time;
    real     period;
    test_name = "scan mode";
    scan_mode = 1'b1;
    #1;
    check(pll_reset === 1'b1, "scan mode: pll held in reset");
    @(posedge clk_core);
    edge_time = $realtime;
    repeat (4) @(posedge clk_core);
    period = ($realtime - edge_time) / 4.0;
    check(period > 4.99 && period < 5.01, "scan mode: core clock from scan_clk");
    @(posedge hclk);
    edge_time = $realtime;
    repeat (4) @(posedge hclk);
    period = ($realtime - edge_time) / 4.0;
    check(period > 4.99 && period < 5.01, "scan mode: fabric clock from scan_clk");
    check(core_rst_n_sync === 1'b0, "scan mode: core held in reset");
    #10;
    scan_mode = 1'b0;
    hresetn = 1'b0;
    #25;
    hresetn = 1'b1;
    wait (fabric_rst_n === 1'b1);
    wait_core_running();
    read_expect(12'h004, 32'h88);
    read_expect(12'h100, core_reset_value(12'h100));
  endtask

  // loss of lock requested from the pll model by plusargs
  task automatic test_lock_drop_plusarg();
    int      drop_ns;
    int      width_ps;
    int      edges;
    int      running_edges;
    realtime drop_time;
    test_name = "lock drop";
    check($value$plusargs("pll_lock_drop_ns=%d", drop_ns) != 0, "lock drop: plusarg given");
    if (!$value$plusargs("pll_lock_drop_width_ps=%d", width_ps))
      width_ps = 1000;
    check(core_rst_n_sync === 1'b1 && $realtime < drop_ns, "lock drop: core running before the drop");
    wait (pll_lock_raw === 1'b0);
    drop_time = $realtime;
    check(drop_time > drop_ns - 0.01 && drop_time < drop_ns + 0.01, "lock drop: at the requested time");
    #0.001;
    check(core_rst_n_sync === 1'b0, "lock drop: core reset asserted at once");
    running_edges = 0;
    while (pll_lock_raw !== 1'b1) begin
      @(posedge clk_core or posedge pll_lock_raw);
      if (pll_lock_raw !== 1'b1)
        running_edges++;
    end
    check($realtime - drop_time > width_ps / 1000.0 - 0.01 && $realtime - drop_time < width_ps / 1000.0 + 0.01,
          "lock drop: width");
    check(running_edges >= 1, "lock drop: clock keeps running");
    count_stretch(edges);
    check(edges == STRETCH_EDGES, $sformatf("lock drop: release after %0d edges", edges));
    wait_core_running();
    read_expect(12'h00C, 32'hC, 32'hC);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "all";

    power_up();
    test_startup();

    if (test == "lock_drop") begin
      test_lock_drop_plusarg();
    end else begin
      test_reset_values();
      test_read_write();
      test_size_error();
      test_pll_reset();
      test_core_reset_waiting();
      test_hresetn();
      test_stretch();
      test_irq();
      test_scan_mode();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
