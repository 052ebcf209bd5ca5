include = "signoff/txn_tracker.limits.toml"
design = "designs/txn_tracker.json"

[files]
synth = "build/synth/txn_tracker/synth.v"
def = "build/pnr/txn_tracker/final.def"
gds = "build/pnr/txn_tracker/final.gds"

# BIRsp opcode and reserved bits: any response clears its host's mask bit
[[allow]]
what = "unread_input"
names = [
  "birsp_data[16]", "birsp_data[17]", "birsp_data[18]", "birsp_data[19]", "birsp_data[20]", "birsp_data[21]", "birsp_data[22]", "birsp_data[23]",
  "birsp_data[40]", "birsp_data[41]", "birsp_data[42]", "birsp_data[43]", "birsp_data[44]", "birsp_data[45]", "birsp_data[46]", "birsp_data[47]",
  "birsp_data[64]", "birsp_data[65]", "birsp_data[66]", "birsp_data[67]", "birsp_data[68]", "birsp_data[69]", "birsp_data[70]", "birsp_data[71]",
  "birsp_data[88]", "birsp_data[89]", "birsp_data[90]", "birsp_data[91]", "birsp_data[92]", "birsp_data[93]", "birsp_data[94]", "birsp_data[95]",
]
reason = "the tracker clears a mask bit on any BIRsp, whatever its opcode; the reserved bits carry nothing"

[[mode]]
name = "func"
sdc = ["constraints/txn_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txn_tracker.shift.sdc"]

# partition ports, registered inside: 60% of the period outside each way
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# the banks' macros, simulated where the tracker is tested in the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# tracker-level testbench: banks, hub and hosts around the tracker, checked against a model
[[extra_bench]]
top = "txn_tracker_tb"
files = ["tests/tracker/txn_tracker_tb.sv"]
plusargs = ["+test=tokens +seed=1", "+test=random +seed=1", "+test=random +seed=2", "+test=credits +seed=3", "+test=stray +seed=4", "+test=fence +seed=5", "+test=reset +seed=6", "+test=links +seed=7", "+test=token_room +seed=8"]
