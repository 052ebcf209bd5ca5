# Electrical repair and setup repair on placement parasitics

source $::env(FLOW_ROOT)/common.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
estimate_parasitics -placement

# Every port gets a buffer, so that no port meets logic directly. The
# partitions' outputs leave from registers; the top has outputs that logic
# drives (apb_pready, apb_pslverr, the result valids).
if {$is_partition} {
  buffer_ports -inputs
} else {
  buffer_ports -inputs -outputs

  # Setup repair removes buffers that it finds idle, port buffers too (it took
  # apb_presetn's, which synthesis had put there), so the one buffer on each
  # port net is kept. Buffers behind tie cells, on the constant outputs, stay
  # free for the repair of their tie nets.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set tied 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
    }
    if {!$tied} {
      $inst setDoNotTouch 1
    }
  }
}

# scan_en reaches every scan flop and clock gate; repair builds its buffer
# tree along with the other long nets.
repair_design -slew_margin $slew_margin -max_utilization $max_utilization
repair_tie_fanout -separation 0.5 [lindex $tie_cells 2]/[lindex $tie_cells 3]
repair_tie_fanout -separation 0.5 [lindex $tie_cells 0]/[lindex $tie_cells 1]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement

run_hook 6_resize
estimate_parasitics -placement
report_stage
save_stage
