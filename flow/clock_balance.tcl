# Clock balance of the partitions at the top
#
# The tree builder balances a partition's clock pin by the insertion delay in
# its timing view, and after routing the partitions' flops came out up to
# 56 ps ahead of the top's at the slow corner. Flat timing then fails on the
# port paths, whose budgets count from the mean clock arrival over every
# flop of the die. Each partition whose flops would arrive early gets delay
# buffers in front of its clock pin, until its flops' mean arrival (the
# pin's arrival plus the mean that the partition's views stage wrote) comes
# within the tolerance of the top's own flops' mean. After routing, a
# partition that came late loses a balance buffer where that brings it
# nearer, and the buffer at each pin is sized.

set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 6.0
set clock_balance_limit 8
set clock_balance_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Mean flop clock arrival inside a partition, as its views stage wrote it
proc partition_clock_mean {master corner} {
  set path [file dirname $::env(OUT_DIR)]/$master/views/$master.$corner.clock
  set stream [open $path]
  set line [gets $stream]
  close $stream
  if {![regexp {^clk ([0-9.]+) ([0-9]+)$} $line -> mean count]} {
    error "clock balance: unread line in $path: $line"
  }
  return $mean
}

# Mean arrival of the top's own flops on clk; partitions and SRAMs left out
proc top_flop_clock_mean {} {
  global partitions sram_masters
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in [concat $partitions $sram_masters]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock balance: no flop clock arrivals at the top"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Balance buffer that drives a partition's clock pin, or an empty string
proc clock_balance_driver {iterm} {
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal] && [string match clk_balance* [[$term getInst] getName]]} {
      return [[$term getInst] getName]
    }
  }
  return ""
}

# parasitics: the command that brings the timer up to date after an edit.
# At the clock tree stage buffers are added; after routing they are added
# and the one at the pin is sized, against the extracted wires.
proc balance_partition_clocks {parasitics} {
  global partitions clock_balance_buffer clock_balance_tolerance clock_balance_limit clock_balance_sizes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  eval $parasitics
  set target [top_flop_clock_mean]
  puts [format "clock balance: top flops' mean arrival %.1f ps" $target]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend blocks [$inst getName]
    }
  }
  foreach name $blocks {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set pin [get_pins $name/clk]
    set iterm [$inst findITerm clk]
    set internal [partition_clock_mean $master slow]
    set start [get_property $pin arrival_max_rise]
    set arrival $start
    set added 0
    lassign [$iterm getAvgXY] found x y
    while {$arrival + $internal < $target - $clock_balance_tolerance && $added < $clock_balance_limit} {
      set buffer [insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_balance -net_name clk_balance]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      incr added
      eval $parasitics
      set arrival [get_property $pin arrival_max_rise]
    }
    # A partition that the routed wires made late loses the balance buffer at
    # its pin where that buffer's own delay is under twice the lateness.
    set removed 0
    set last [clock_balance_driver $iterm]
    while {$last ne "" && $added == 0} {
      set buffer_input [get_property [get_pins $last/A] arrival_max_rise]
      set late [expr {$arrival + $internal - $target}]
      if {$late <= $clock_balance_tolerance || $late < ($arrival - $buffer_input) / 2} {
        break
      }
      remove_buffers [list $last]
      incr removed
      eval $parasitics
      set arrival [get_property $pin arrival_max_rise]
      set last [clock_balance_driver $iterm]
    }

    # The buffer at the pin takes the size that brings the flops nearest the
    # target.
    set last [clock_balance_driver $iterm]
    set sized ""
    if {$last ne "" && abs($arrival + $internal - $target) > $clock_balance_tolerance / 2} {
      set best_master [[[$block findInst $last] getMaster] getName]
      set best_error [expr {abs($arrival + $internal - $target)}]
      foreach candidate $clock_balance_sizes {
        replace_cell $last $candidate
        eval $parasitics
        set error [expr {abs([get_property $pin arrival_max_rise] + $internal - $target)}]
        if {$error < $best_error - 0.05} {
          set best_master $candidate
          set best_error $error
        }
      }
      replace_cell $last $best_master
      eval $parasitics
      set arrival [get_property $pin arrival_max_rise]
      set sized ", $last $best_master"
    }
    puts [format "clock balance: %s pin %.1f to %.1f ps with %d buffers added and %d removed%s, flops %.1f ps against %.1f" \
      $name $start $arrival $added $removed $sized [expr {$arrival + $internal}] $target]
  }
}
