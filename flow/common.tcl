# Shared set-up for every stage

source $::env(FLOW_ROOT)/settings.tcl

set_thread_count $::env(PNR_THREADS)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
file mkdir $out_dir

proc vt_files {corner} {
  global platform vt_tags vt_libs
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_libs $tag]
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    }
  }
  return $files
}

proc read_physical {} {
  global platform vt_tags sram_masters level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach path $::env(BLOCK_LEFS) {
      read_lef $path
    }
  }
}

# Slow corner for setup, fast corner for hold
proc read_timing_libs {} {
  global platform sram_masters
  define_corners slow fast
  foreach path [vt_files SS] {
    read_liberty -corner slow $path
  }
  foreach path [vt_files FF] {
    read_liberty -corner fast $path
  }
  foreach macro $sram_masters {
    read_liberty -corner slow $platform/lib/NLDM/$macro.lib
    read_liberty -corner fast $platform/lib/NLDM/$macro.lib
  }
  foreach corner {slow fast} {
    set name [expr {$corner eq "slow" ? "BLOCK_LIBS_SLOW" : "BLOCK_LIBS_FAST"}]
    if {[info exists ::env($name)]} {
      foreach path $::env($name) {
        read_liberty -corner $corner $path
      }
    }
  }
}

proc set_wire_values {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

proc read_constraints {} {
  global dont_use
  read_sdc $::env(SDC)

  # The constraints hold scan_en at 0 for the function. The layout frees it,
  # so that its buffer tree gets slew repair and the shift paths get hold
  # repair; its own setup to the flops and gates is a path of neither mode.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] > 0} {
    unset_case_analysis $scan_enable
    set_false_path -setup -from $scan_enable
  }
  set_dont_use $dont_use
}

# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the constraints work out once clock_tree_built is set.
proc load_stage {previous {tree_built 0}} {
  read_physical
  read_timing_libs
  read_db $::env(OUT_DIR)/$previous.odb
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
}

proc save_stage {} {
  global out_dir stage
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  write_sdc -no_timestamp $out_dir/$stage.sdc
}

proc report_stage {} {
  global out_dir stage
  set report $out_dir/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 -corner slow > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "stage $stage: wns $wns tns $tns hold $hold"
}

# Optional hook of the layout tool, sourced after the stage's own commands
proc run_hook {name} {
  if {[info exists ::env(HOOK_DIR)]} {
    set path $::env(HOOK_DIR)/$name.tcl
    if {[file exists $path]} {
      source $path
    }
  }
}

# Hand-off figures of a finished stage, which the flow gate in CI reads
proc report_gate {} {
  global out_dir stage
  set block [ord::get_db_block]

  # macros inside the core, placed and not overlapping
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal_macros 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr illegal_macros
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr illegal_macros
      }
    }
  }

  # supply pins without a net
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }

  # signal nets with two or more pins and no wire
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }

  # timing checks and endpoints
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  # An input port that nothing reads is listed too; it is no timing endpoint,
  # and sign-off's structure check judges unread inputs.
  set unconstrained 0
  foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "*unconstrained endpoint*" $line]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
      continue
    }
    incr unconstrained
  }

  set gate [open $out_dir/$stage.gate.txt w]
  puts $gate "illegal_macros $illegal_macros"
  puts $gate "open_supply_pins $open_supplies"
  puts $gate "unrouted_nets $unrouted"
  puts $gate "unconstrained_endpoints $unconstrained"
  puts $gate "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $gate "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
  close $gate
}
