rtl/dir_pkg.sv
rtl/txn_alloc_queue.sv
rtl/txn_completion.sv
rtl/txn_find_first.sv
rtl/txn_mask_array.sv
rtl/txn_requester_count.sv
rtl/txn_snoop_count.sv
rtl/txn_snoop_link.sv
rtl/txn_snoop_queue.sv
rtl/txn_sweep.sv
rtl/txn_token_pool.sv
rtl/txn_tracker.sv
rtl/dir_clock_gate.sv
rtl/dir_sram_256x64.sv
sim/fakeram_256x64.sv
tb/cells/icg_model.sv
tests/tracker/txn_tracker_tb.sv
