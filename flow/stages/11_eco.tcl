# Last timing fixes on the routed database, then the hand-off files

source $::env(FLOW_ROOT)/common.tcl
load_stage 10_finish 1
read_spef $out_dir/10_finish.spef

# Misses that only extraction shows get fixed here, hold by delay buffers
# (a scan input a few tenths of a ps short) and setup by sizing, and only the
# nets that they touch are routed again. Setup is repaired in the same call,
# because hold buffers alone took the top's reorder-buffer head from -0.8 ps
# of hold to -6.8 ps of setup. The setup margin covers the difference
# between this extraction and sign-off's, which read the top's res1_ready
# path 10 ps worse.
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -setup -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $max_utilization

# Sign-off read slew over the flops' 0.32 ns limit at SS on three long wires
# of the top (0.345, 0.334 and 0.330 ns at these load pins), where slack
# passed. The buffer that drives each of them is made stronger.
if {!$is_partition} {
  set slew_pins {
    {u_hub.bank_res_data_stage[41]$_DFF_P_} D
    {u_hub.bank_res_data_stage[257]$_DFF_P_} SI
    {u_hub.bank_res_data_stage[291]$_DFF_P_} D
  }
  set slew_driver_master BUFx12f_ASAP7_75t_R
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $slew_driver_master]
  foreach {instance pin} $slew_pins {
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        puts "eco: [[$term getInst] getName] [[[$term getInst] getMaster] getName] to $slew_driver_master for $instance/$pin"
        [$term getInst] swapMaster $strong
      }
    }
  }
}
detailed_placement
global_route -end_incremental
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "eco: $added cells added, net of any removed"
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $out_dir/11_eco.drc.rpt

filler_placement $fill_masters
global_connect
check_placement

run_hook 11_eco
save_stage
write_def $out_dir/final.def
write_verilog $out_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/11_eco.spef
read_spef $out_dir/11_eco.spef
report_stage
report_gate
