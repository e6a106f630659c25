{
 "top": "ntb_engine",
 "files": [
  "rtl/ntb_pkg.sv",
  "rtl/ntb_cfg.sv",
  "rtl/ntb_clock_gate.sv",
  "rtl/ntb_clock_gen.sv",
  "rtl/ntb_clock_mux.sv",
  "rtl/ntb_cpl_router.sv",
  "rtl/ntb_egress_xlate.sv",
  "rtl/ntb_engine.sv",
  "rtl/ntb_engine_cpl.sv",
  "rtl/ntb_failover_seq.sv",
  "rtl/ntb_fifo.sv",
  "rtl/ntb_first_one.sv",
  "rtl/ntb_gearbox_c2h.sv",
  "rtl/ntb_gearbox_h2c.sv",
  "rtl/ntb_host_rx.sv",
  "rtl/ntb_host_side.sv",
  "rtl/ntb_host_tx.sv",
  "rtl/ntb_ingress_out.sv",
  "rtl/ntb_ingress_rx.sv",
  "rtl/ntb_ingress_tags.sv",
  "rtl/ntb_ingress_xlate.sv",
  "rtl/ntb_merge.sv",
  "rtl/ntb_mgmt.sv",
  "rtl/ntb_mgmt_link.sv",
  "rtl/ntb_np_tracker.sv",
  "rtl/ntb_replay_log.sv",
  "rtl/ntb_reset_sync.sv",
  "rtl/ntb_sram_256x128.sv",
  "rtl/ntb_sram_256x32.sv",
  "rtl/ntb_sram_256x64.sv",
  "rtl/ntb_sram_64x28.sv",
  "rtl/ntb_sram_arbiter.sv",
  "rtl/ntb_store.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ha_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "hb_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mgmt_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ntb_tb",
  "files": [
   "tb/ntb_tb_pkg.sv",
   "tb/ntb_scoreboard.sv",
   "tb/ntb_host_model.sv",
   "tb/ntb_fabric_model.sv",
   "tb/ntb_event_model.sv",
   "tb/ntb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_host",
   "+test=reset_mgmt",
   "+test=reset_sweep",
   "+test=failover",
   "+test=swap_race",
   "+test=mgmt_race",
   "+test=heartbeat",
   "+test=hung_host",
   "+test=cpl_race",
   "+test=stale_tag",
   "+test=frozen_cpl",
   "+test=ordering",
   "+test=flush",
   "+test=flush_issue",
   "+test=flush_tags",
   "+test=config",
   "+test=vectors",
   "+test=capture_hold",
   "+test=reset_queued_cpl"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ntb_ref.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "constraints/ntb_engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_egress_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}