`timescale 1ns/1fs

module mctf_pll (
  input  wire        ref_clk,
  output reg         clk_out,
  input  wire [11:0] code,
  input  wire        reset,
  output wire        lock
);

  localparam integer LOCK_CYCLES = 64;

  realtime ref_last;
  realtime ref_period;
  realtime half_period;
  integer  multiplier;
  integer  lock_count;
  integer  pulse;
  reg      locked;
  reg      lock_dropped;
  integer  drop_ns;
  integer  drop_width_ps;
  event    burst;

  initial begin
    clk_out      = 1'b0;
    locked       = 1'b0;
    lock_dropped = 1'b0;
    ref_last     = -1.0;
    ref_period   = 0.0;
    half_period  = 0.0;
    multiplier   = 0;
    lock_count   = 0;
  end

  assign lock = locked & ~lock_dropped;

  // requested loss of lock, clock left running
  initial begin
    if ($value$plusargs("pll_lock_drop_ns=%d", drop_ns)) begin
      if (!$value$plusargs("pll_lock_drop_width_ps=%d", drop_width_ps))
        drop_width_ps = 1000;
      #(drop_ns);
      lock_dropped = 1'b1;
      #(drop_width_ps / 1000.0);
      lock_dropped = 1'b0;
    end
  end

  always @(posedge reset) begin
    locked     = 1'b0;
    lock_count = 0;
  end

  // the code is sampled when reset falls and must stay static while running
  always @(code) begin
    if (!reset && lock_count > 0)
      $display("mctf_pll: code changed to %h while running at %0t", code, $realtime);
  end

  // a code that changes as reset falls reaches the divider in a race with the release
  realtime code_time;
  realtime release_time;

  initial begin
    code_time    = -1.0;
    release_time = -1.0;
  end

  always @(code) begin
    code_time = $realtime;
    if (code_time > 0.0 && code_time == release_time)
      $error("mctf_pll: code changed to %h as reset fell at %0t", code, $realtime);
  end

  always @(negedge reset) begin
    release_time = $realtime;
    if (release_time > 0.0 && code_time == release_time)
      $error("mctf_pll: reset fell as the code changed to %h at %0t", code, $realtime);
  end

  always @(posedge ref_clk) begin
    if (ref_last >= 0.0)
      ref_period = $realtime - ref_last;
    ref_last = $realtime;

    if (reset) begin
      locked     = 1'b0;
      lock_count = 0;
    end else begin
      if (lock_count == 0)
        multiplier = code[5:0];
      if (lock_count < LOCK_CYCLES)
        lock_count = lock_count + 1;
      if (ref_period > 0.0 && multiplier > 0) begin
        half_period = ref_period / (2.0 * multiplier);
        -> burst;
      end
      // lock is asynchronous: raise it between output edges rather than on one
      if (lock_count == LOCK_CYCLES && !locked) begin
        fork
          begin
            #(half_period / 2.0);
            if (!reset && lock_count == LOCK_CYCLES)
              locked = 1'b1;
          end
        join_none
      end
    end
  end

  // one burst of output cycles per reference cycle, ending half a cycle early to rearm
  always @(burst) begin
    for (pulse = 0; pulse < multiplier && !reset; pulse = pulse + 1) begin
      clk_out = 1'b1;
      #(half_period);
      clk_out = 1'b0;
      if (pulse < multiplier - 1)
        #(half_period);
    end
  end

endmodule
