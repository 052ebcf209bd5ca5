# Partition views: abstract LEF and one corner's Liberty, in a session of that
# corner alone, so that the fast view does not take the slow clock-to-output.

source $::env(FLOW_ROOT)/common.tcl

set corner $::env(CORNER)
set source_stage $::env(SOURCE_STAGE)
set library [dict get {slow SS typical TT fast FF} $corner]
set view_dir $out_dir/views
file mkdir $view_dir

read_physical
define_corners $corner
foreach path [vt_files $library] {
  read_liberty -corner $corner $path
}
foreach macro $sram_masters {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $out_dir/$source_stage.odb
set ::clock_tree_built [expr {![string match {[1-6]_*} $source_stage]}]

# The model counts a port's driving cell into every arc, so the views are
# timed from the views constraints, which have no set_driving_cell.
read_sdc $::env(FLOW_ROOT)/../constraints/$level.views.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_values

if {[string match "*_drt" $source_stage] || $source_stage in {10_finish 11_eco 12_change}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/$corner.spef
  read_spef $view_dir/$corner.spef
} else {
  estimate_parasitics -placement
}

# Mean clock arrival at the partition's own flops, from its clock port, for
# the top's clock balancing.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && [string is double $arrival]} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "views: no register clock arrivals in $level"
}
set stream [open $view_dir/$level.$corner.clock w]
puts $stream [format "clk %.2f %d" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
close $stream

write_timing_model -corner $corner -library_name ${level}_$corner $view_dir/$level.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
