{
 "top": "fse_top",
 "files": [
  "rtl/fse_pkg.sv",
  "rtl/fse_clock_gate.sv",
  "rtl/fse_clock_mux.sv",
  "rtl/fse_reset_pipe.sv",
  "rtl/fse_sram.sv",
  "rtl/fse_bank_compare.sv",
  "rtl/fse_bank_drain.sv",
  "rtl/fse_bank_entries.sv",
  "rtl/fse_bank_write.sv",
  "rtl/fse_bank.sv",
  "rtl/fse_intake.sv",
  "rtl/fse_aligner.sv",
  "rtl/fse_splitter.sv",
  "rtl/fse_tracker.sv",
  "rtl/fse_checkpoint.sv",
  "rtl/fse_snoop.sv",
  "rtl/fse_spine_stage.sv",
  "rtl/fse_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fse_tb",
  "files": [
   "tb/fse_model_pkg.sv",
   "tb/fse_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=fill,boundary",
   "+test=copy,boundary_order,spread_wide",
   "+test=fallback,turns",
   "+test=snoop",
   "+test=credits,order,entries,spread",
   "+test=shared,deferred",
   "+test=interrupt,boundary_interrupt",
   "+test=reset,boundary_reset",
   "+test=random,boundary_random +seed=1",
   "+test=random,boundary_random +seed=2",
   "+test=random,boundary_random +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/fse_model_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fse_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/fse_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lines_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}