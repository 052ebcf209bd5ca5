# Global route, judged on congestion before anything is repaired

source $::env(FLOW_ROOT)/common.tcl
load_stage 7_cts 1

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_layer_adjustment
global_route -congestion_iterations 30 -congestion_report_file $out_dir/8_grt.congestion.rpt -verbose \
  -guide_file $out_dir/8_grt.guide

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_utilization $max_utilization
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/8_grt.congestion_final.rpt

run_hook 8_grt
estimate_parasitics -global_routing
report_stage
save_stage
