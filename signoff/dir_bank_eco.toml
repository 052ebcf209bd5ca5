# The second include lists the base cells that the patch removes (make eco).
include = ["signoff/dir_bank.limits.toml", "build/eco/patch/dir_bank/frozen.toml"]
name = "dir_bank_eco"
design = "designs/dir_bank_eco.json"

# The change order as an ECO on the base revision's routed bank: the changed
# RTL's netlist is what the layout is proved against.
[files]
synth = "build/eco/synth/dir_bank/synth.v"
def = "build/eco/pnr/dir_bank/final.def"
gds = "build/eco/pnr/dir_bank/final.gds"

# Only the patch's cells and nets may differ from the base revision's layout.
[frozen]
start = "build/pnr/dir_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change order keeps the floorplan, macros, grid, clock tree and every cell that it does not touch; the base cells whose logic the patch replaces are removed, and only those are excepted"

# at most 200 cells added or moved in the bank
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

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
model = ["build/eco/src/tree/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tree/sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# the tracker's macro, simulated where the bank is tested in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tree/sim/fakeram_256x64.sv"]

# the bank-level bench: the bank's own interfaces against a reference model
[[extra_bench]]
top = "dir_bank_tb"
files = ["build/eco/src/tree/tests/bank/bank_ref.sv", "build/eco/src/tree/tests/bank/dir_bank_tb.sv"]
plusargs = ["+test=basic", "+test=basic +phase=1", "+test=ways +phase=1", "+test=plru +seed=3", "+test=ecc", "+test=ecc +phase=1", "+test=sweep", "+test=random +seed=1", "+test=random +seed=2 +phase=1", "+test=reset +seed=5 +phase=1", "+test=fence_window"]
