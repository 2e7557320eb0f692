module mctf_reset_ctrl (
  input  logic fabric_clk,
  input  logic core_clk,
  input  logic hresetn,
  input  logic core_rst_n,
  input  logic pll_lock,
  input  logic pll_reset_request,
  input  logic scan_mode,
  input  logic lock_armed,

  output logic fabric_rst_n,
  output logic core_rst_n_sync,
  output logic axi_rst_n,
  output logic pll_reset,

  output logic lock_seen,
  output logic lock_lost_event,
  output logic core_running,
  output logic core_reset_event
);

  logic       core_raw_n;
  logic       core_released;
  logic [4:0] core_count;
  logic       core_state;
  logic       core_reset_caught;
  logic       lock_lost_set_n;
  logic       lock_lost_caught;

  // fabric
  mctf_reset_sync u_fabric_reset_sync (
    .clk   (fabric_clk),
    .arst_n(hresetn),
    .rst_n (fabric_rst_n)
  );

  assign pll_reset = pll_reset_request | scan_mode | ~fabric_rst_n;

  // core, stretched by 16 cycles so that a short loss of lock still clears every pipeline
  assign core_raw_n = core_rst_n & hresetn & pll_lock;

  mctf_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .arst_n(core_raw_n),
    .rst_n (core_released)
  );

  always_ff @(posedge core_clk) begin
    if (!core_released)
      core_count <= '0;
    else if (!core_count[4])
      core_count <= core_count + 5'd1;
  end

  // free of glitches because the count rises only while the synchronizer is released
  assign core_rst_n_sync = core_released & core_count[4];

  // axi port, system reset only
  mctf_reset_sync u_axi_reset_sync (
    .clk   (core_clk),
    .arst_n(hresetn),
    .rst_n (axi_rst_n)
  );

  // one flop to carry the core reset state into hclk
  mctf_reset_sync u_core_state (
    .clk   (core_clk),
    .arst_n(core_rst_n_sync),
    .rst_n (core_state)
  );

  mctf_sync u_core_running_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (core_state),
    .q    (core_running)
  );

  mctf_sync u_lock_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (pll_lock),
    .q    (lock_seen)
  );

  // every core reset is caught by a flop set asynchronously, because clk_core may be stopped.
  // The flop clears itself once its synchronized copy is seen and the reset has ended.
  always_ff @(posedge fabric_clk or negedge core_state) begin
    if (!core_state)
      core_reset_caught <= 1'b1;
    else
      core_reset_caught <= core_reset_caught & ~core_reset_event;
  end

  mctf_sync u_core_reset_event_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (core_reset_caught),
    .q    (core_reset_event)
  );

  // loss of lock
  // pll_reset reaches this gate ahead of the lock that it takes away, and lock_armed falls on
  // the edge that raises PLL_RESET, so a requested loss never sets the flop
  assign lock_lost_set_n = pll_lock | ~lock_armed | pll_reset;

  // set asynchronously, because a loss of lock can be shorter than an hclk period. its
  // synchronized copy disarms the set and then clears the flop
  always_ff @(posedge fabric_clk or negedge lock_lost_set_n) begin
    if (!lock_lost_set_n)
      lock_lost_caught <= 1'b1;
    else if (!fabric_rst_n)
      lock_lost_caught <= 1'b0;
    else
      lock_lost_caught <= lock_lost_caught & ~lock_lost_event;
  end

  mctf_sync u_lock_lost_event_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (lock_lost_caught),
    .q    (lock_lost_event)
  );

endmodule
