include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

[files]
synth = "build/synth/dir_bank/synth.v"
def = "build/pnr/dir_bank/final.def"
gds = "build/pnr/dir_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank.shift.sdc"]

# partition ports, registered inside: 60% of the period outside each way
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# the tracker's macro, simulated where the bank is tested in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# the bank-level bench: the bank's own interfaces against a reference model
[[extra_bench]]
top = "dir_bank_tb"
files = ["tests/bank/bank_ref.sv", "tests/bank/dir_bank_tb.sv"]
plusargs = ["+test=basic", "+test=basic +phase=1", "+test=ways +phase=1", "+test=plru +seed=3", "+test=ecc", "+test=ecc +phase=1", "+test=sweep", "+test=random +seed=1", "+test=random +seed=2 +phase=1", "+test=reset +seed=5 +phase=1"]
