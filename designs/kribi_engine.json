{
 "top": "kribi_engine",
 "files": [
  "rtl/kribi_pkg.sv",
  "rtl/kribi_lanes_pkg.sv",
  "rtl/kribi_chol.sv",
  "rtl/kribi_chol_mult.sv",
  "rtl/kribi_clock_gate.sv",
  "rtl/kribi_coef.sv",
  "rtl/kribi_divider.sv",
  "rtl/kribi_eng_ctrl.sv",
  "rtl/kribi_engine.sv",
  "rtl/kribi_inbuf.sv",
  "rtl/kribi_isqrt.sv",
  "rtl/kribi_lane.sv",
  "rtl/kribi_lanes.sv",
  "rtl/kribi_lms.sv",
  "rtl/kribi_outbuf.sv",
  "rtl/kribi_rebase.sv",
  "rtl/kribi_rebase_elem.sv",
  "rtl/kribi_sm.sv",
  "rtl/kribi_sm_lane.sv",
  "rtl/kribi_sm_recip.sv",
  "rtl/kribi_sm_tail.sv",
  "rtl/kribi_sram_256x32.sv",
  "rtl/kribi_sram_256x34.sv",
  "rtl/kribi_sram_256x64.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "kribi_tb",
  "files": [
   "rtl/kribi.sv",
   "rtl/kribi_ahb.sv",
   "rtl/kribi_dist.sv",
   "rtl/kribi_gain.sv",
   "rtl/kribi_merge.sv",
   "rtl/kribi_power.sv",
   "rtl/kribi_quiet_seq.sv",
   "rtl/kribi_regs.sv",
   "rtl/kribi_reset_sync.sv",
   "rtl/kribi_sync.sv",
   "tb/kribi_tb_ahb.sv",
   "tb/kribi_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=gaps,sm_late_drop,sm_late_seq_en",
   "+test=sm_late_reset,quiet_phase,sm_late_short",
   "+test=gload,saturation,lambda_latch,p_floor",
   "+test=ceiling_pivot,definiteness",
   "+test=rebase,rebase_swing,rebase_pair,sm_late_lanes",
   "+test=registers",
   "+test=resets +case=gaps",
   "+test=random_start",
   "+test=reset_edges",
   "+test=pacing",
   "+test=lane_wait,gdata,sm_late_gdata,gdata_edge,gdata_edge_lms"
  ],
  "instance": "dut.u_engine0"
 },
 "spec": "doc/specification.rst",
 "model": "model/kribi_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/kribi_engine/config.mk",
  "sdc": [
   "constraints/kribi_engine.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_vectors_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
