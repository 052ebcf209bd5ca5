{
 "top": "ailanthus_dir",
 "files": [
  "rtl/dir_pkg.sv",
  "rtl/ailanthus_dir.sv",
  "rtl/dir_bank.sv",
  "rtl/dir_bank_control.sv",
  "rtl/dir_bank_fifo.sv",
  "rtl/dir_bank_issue.sv",
  "rtl/dir_bank_plru.sv",
  "rtl/dir_bank_way.sv",
  "rtl/dir_clock_gate.sv",
  "rtl/dir_ecc_decode.sv",
  "rtl/dir_ecc_encode.sv",
  "rtl/dir_hub.sv",
  "rtl/dir_reset_sync.sv",
  "rtl/dir_sram_256x128.sv",
  "rtl/dir_sram_256x32.sv",
  "rtl/dir_sram_256x64.sv",
  "rtl/dir_sync2.sv",
  "rtl/hub_admit.sv",
  "rtl/hub_apb.sv",
  "rtl/hub_counter.sv",
  "rtl/hub_fence.sv",
  "rtl/hub_fifo.sv",
  "rtl/hub_ingress.sv",
  "rtl/hub_regs.sv",
  "rtl/hub_request.sv",
  "rtl/hub_reset.sv",
  "rtl/hub_result_link.sv",
  "rtl/hub_result_port.sv",
  "rtl/hub_rob.sv",
  "rtl/hub_snoop_ports.sv",
  "rtl/txn_alloc_queue.sv",
  "rtl/txn_completion.sv",
  "rtl/txn_find_first.sv",
  "rtl/txn_mask_array.sv",
  "rtl/txn_requester_count.sv",
  "rtl/txn_snoop_count.sv",
  "rtl/txn_snoop_link.sv",
  "rtl/txn_snoop_queue.sv",
  "rtl/txn_sweep.sv",
  "rtl/txn_token_pool.sv",
  "rtl/txn_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  },
  {
   "port": "apb_pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "ailanthus_dir_tb",
  "files": [
   "model/dir_model.sv",
   "tb/ailanthus_dir_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=idle",
   "+test=fence",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_both",
   "+test=ecc",
   "+test=protocol",
   "+test=apb",
   "+test=phases",
   "+test=slots"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/dir_model.sv",
 "macros": [
  "dir_bank",
  "txn_tracker",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/ailanthus_dir.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ]
}
