# Clock tree

source $::env(FLOW_ROOT)/common.tcl
load_stage 6_resize

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
estimate_parasitics -placement

# SRAM clock pins would share a macro tree with the partitions and be clocked
# well ahead of the flops, so they come off the clock net for the build and
# hang on the register tree afterwards.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {$sram_clock_detach && [[$inst getMaster] getName] in $sram_masters} {
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# True when net reaches root through tree buffers alone, so a gated or
# inverted leaf is never taken.
proc buffered_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each SRAM joins the leaf net of the nearest register clocked from the same
# root, which puts it at the registers' insertion delay.
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [[$iterm getInst] getLocation] mx my
  set best $root
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
    set leaf [[$inst findITerm CLK] getNet]
    if {$distance < $best_distance && [buffered_from $leaf $root]} {
      set best_distance $distance
      set best $leaf
    }
  }
  $iterm connect $best
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
if {!$is_partition} {
  source $::env(FLOW_ROOT)/clock_balance.tcl
  balance_partition_clocks {estimate_parasitics -placement}
}
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_utilization $max_utilization
detailed_placement
check_placement

run_hook 7_cts
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/7_cts.skew.rpt
report_stage
save_stage
