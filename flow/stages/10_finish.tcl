# Antenna repair and fill

source $::env(FLOW_ROOT)/common.tcl
load_stage 9_drt 1

# ASAP7 has no antenna rules; the repair stays so that another kit's rules
# act, and the router runs again only where it added diodes.
check_antennas -report_file $out_dir/10_finish.antenna.rpt
set before [llength [[ord::get_db_block] getInsts]]
repair_antennas -iterations $antenna_iterations
if {[llength [[ord::get_db_block] getInsts]] > $before} {
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $out_dir/10_finish.drc.rpt
}

filler_placement $fill_masters
global_connect
check_placement

run_hook 10_finish
save_stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/10_finish.spef
read_spef $out_dir/10_finish.spef
report_stage
