# Change order on the routed bank: the patch's cells are placed beside the
# logic they join and only their nets are routed again. Floorplan, macros,
# grid, clock tree and every other cell stay where the base revision put them.

source $::env(FLOW_ROOT)/common.tcl
load_stage 11_eco 1
set block [ord::get_db_block]

# Connections before the patch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set base_places {}
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    dict set base_places [$inst getName] [$inst getLocation]
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental

# Patch
source $::env(ECO_PATCH)

# New cells at the middle of the cells that they connect to
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
    lappend added $inst
  }
}
# A new cell that joins only other new cells waits for them to be placed.
set waiting $added
set placed_names [dict keys $base_places]
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getName] in $placed_names} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    lappend placed_names [$inst getName]
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [llength $still] new cells connect to no placed cell, such as [[lindex $still 0] getName]"
  }
  set waiting $still
}

# Removed base cells serve again where they stand
# A new cell takes the nearest removed cell of its function and size within
# reach, with that cell's name and place and the new cell's threshold voltage,
# so that the cells of the cones that the patch replaces are wired again
# instead of added. Their base masters are tried again after routing.
proc cell_kind {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} kind
  return $kind
}
set reuse_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set pool {}
foreach name [dict keys $base_places] {
  if {[$block findInst $name] eq "NULL"} {
    dict lappend pool [cell_kind [lindex [dict get $base_cells $name] 0]] $name
  }
}
set reused 0
set base_masters {}
foreach inst $added {
  set kind [cell_kind [[$inst getMaster] getName]]
  if {![dict exists $pool $kind]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance $reuse_reach
  foreach name [dict get $pool $kind] {
    lassign [dict get $base_places $name] old_x old_y
    set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
    if {$distance <= $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign [dict get $base_cells $best] base_master orient
  set old [odb::dbInst_create $block [$inst getMaster] $best]
  if {$base_master ne [[$inst getMaster] getName]} {
    dict set base_masters $best [[ord::get_db] findMaster $base_master]
  }
  $old setOrient $orient
  $old setLocation {*}[dict get $base_places $best]
  $old setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$old findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  dict set pool $kind [lsearch -all -inline -not -exact [dict get $pool $kind] $best]
  incr reused
}

# Buffers on the patch's nets with many loads
# The patch copies small gates, which cannot drive a net that runs to every way.
set max_loads 10
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffered 0
foreach net [$block getNets] {
  if {![string match eco_n* [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $max_loads} {
    continue
  }
  incr buffered
  set buffer [odb::dbInst_create $block $buffer_master eco_buf$buffered]
  set buffered_net [odb::dbNet_create $block eco_buf_n$buffered]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
    lappend added $inst
  }
}
puts "eco: $reused removed cells used again, $buffered nets buffered"

# Only the new cells move in legalization
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [dict get $base_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
set removed_file [open $out_dir/12_change.removed.txt w]
foreach name [lsort [dict keys $base_places]] {
  if {[$block findInst $name] eq "NULL"} {
    puts $removed_file $name
    incr removed
  }
}
close $removed_file

# Nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: [llength $added] cells added, $moved moved, $removed removed, $rerouted nets routed again"

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $out_dir/12_change.drc.rpt

filler_placement $fill_masters
global_connect
check_placement

# Threshold voltage of the reused cells
# A reused cell goes back to its base master only where every path through it
# keeps at least the base bank's worst setup slack, so the restored cells lie
# on no path that the base did not already have. A master swap drops the
# parasitics at the cell's pins, so each round reads the extraction again
# before it times. Going back to the patch's master only speeds paths up, so
# the rounds end. The threshold voltages of one cell share their footprint
# and pins, so no wire moves.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/12_change.spef
set base_limit $::env(BASE_SLACK)
if {![string is double -strict $base_limit]} {
  error "eco: no worst slack of the base bank in BASE_SLACK"
}
set patch_masters {}
dict for {name master} $base_masters {
  set inst [$block findInst $name]
  dict set patch_masters $name [$inst getMaster]
  $inst swapMaster $master
}
set restored [dict keys $base_masters]
while {1} {
  read_spef $out_dir/12_change.spef
  set slow {}
  foreach name $restored {
    set path [find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    if {$path ne "" && [get_property $path slack] < $base_limit} {
      lappend slow $name
    }
  }
  if {[llength $slow] == 0} {
    break
  }
  foreach name $slow {
    [$block findInst $name] swapMaster [dict get $patch_masters $name]
  }
  set restored [lmap name $restored {expr {$name in $slow ? [continue] : $name}}]
}
read_spef $out_dir/12_change.spef
puts "eco: base worst slack $base_limit, [dict size $base_masters] reused cells differ, [llength $restored] keep their base masters, worst slack [sta::format_time [sta::worst_slack_cmd max] 1]"

# Setup by threshold voltage
# A patch gate can land on a base path with little slack to spare. Where a
# path ends short of the ECO setup margin, its logic cells take the fastest
# threshold voltage of their footprint, which moves no cell, pin or wire.
# Flops and clock gates keep their masters.
proc fastest_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> kind]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${kind}_ASAP7_75t_SL]
}
set vt_swapped {}
for {set round 0} {$round < 8} {incr round} {
  read_spef $out_dir/12_change.spef
  set round_swaps 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach point [get_property $path points] {
      set cells [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cells] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name $cells]]
      set master [[$inst getMaster] getName]
      if {[string match {SDF*} $master] || [string match {DFF*} $master] || [string match {ICG*} $master]} {
        continue
      }
      set faster [fastest_master $master]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      lappend vt_swapped [$inst getName]
      incr round_swaps
    }
  }
  if {$round_swaps == 0} {
    break
  }
}
read_spef $out_dir/12_change.spef
puts "eco: [llength [lsort -unique $vt_swapped]] cells on paths short of the $eco_setup_margin ps margin take the fastest threshold voltage, worst slack [sta::format_time [sta::worst_slack_cmd max] 1], hold [sta::format_time [sta::worst_slack_cmd min] 1]"

run_hook 12_change
save_stage
write_def $out_dir/final.def
write_verilog $out_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/12_change.spef
read_spef $out_dir/12_change.spef
report_stage
report_gate
