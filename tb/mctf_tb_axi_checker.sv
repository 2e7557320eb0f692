`timescale 1ns/1ps

module mctf_tb_axi_checker (
  input  logic        enable,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rlast,
  input  logic        rvalid,
  input  logic        rready
);

  localparam int OUTSTANDING_LIMIT = 32;
  localparam int RREADY_LIMIT = 1000;
  localparam int BURST_LIMIT = 5;

  longint      cycle = 0;
  int          errors = 0;
  int          outstanding = 0;
  int          most_outstanding = 0;
  int          rready_waits = 0;
  bit          ar_pending = 0;
  logic [31:0] pending_address;
  logic [7:0]  pending_length;

  // after a core reset one AR already offered may finish, then none until every burst is back
  bit          draining = 0;
  bit          drain_allows_pending = 0;
  int          drains = 0;

  // clk_core stops while the PLL is in reset, so both resets are caught as events
  bit reset_event = 0;
  always @(posedge core_in_reset)
    if (rst_n)
      reset_event = 1;

  bit released = 0;
  always @(negedge rst_n) begin
    released = 1;
    outstanding = 0;
    ar_pending = 0;
    draining = 0;
    reset_event = 0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL axi protocol: %s (cycle %0d, %0t)", message, cycle, $time);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (!enable || !rst_n) begin
        outstanding = 0;
        ar_pending = 0;
        draining = 0;
        reset_event = 0;
        rready_waits = 0;
      end else begin
        // the interconnect leaves reset with hresetn, so a request may only follow it
        if (released && arvalid)
          fail($sformatf("ARVALID high (0x%08h) in the first clk_core cycle after hresetn", araddr));
        released = 0;

        if (ar_pending && !(arvalid && araddr == pending_address && arlen == pending_length))
          fail($sformatf("AR withdrawn or changed before ARREADY: 0x%08h len %0d", pending_address, pending_length));

        if ((core_in_reset || reset_event) && !draining) begin
          draining = 1;
          drain_allows_pending = arvalid;
          drains++;
        end
        reset_event = 0;
        if (draining && arvalid && !drain_allows_pending)
          fail($sformatf("AR 0x%08h issued after a core reset with %0d bursts outstanding", araddr, outstanding));

        if (arvalid) begin
          if (araddr[4:0] != 5'd0)
            fail($sformatf("ARADDR 0x%08h not 32-byte aligned", araddr));
          if (int'(arlen) + 1 > BURST_LIMIT)
            fail($sformatf("burst 0x%08h of %0d beats", araddr, int'(arlen) + 1));
          if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096)
            fail($sformatf("burst 0x%08h len %0d crosses a 4 KB boundary", araddr, arlen));
        end
        if (arvalid && arready) begin
          outstanding++;
          drain_allows_pending = 0;
          if (outstanding > OUTSTANDING_LIMIT)
            fail($sformatf("%0d bursts outstanding", outstanding));
          if (outstanding > most_outstanding)
            most_outstanding = outstanding;
        end
        ar_pending = arvalid && !arready;
        pending_address = araddr;
        pending_length = arlen;

        if (rvalid && rready && rlast) begin
          if (outstanding == 0)
            fail("read data with no burst outstanding");
          else
            outstanding--;
        end
        if (draining && outstanding == 0 && !core_in_reset)
          draining = 0;

        if (rvalid && !rready) begin
          rready_waits++;
          if (rready_waits == RREADY_LIMIT)
            fail($sformatf("RREADY low for %0d cycles under RVALID", RREADY_LIMIT));
        end else begin
          rready_waits = 0;
        end
      end
    end
  end

endmodule
