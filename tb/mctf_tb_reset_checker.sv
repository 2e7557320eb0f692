`timescale 1ns/1ps

module mctf_tb_reset_checker (
  input  logic enable,
  input  logic clk,
  input  logic core_in_reset,
  input  logic blk_ready,
  input  logic mv_ready,
  input  logic dn_valid
);

  // the core reset is released 16 clk_core cycles after its sources, behind a synchronizer
  localparam int RELEASE_CYCLES = 16;

  int errors = 0;
  int edges_since_release = 0;
  int shortest_release = 1 << 30;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL reset: %s (%0t)", message, $time);
  endtask

  // held low while in reset, even with clk_core stopped
  initial begin
    forever begin
      @(core_in_reset or blk_ready or mv_ready or dn_valid);
      #0.05;
      if (enable && core_in_reset && (blk_ready || mv_ready || dn_valid))
        fail($sformatf("port active in reset: blk_ready %b mv_ready %b dn_valid %b", blk_ready, mv_ready, dn_valid));
    end
  end

  // and for the first cycles after the reset sources release
  initial begin
    bit counting;
    counting = 0;
    forever begin
      @(posedge clk);
      if (core_in_reset) begin
        edges_since_release = 0;
        counting = 1;
      end else begin
        edges_since_release++;
        if (counting && (blk_ready || mv_ready || dn_valid)) begin
          if (edges_since_release < shortest_release)
            shortest_release = edges_since_release;
          if (enable && edges_since_release <= RELEASE_CYCLES)
            fail($sformatf("port active %0d cycles after the reset sources released", edges_since_release));
          counting = 0;
        end
      end
    end
  end

endmodule
