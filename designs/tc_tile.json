{
 "top": "tc_tile",
 "files": [
  "rtl/tc_clock_gate.sv",
  "rtl/tc_split.sv",
  "rtl/tc_product_array.sv",
  "rtl/tc_align.sv",
  "rtl/tc_sum_round.sv",
  "rtl/tc_acc_file.sv",
  "rtl/tc_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "siegenite_tc_tb",
  "files": [
   "rtl/tc_sync.sv",
   "rtl/tc_reset_sync.sv",
   "rtl/tc_operand_bcast.sv",
   "rtl/tc_sequencer.sv",
   "rtl/tc_result_drain.sv",
   "rtl/tc_ahb_regs.sv",
   "rtl/tc_l2_pass.sv",
   "rtl/siegenite_tc.sv",
   "model/tc_model_pkg.sv",
   "tb/siegenite_tc_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_tile_0_0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=numerics +seed=2",
   "+test=numerics +seed=3",
   "+test=backpressure +seed=4",
   "+test=backpressure +seed=5",
   "+test=control +seed=6",
   "+test=flags +seed=7",
   "+test=core_reset +seed=8",
   "+test=fab_reset +seed=9",
   "+test=regmap +seed=10",
   "+test=latency +seed=11",
   "+test=soak +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tc_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tc_tile_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
