# Clock arrival at the flops of each partition instance and of the top, in
# the flat session of the flat-timing check (both netlists, the parasitics by
# instance), at one corner. A report for the records, not a check: it has no
# limit. Lines: arrival GROUP COUNT MEAN MIN MAX (ps, late, rising edge of
# clk), then pin INSTANCE ARRIVAL for each partition's clock pin.

source [file dirname [info script]]/libraries.tcl
if {[info exists ::env(TCL_PRELUDE)]} {
  source $::env(TCL_PRELUDE)
}

set result_path $::env(RESULT)
file delete -force $result_path
read_kit_lefs
read_kit_libs $::env(CORNER)
foreach path $::env(NETLISTS) {
  read_verilog [require_file $path]
}
link_design -hier $::env(TOP)
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC)]
set_propagated_clock [all_clocks]
read_spef [require_file $::env(TOP_SPEF)]
set instances {}
foreach {instance path} $::env(BLOCK_SPEFS) {
  read_spef -path $instance [require_file $path]
  lappend instances $instance
}

set groups [concat top $instances]
foreach group $groups {
  set found($group) {}
}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property $pin instance]
  if {![string match {SDF*} [get_property $cell ref_name]] && ![string match {DFF*} [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    continue
  }
  set group top
  set name [get_full_name $pin]
  foreach instance $instances {
    if {[string first $instance/ $name] == 0} {
      set group $instance
    }
  }
  lappend found($group) $arrival
}

set result [open $result_path.new w]
set all {}
foreach group $groups {
  set values $found($group)
  if {[llength $values] == 0} {
    puts "ERROR no flop clock arrivals in $group"
    exit 2
  }
  set all [concat $all $values]
  puts $result [format "arrival %s %d %.1f %.1f %.1f" $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $result [format "arrival die %d %.1f %.1f %.1f" [llength $all] \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
foreach instance $instances {
  puts $result [format "pin %s %.1f" $instance [get_property [get_pins $instance/clk] arrival_max_rise]]
}
close $result
file rename -force $result_path.new $result_path
puts "flat_arrivals: written to $result_path"
