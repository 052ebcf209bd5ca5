# Setup slack at the bank's macro clock gate enables and hold slack at its
# macro pins, at one corner, from the layout's own extraction

source [file dirname [info script]]/libraries.tcl
if {[info exists ::env(TCL_PRELUDE)]} {
  source $::env(TCL_PRELUDE)
}

set corner $::env(CORNER)
read_kit_lefs {}
read_kit_libs $corner {}
read_db [require_file $::env(ODB)]
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC)]
set_propagated_clock [all_clocks]
read_spef [require_file $::env(SPEF)]

proc worst {kind pins} {
  if {[llength $pins] == 0} {
    error "no pins for $kind"
  }
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set slack ""
  set where ""
  foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    error "no timed path to the $kind pins"
  }
  return [format "%d pins, worst %s slack %.1f ps at %s" [llength $pins] $kind $slack $where]
}

set gate_enables {}
set macro_inputs {}
foreach cell [get_cells -quiet *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $sram_masters} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      if {[get_name $pin] ne "clk"} {
        lappend macro_inputs $pin
      }
    }
  } elseif {[string match {g_data\[*\].u_gate.u_icg} $name] || $name eq "u_repl_gate.u_icg"} {
    lappend gate_enables [get_pins $name/ENA]
  }
}

puts "macro clock gate enables at $corner: [worst setup $gate_enables]"
puts "macro input pins at $corner: [worst hold $macro_inputs]"
