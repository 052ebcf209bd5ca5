# Ailanthus-DIR top level, scan shift mode (ps, fF)

# Shift clocks
# Both clock ports run at 10 ns in phase while the chains shift. The APB-domain
# flops close the last hub chain, after its core flops, so the two clocks are
# timed together in this mode, crossings included.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Resets
# Both resets assert asynchronously and are released through their own two-flop
# synchronizers, so only the wire to those synchronizers is bounded.

# rst_n reaches only its synchronizers on clk and apb_pclk, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: release is resynchronized, so removal is not timed here
set_false_path -hold -from [get_ports rst_n]
# apb_presetn reaches only the APB reset synchronizer, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn: release is resynchronized, so removal is not timed here
set_false_path -hold -from [get_ports apb_presetn]

# Test mode
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port electrical environment
# The result links cross a channel to the media controllers and see twice the load.
set results [get_ports {res0_valid res0_data* res1_valid res1_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $results
set_load 5 [delete_from_list [all_outputs] $results]

# Port budgets: 30% of the shift period at every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# The last hub chain ends on an APB-domain flop, so its scan output counts
# from the APB tree.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

set core_inputs [delete_from_list [all_inputs] [concat $apb_inputs [get_ports {clk apb_pclk rst_n apb_presetn}]]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan flop data inputs
# scan_en holds every scan flop's mux on SI while the chains shift, so no D
# input is captured in this mode. The APB access words would otherwise be
# timed into the core registers' D as if they were shifted, and miss hold by
# the 320 ps between the two trees. Their setup stays bounded by one shift
# period.
set core_scan_data {}
foreach register [all_registers -cells -clock [get_clocks clk]] {
  if {[string match SDFH* [get_property $register ref_name]]} {
    lappend core_scan_data [get_pins -of_objects $register -filter "name==D"]
  }
}
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_pclk] -to $core_scan_data
set_false_path -hold -from [get_clocks apb_pclk] -to $core_scan_data
