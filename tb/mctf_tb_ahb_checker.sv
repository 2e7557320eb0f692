`timescale 1ns/1ps

module mctf_tb_ahb_checker (
  input  logic        enable,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp
);

  // a core register access takes a few cycles of each clock, so a wait this long is a hang
  localparam int WAIT_LIMIT = 200;

  longint cycle = 0;
  int     errors = 0;
  int     reset_cycles = 0;
  bit     data_phase = 0;
  bit     error_first = 0;
  int     waits = 0;
  int     transfers = 0;
  int     error_responses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL ahb protocol: %s (hclk cycle %0d, %0t)", message, cycle, $time);
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      cycle++;
      if (!enable) begin
        data_phase = 0;
        error_first = 0;
        waits = 0;
      end else if (!hresetn) begin
        reset_cycles++;
        if (reset_cycles > 1 && !hreadyout)
          fail("HREADYOUT low during reset");
        data_phase = 0;
        error_first = 0;
        waits = 0;
      end else begin
        reset_cycles = 0;
        if (data_phase) begin
          if (error_first) begin
            if (!(hresp && hreadyout))
              fail("ERROR response not completed in its second cycle");
            error_first = 0;
          end else if (hresp && !hreadyout) begin
            error_first = 1;
          end else if (hresp && hreadyout) begin
            fail("one-cycle ERROR response");
          end
          if (hreadyout) begin
            data_phase = 0;
            transfers++;
            if (hresp)
              error_responses++;
            waits = 0;
          end else begin
            waits++;
            if (waits == WAIT_LIMIT)
              fail($sformatf("HREADYOUT low for %0d cycles", WAIT_LIMIT));
          end
        end else begin
          if (!hreadyout)
            fail("HREADYOUT low outside a data phase");
          if (hresp)
            fail("HRESP high outside a data phase");
        end
        if (hready && hsel && htrans[1])
          data_phase = 1;
      end
    end
  end

endmodule
