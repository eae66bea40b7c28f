{
 "top": "jimma_scl",
 "files": [
  "rtl/scl_sync.sv",
  "rtl/scl_reset_sync.sv",
  "rtl/scl_clock_gate.sv",
  "rtl/scl_sram.sv",
  "rtl/scl_async_fifo.sv",
  "rtl/scl_cfg_parser.sv",
  "rtl/scl_serializer.sv",
  "rtl/scl_ingress.sv",
  "rtl/scl_csa_tree.sv",
  "rtl/scl_hfilter.sv",
  "rtl/scl_vfilter.sv",
  "rtl/scl_linebuf.sv",
  "rtl/scl_stage_config.sv",
  "rtl/scl_stage.sv",
  "rtl/scl_rend_fifo.sv",
  "rtl/scl_rend_port.sv",
  "rtl/scl_rate.sv",
  "rtl/jimma_scl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "src_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "src_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "jimma_scl_tb",
  "files": [
   "tb/fakeram_256x128.sv",
   "tb/scl_rendition_check.sv",
   "tb/jimma_scl_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=fullwidth",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=config",
   "+test=disable",
   "+test=core_reset",
   "+test=src_reset",
   "+test=edges",
   "+test=malformed",
   "+test=packets",
   "+test=fill"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/scl_model.py",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_source_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}