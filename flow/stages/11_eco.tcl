# Last timing fixes on the routed database, then the hand-off files

source $::env(FLOW_ROOT)/common.tcl
load_stage 10_finish 1
read_spef $out_dir/10_finish.spef

# The top's port budgets count from the flop nearest the mean clock arrival,
# which the constraints pick as they are read. Read again on the extracted
# wires, they pick it as sign-off does; picked before the wires, the flop was
# one that left a result input's hold 9 ps better than sign-off read it.
if {!$is_partition} {
  read_constraints
}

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

# The partitions' clock pins are balanced again against the extracted wires,
# before the repair, so that hold and setup are repaired on the final tree.
if {!$is_partition} {
  source $::env(FLOW_ROOT)/clock_balance.tcl
  balance_partition_clocks {}
}
repair_timing -setup -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $max_utilization

# Buffers at the partitions' output pins
# A partition's output leaves from a register through a small inverter, and
# where the placer put the top's first buffer tens of um away, the pin's
# own wire took its slew past the flops' 0.32 ns limit (sign-off read
# 0.326 ns at rebuffer1336/A, 47 um from bank 1's alloc_data[6]). Every
# partition output whose load reads over 270 ps here gets a BUFx6f at the
# pin, which then drives the wire.
if {!$is_partition} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 270} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [get_property [get_cells -of_objects $drivers] ref_name] ni $partitions} {
      continue
    }
    set name [get_full_name $drivers]
    if {$name in $buffered_pins} {
      continue
    }
    lappend buffered_pins $name
    set split [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    puts "eco: buffer at $name for [get_full_name $pin] at [format %.1f $slew] ps"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_full_name $net] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name pin_buffer
  }
}

# The wires from the banks' result pins to the hub's stage registers are
# the top's longest. Sign-off read up to 0.345 ns of slew at SS on them,
# over the flops' 0.32 ns limit, while slack passed; the flow read one of
# them 17 ps higher than sign-off. Every buffer that drives such a pin at
# more than 250 ps by the flow's reading is made stronger.
if {!$is_partition} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  foreach pin [get_pins -hierarchical {u_hub.bank_res_data_stage*/D u_hub.bank_res_data_stage*/SI}] {
    set slew [get_property $pin slew_max]
    if {$slew <= 250} {
      continue
    }
    set name [get_full_name $pin]
    set split [string last / $name]
    set load [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
    foreach term [[$load getNet] getITerms] {
      set driver [$term getInst]
      if {[$term isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        puts "eco: [$driver getName] [[$driver getMaster] getName] to BUFx12f for $name at [format %.1f $slew] ps"
        $driver swapMaster $strong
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
