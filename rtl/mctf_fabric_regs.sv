module mctf_fabric_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        lock_seen,
  input  logic        lock_lost_event,
  input  logic        core_running,
  input  logic        core_reset_event,
  input  logic        frame_done_toggle,
  input  logic        axi_error_toggle,

  output logic        core_held,
  output logic [11:0] pll_code,
  output logic        pll_reset_request,
  output logic        lock_armed,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h4D435446;

  localparam logic [5:0] ADDR_ID = 6'd0;
  localparam logic [5:0] ADDR_PLL_CTRL = 6'd1;
  localparam logic [5:0] ADDR_PLL_STATUS = 6'd2;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'd3;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'd4;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [11:0] pll_code_next;
  logic        pll_reset_next;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_events;

  logic frame_done_seen;
  logic frame_done_last;
  logic frame_done_previous;
  logic axi_error_seen;
  logic axi_error_last;
  logic axi_error_previous;
  logic lock_stale;

  // core event toggles
  mctf_sync u_frame_done_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (frame_done_toggle),
    .q    (frame_done_seen)
  );

  mctf_sync u_axi_error_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (axi_error_toggle),
    .q    (axi_error_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done_last     <= 1'b0;
      frame_done_previous <= 1'b0;
      axi_error_last      <= 1'b0;
      axi_error_previous  <= 1'b0;
    end else begin
      frame_done_last     <= frame_done_seen;
      frame_done_previous <= frame_done_last;
      axi_error_last      <= axi_error_seen;
      axi_error_previous  <= axi_error_last;
    end
  end

  // a core reset returns the toggles to zero. The edge is judged one cycle late so that
  // core_running, which crosses on a parallel synchronizer, has fallen by then.
  assign irq_events[0] = (frame_done_last ^ frame_done_previous) & core_running;
  assign irq_events[1] = (axi_error_last ^ axi_error_previous) & core_running;
  assign irq_events[2] = core_reset_event;
  assign irq_events[3] = lock_lost_event;

  // next state
  always_comb begin
    pll_code_next   = pll_code;
    pll_reset_next  = pll_reset_request;
    irq_enable_next = irq_enable;
    irq_clear       = '0;

    if (write) begin
      case (write_addr)
        ADDR_PLL_CTRL: begin
          // the code is taken only from a write that keeps the pll in reset, so it is steady
          // for at least a cycle before the reset falls
          if (pll_reset_request & write_data[16])
            pll_code_next = write_data[11:0];
          pll_reset_next = write_data[16];
        end
        ADDR_IRQ_STATUS: irq_clear = write_data[3:0];
        ADDR_IRQ_ENABLE: irq_enable_next = write_data[3:0];
        default: ;
      endcase
    end

    irq_status_next = (irq_status & ~irq_clear) | irq_events;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_code          <= 12'h088;
      pll_reset_request <= 1'b0;
      irq_status        <= 4'b0100;
      irq_enable        <= 4'b0000;
      irq               <= 1'b0;
    end else begin
      pll_code          <= pll_code_next;
      pll_reset_request <= pll_reset_next;
      irq_status        <= irq_status_next;
      irq_enable        <= irq_enable_next;
      irq               <= |(irq_status & irq_enable);
    end
  end

  // loss of lock armed while the pll is meant to be locked
  // lock_seen can still show the lock from before a pll reset, so arming waits until it has
  // been seen low after the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_stale <= 1'b1;
      lock_armed <= 1'b0;
    end else begin
      lock_stale <= pll_reset_request | (lock_stale & lock_seen);
      lock_armed <= lock_seen & ~lock_stale & ~pll_reset_request & ~pll_reset_next & ~lock_lost_event;
    end
  end

  assign core_held = ~core_running | pll_reset_request;

  // reads return the state after the edge, so a write just before is seen
  always_comb begin
    case (read_addr)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_PLL_CTRL:   read_data = {15'd0, pll_reset_next, 4'd0, pll_code_next};
      ADDR_PLL_STATUS: read_data = {30'd0, ~core_running | pll_reset_next, lock_seen};
      ADDR_IRQ_STATUS: read_data = {28'd0, irq_status_next};
      ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable_next};
      default:         read_data = '0;
    endcase
  end

endmodule
