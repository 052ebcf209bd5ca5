include = "signoff/ailanthus_dir.limits.toml"
name = "ailanthus_dir_eco"
design = "designs/ailanthus_dir_eco.json"

# The base revision's top layout, assembled with the changed bank
[files]
synth = "build/synth/ailanthus_dir/synth.v"
def = "build/eco/pnr/ailanthus_dir/final.def"
gds = "build/eco/pnr/ailanthus_dir/final.gds"

# The top is not laid out again for the change order.
[frozen]
start = "build/pnr/ailanthus_dir/final.v"
keep = ["ports", "netlist", "logic"]
reason = "the second revision changes logic inside the bank partition only; its top DEF is a byte copy of the base top's (eco/eco.mk), which sign-off will not take as its own start, so the base top's routed netlist is the start"

[[goal]]
figure = "eco_cells"
# the top keeps every cell of the base top; its placement is the copied DEF
value = "cells_added + cells_removed"
max = 0

# APB inputs that no register needs. The block takes the access phase from
# its own state after PSEL, so PENABLE is only checked by an assertion.
[[allow]]
what = "unread_input"
names = [
  "apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[2]", "apb_pstrb[3]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no writable field lies above bit 15, addresses are word aligned, PPROT is ignored, and the access phase follows from PSEL and the block's own state; an assertion checks that PREADY comes only with PSEL and PENABLE"

# Reserved fields of the links
[[allow]]
what = "unread_input"
names = [
  "birsp0_data[18]", "birsp0_data[19]", "birsp0_data[20]", "birsp0_data[21]", "birsp0_data[22]", "birsp0_data[23]", "birsp0_data[42]", "birsp0_data[43]",
  "birsp0_data[44]", "birsp0_data[45]", "birsp0_data[46]", "birsp0_data[47]", "birsp1_data[18]", "birsp1_data[19]", "birsp1_data[20]", "birsp1_data[21]",
  "birsp1_data[22]", "birsp1_data[23]", "birsp1_data[42]", "birsp1_data[43]", "birsp1_data[44]", "birsp1_data[45]", "birsp1_data[46]", "birsp1_data[47]",
  "req0_data[72]", "req0_data[73]", "req0_data[74]", "req0_data[75]", "req0_data[76]", "req0_data[77]", "req0_data[78]", "req0_data[79]",
  "req1_data[72]", "req1_data[73]", "req1_data[74]", "req1_data[75]", "req1_data[76]", "req1_data[77]", "req1_data[78]", "req1_data[79]",
]
reason = "reserved bits of BIRsp (each response's [23:18]) and of a request ([79:72]), which the interface specification says are ignored"

[[allow]]
what = "constant_output"
names = [
  "bisnp0_data[54]", "bisnp0_data[55]", "bisnp0_data[56]", "bisnp0_data[57]", "bisnp0_data[64]", "bisnp0_data[65]", "bisnp0_data[66]", "bisnp0_data[67]",
  "bisnp0_data[68]", "bisnp0_data[69]", "bisnp0_data[70]", "bisnp0_data[71]", "bisnp1_data[54]", "bisnp1_data[55]", "bisnp1_data[56]", "bisnp1_data[57]",
  "bisnp1_data[64]", "bisnp1_data[65]", "bisnp1_data[66]", "bisnp1_data[67]", "bisnp1_data[68]", "bisnp1_data[69]", "bisnp1_data[70]", "bisnp1_data[71]",
  "res0_data[79]", "res0_data[80]", "res0_data[81]", "res0_data[82]", "res0_data[83]", "res0_data[84]", "res0_data[85]", "res0_data[86]",
  "res0_data[87]", "res0_data[88]", "res0_data[89]", "res0_data[90]", "res0_data[91]", "res0_data[92]", "res0_data[93]", "res0_data[94]",
  "res0_data[95]", "res1_data[79]", "res1_data[80]", "res1_data[81]", "res1_data[82]", "res1_data[83]", "res1_data[84]", "res1_data[85]",
  "res1_data[86]", "res1_data[87]", "res1_data[88]", "res1_data[89]", "res1_data[90]", "res1_data[91]", "res1_data[92]", "res1_data[93]",
  "res1_data[94]", "res1_data[95]",
]
reason = "BI-ID bits [57:54] and the reserved [71:64] of a BISnp, and BI-ID bits [82:79] and the reserved [95:83] of a result, are zero by the interface specification"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_apb.core_request", "u_hub.u_regs.apb_ack"]
reason = "request and acknowledge of the APB-to-core handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_hub.u_reset.u_apb_sync.first_stage", "u_hub.u_reset.u_apb_sync.sync_rst_n"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a synchronizer in each domain and link port"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_apb.core_write", "u_hub.u_apb.core_wdata", "u_hub.u_apb.core_strb", "u_hub.u_apb.core_index"]
to = ["u_hub.u_regs.write", "u_hub.u_regs.wdata", "u_hub.u_regs.strb", "u_hub.u_regs.index"]
reason = "the APB side loads the access at or before the edge at which the request rises and holds it until the acknowledge returns; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_regs.apb_error", "u_hub.u_regs.apb_rdata"]
to = ["u_hub.u_apb.response_error_q", "u_hub.u_apb.apb_prdata"]
reason = "the core loads the response at the edge at which the acknowledge rises and holds it until the next request; the APB side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_hub.u_apb.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last scan chain ends on one of the APB-domain flops, whichever placement puts last; its scan output is read only in shift mode, where both clocks run in phase and the output is timed against apb_pclk"

[[mode]]
name = "func"
sdc = ["constraints/ailanthus_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ailanthus_dir.shift.sdc"]

# hardened partitions, views from their own layout runs
[[macro]]
name = "dir_bank"
lef = "build/eco/pnr/dir_bank/views/dir_bank.lef"
gds = "build/eco/pnr/dir_bank/final.gds"
lib = { slow = "build/eco/pnr/dir_bank/views/dir_bank.slow.lib", typical = "build/eco/pnr/dir_bank/views/dir_bank.typical.lib", fast = "build/eco/pnr/dir_bank/views/dir_bank.fast.lib" }
report = "build/signoff/dir_bank_eco/report.json"

[[macro]]
name = "txn_tracker"
lef = "build/pnr/txn_tracker/views/txn_tracker.lef"
gds = "build/pnr/txn_tracker/final.gds"
lib = { slow = "build/pnr/txn_tracker/views/txn_tracker.slow.lib", typical = "build/pnr/txn_tracker/views/txn_tracker.typical.lib", fast = "build/pnr/txn_tracker/views/txn_tracker.fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tree/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tree/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tree/sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
