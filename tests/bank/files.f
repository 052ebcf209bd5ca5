rtl/dir_pkg.sv
rtl/dir_bank.sv
rtl/dir_bank_control.sv
rtl/dir_bank_fifo.sv
rtl/dir_bank_issue.sv
rtl/dir_bank_plru.sv
rtl/dir_bank_way.sv
rtl/dir_ecc_decode.sv
rtl/dir_ecc_encode.sv
rtl/dir_clock_gate.sv
rtl/dir_sram_256x128.sv
rtl/dir_sram_256x32.sv
sim/fakeram_256x128.sv
sim/fakeram7_256x32.sv
sim/fakeram_256x64.sv
tb/cells/icg_model.sv
tests/bank/bank_ref.sv
tests/bank/dir_bank_tb.sv
