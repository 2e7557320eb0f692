{
 "top": "mctf_grain",
 "files": [
  "rtl/mctf_clock_gate.sv",
  "rtl/mctf_cov_lane.sv",
  "rtl/mctf_cov_sums.sv",
  "rtl/mctf_fp_add.sv",
  "rtl/mctf_fp_div.sv",
  "rtl/mctf_fp_from_int.sv",
  "rtl/mctf_fp_mul.sv",
  "rtl/mctf_fp_sqrt.sv",
  "rtl/mctf_fp_to_int.sv",
  "rtl/mctf_grain.sv",
  "rtl/mctf_grain_lanes.sv",
  "rtl/mctf_grain_regs.sv",
  "rtl/mctf_grain_residuals.sv",
  "rtl/mctf_histogram.sv",
  "rtl/mctf_regfile_64x64.sv",
  "rtl/mctf_selector.sv",
  "rtl/mctf_slot_manager.sv",
  "rtl/mctf_solver.sv",
  "rtl/mctf_solver_ring.sv",
  "rtl/mctf_sram_256x128.sv",
  "rtl/mctf_window_gen.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.84175,
   "target_ns": 0.84175
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "botley_mctf_tb",
  "files": [
   "rtl/botley_mctf.sv",
   "rtl/mctf_ahb_slave.sv",
   "rtl/mctf_axi_port.sv",
   "rtl/mctf_blk_ingress.sv",
   "rtl/mctf_bridge_core.sv",
   "rtl/mctf_bridge_fabric.sv",
   "rtl/mctf_clock_mux.sv",
   "rtl/mctf_core_regs.sv",
   "rtl/mctf_egress.sv",
   "rtl/mctf_error_unit.sv",
   "rtl/mctf_fabric_regs.sv",
   "rtl/mctf_fetch_bursts.sv",
   "rtl/mctf_fetch_lanes.sv",
   "rtl/mctf_fetch_writer.sv",
   "rtl/mctf_filter.sv",
   "rtl/mctf_filter_path.sv",
   "rtl/mctf_filter_reciprocal.sv",
   "rtl/mctf_interp.sv",
   "rtl/mctf_interp_filter.sv",
   "rtl/mctf_mv_ingress.sv",
   "rtl/mctf_pll.sv",
   "rtl/mctf_pred_address.sv",
   "rtl/mctf_pred_queue.sv",
   "rtl/mctf_pred_sequencer.sv",
   "rtl/mctf_ref_banks.sv",
   "rtl/mctf_ref_fetcher.sv",
   "rtl/mctf_ref_read.sv",
   "rtl/mctf_reg_bridge.sv",
   "rtl/mctf_reset_ctrl.sv",
   "rtl/mctf_reset_sync.sv",
   "rtl/mctf_sram_256x64.sv",
   "rtl/mctf_strip_buffers.sv",
   "rtl/mctf_sync.sv",
   "tb/mctf_tb_pkg.sv",
   "tb/mctf_tb_ahb_checker.sv",
   "tb/mctf_tb_ahb_master.sv",
   "tb/mctf_tb_axi_checker.sv",
   "tb/mctf_tb_axi_memory.sv",
   "tb/mctf_tb_reset_checker.sv",
   "tb/mctf_tb_start_checker.sv",
   "tb/mctf_tb_stream_sink.sv",
   "tb/mctf_tb_stream_source.sv",
   "tb/botley_mctf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=edges",
   "+test=grain",
   "+test=onebin",
   "+test=keep",
   "+test=solver_reset",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=reset_phases +seed=3",
   "+test=lock_drop +pll_lock_drop_ns=6000 +pll_lock_drop_width_ps=1000",
   "+test=pll_program"
  ],
  "instance": "dut.u_grain"
 },
 "spec": "doc/specification.rst",
 "model": "model/mctf_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/grain/config.mk",
  "sdc": [
   "flow/constraints/mctf_grain_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}