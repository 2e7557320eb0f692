`timescale 1ns/1ps

package mctf_tb_pkg;

  // fabric registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PLL_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PLL_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;

  // core registers
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h100;
  localparam logic [11:0] ADDR_REF_STRIDE = 12'h104;
  localparam logic [11:0] ADDR_REF0_LUMA_BASE = 12'h108;
  localparam logic [11:0] ADDR_REF0_CHROMA_BASE = 12'h10C;
  localparam logic [11:0] ADDR_REF1_LUMA_BASE = 12'h110;
  localparam logic [11:0] ADDR_REF1_CHROMA_BASE = 12'h114;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h118;
  localparam logic [11:0] ADDR_CLAMP_COUNT = 12'h11C;
  localparam logic [11:0] ADDR_WEIGHT = 12'h140;
  localparam logic [11:0] ADDR_NOISE_INV = 12'h180;

  // grain registers
  localparam logic [11:0] ADDR_COUNT_THRESHOLD = 12'h200;
  localparam logic [11:0] ADDR_PIVOT_MIN = 12'h204;
  localparam logic [11:0] ADDR_GRAIN_STATUS = 12'h208;
  localparam logic [11:0] ADDR_PICK_COUNT = 12'h20C;
  localparam logic [11:0] ADDR_SAT_COUNT = 12'h210;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h214;

  localparam logic [31:0] ID_VALUE = 32'h4D435446;
  localparam logic [31:0] PLL_CODE_X8 = 32'h0000_0088;
  localparam logic [31:0] PLL_RESET_BIT = 32'h0001_0000;

  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_AXI_ERROR = 1;
  localparam int IRQ_CORE_RESET = 2;
  localparam int IRQ_LOCK_LOST = 3;

  localparam int BEATS_PER_BLOCK = 1024;
  localparam int BEATS_PER_STRIP = 256;
  localparam int VECTORS_PER_BLOCK = 16;

  typedef enum int {RESPONSE_OKAY, RESPONSE_ERROR, RESPONSE_ABORTED} ahb_response_t;

  typedef struct {
    bit          write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    int          tag;
  } ahb_request_t;

  typedef struct {
    logic [31:0]   rdata;
    ahb_response_t response;
    int            wait_cycles;
    longint        address_cycle;
  } ahb_result_t;

  // xorshift32, one state per user so that runs repeat for a given seed
  function automatic int unsigned random_next(inout int unsigned state);
    if (state == 0)
      state = 32'h1234_5678;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(inout int unsigned state, input int unsigned limit);
    if (limit == 0)
      return 0;
    return random_next(state) % limit;
  endfunction

  function automatic bit random_percent(inout int unsigned state, input int unsigned percent);
    return random_below(state, 100) < percent;
  endfunction

  // reset values of the core and grain registers that the bench checks
  function automatic logic [31:0] core_reset_value(input logic [11:0] address);
    logic [31:0] value;
    value = 32'h0;
    if (address == ADDR_FRAME_SIZE)
      value = {3'b0, 13'd2176, 3'b0, 13'd3840};
    else if (address == ADDR_REF_STRIDE)
      value = 32'h0000_1400;
    else if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 12'h40) begin
      for (int k = 0; k < 4; k++) begin
        int entry;
        entry = 4 * (int'(address - ADDR_WEIGHT) >> 2) + k;
        value[8*k +: 8] = (entry < 32) ? 8'(64 - 2 * entry) : 8'd0;
      end
    end else if (address >= ADDR_NOISE_INV && address < ADDR_NOISE_INV + 12'h60)
      value = 32'h0400_0400;
    else if (address == ADDR_COUNT_THRESHOLD)
      value = 32'd256;
    else if (address == ADDR_PIVOT_MIN)
      value = 32'h3F80_0000;
    return value;
  endfunction

  // registers that the bench reads back after a core reset, status bits masked
  function automatic logic [31:0] core_reset_mask(input logic [11:0] address);
    if (address == ADDR_CORE_STATUS)
      return 32'h1;
    if (address == ADDR_GRAIN_STATUS)
      return 32'h1F;
    return 32'hFFFF_FFFF;
  endfunction

endpackage
