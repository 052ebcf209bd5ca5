# Clock arrivals of one level after the clock tree, at one corner

source [file dirname [info script]]/libraries.tcl
if {[info exists ::env(TCL_PRELUDE)]} {
  source $::env(TCL_PRELUDE)
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set result_path $::env(RESULT)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
file delete -force $result_path

read_kit_lefs $block_lefs
read_kit_libs $corner $block_libs
read_db [require_file $::env(ODB)]
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC)]
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [require_file $::env(SPEF)]
} else {
  estimate_parasitics -placement
}

report_clock_skew -digits 1
report_clock_latency -digits 1

# Clock pins of the registers that ports or partition pins reach. SRAMs and
# partitions are left out, as their own arrivals are inside them.
proc clock_pins_of {cells} {
  global sram_masters
  set pins {}
  foreach cell $cells {
    if {[get_property $cell ref_name] in [concat $sram_masters {dir_bank txn_tracker}]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc registers_at {from to} {
  set cells {}
  if {[llength $from] > 0} {
    set cells [concat $cells [get_cells -quiet -of_objects [all_fanout -from $from -endpoints_only -flat]]]
  }
  if {[llength $to] > 0} {
    set cells [concat $cells [get_cells -quiet -of_objects [all_fanin -to $to -startpoints_only -flat]]]
  }
  return [clock_pins_of [lsort -unique $cells]]
}

proc arrivals {pins clock} {
  set values {}
  foreach pin $pins {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {$clock ni $names} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
      lappend values $arrival
    }
  }
  return $values
}

proc summary {values} {
  if {[llength $values] == 0} {
    return "0 - - -"
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "%d %.2f %.2f %.2f" [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

set result [open $result_path.new w]
set blocks [get_cells -quiet -filter "ref_name==dir_bank || ref_name==txn_tracker" *]
set all_clock_pins [clock_pins_of [all_registers -cells]]
set ports [delete_from_list [all_inputs] [get_ports -quiet {clk apb_pclk}]]
set port_pins [registers_at $ports [all_outputs]]

set macro_clock_pins {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] in $sram_masters} {
    lappend macro_clock_pins [get_pins -quiet [get_full_name $cell]/clk]
  }
}

# Lines: clock NAME PERIOD, then group COUNT MIN MAX MEAN in ps
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set period [get_property $clock_object period]
  puts $result "clock $clock $period"
  puts $result "registers $clock [summary [arrivals $all_clock_pins $clock]]"
  puts $result "ports $clock [summary [arrivals $port_pins $clock]]"
  puts $result "macros $clock [summary [arrivals $macro_clock_pins $clock]]"
  foreach block $blocks {
    set name [get_name $block]
    set clock_pin [get_pins -quiet $name/clk]
    if {[llength $clock_pin] == 0} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    set inputs [get_pins -quiet -of_objects $block -filter "direction==input"]
    set outputs [get_pins -quiet -of_objects $block -filter "direction==output"]
    set facing [registers_at $outputs [delete_from_list $inputs $clock_pin]]
    puts $result "block $clock $name [get_property $block ref_name] [format %.2f $arrival] [summary [arrivals $facing $clock]]"
  }
}
close $result
file rename -force $result_path.new $result_path
puts "clocks: $level $corner written to $result_path"
