{
 "top": "ailanthus_dir",
 "files": [
  "build/eco/src/tree/rtl/dir_pkg.sv",
  "build/eco/src/tree/rtl/ailanthus_dir.sv",
  "build/eco/src/tree/rtl/dir_bank.sv",
  "build/eco/src/tree/rtl/dir_bank_control.sv",
  "build/eco/src/tree/rtl/dir_bank_fifo.sv",
  "build/eco/src/tree/rtl/dir_bank_issue.sv",
  "build/eco/src/tree/rtl/dir_bank_plru.sv",
  "build/eco/src/tree/rtl/dir_bank_way.sv",
  "build/eco/src/tree/rtl/dir_clock_gate.sv",
  "build/eco/src/tree/rtl/dir_ecc_decode.sv",
  "build/eco/src/tree/rtl/dir_ecc_encode.sv",
  "build/eco/src/tree/rtl/dir_hub.sv",
  "build/eco/src/tree/rtl/dir_reset_sync.sv",
  "build/eco/src/tree/rtl/dir_sram_256x128.sv",
  "build/eco/src/tree/rtl/dir_sram_256x32.sv",
  "build/eco/src/tree/rtl/dir_sram_256x64.sv",
  "build/eco/src/tree/rtl/dir_sync2.sv",
  "build/eco/src/tree/rtl/hub_admit.sv",
  "build/eco/src/tree/rtl/hub_apb.sv",
  "build/eco/src/tree/rtl/hub_counter.sv",
  "build/eco/src/tree/rtl/hub_fence.sv",
  "build/eco/src/tree/rtl/hub_fifo.sv",
  "build/eco/src/tree/rtl/hub_ingress.sv",
  "build/eco/src/tree/rtl/hub_regs.sv",
  "build/eco/src/tree/rtl/hub_request.sv",
  "build/eco/src/tree/rtl/hub_reset.sv",
  "build/eco/src/tree/rtl/hub_result_link.sv",
  "build/eco/src/tree/rtl/hub_result_port.sv",
  "build/eco/src/tree/rtl/hub_rob.sv",
  "build/eco/src/tree/rtl/hub_snoop_ports.sv",
  "build/eco/src/tree/rtl/txn_alloc_queue.sv",
  "build/eco/src/tree/rtl/txn_completion.sv",
  "build/eco/src/tree/rtl/txn_find_first.sv",
  "build/eco/src/tree/rtl/txn_mask_array.sv",
  "build/eco/src/tree/rtl/txn_requester_count.sv",
  "build/eco/src/tree/rtl/txn_snoop_count.sv",
  "build/eco/src/tree/rtl/txn_snoop_link.sv",
  "build/eco/src/tree/rtl/txn_snoop_queue.sv",
  "build/eco/src/tree/rtl/txn_sweep.sv",
  "build/eco/src/tree/rtl/txn_token_pool.sv",
  "build/eco/src/tree/rtl/txn_tracker.sv"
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
   "build/eco/src/tree/model/dir_model.sv",
   "build/eco/src/tree/tb/ailanthus_dir_tb.sv"
  ],
  "inc": [
   "build/eco/src/tree"
  ],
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
 "model": "build/eco/src/tree/model/dir_model.sv",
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
