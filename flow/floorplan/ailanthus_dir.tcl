# Top floorplan: banks 0 and 2 west of the hub column, banks 1 and 3 east of
# it, the tracker at the south end of the column. Every bank is a mirrored copy
# drawn with its pins toward the hub.

proc partition_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set banks [partition_of dir_bank]
set trackers [partition_of txn_tracker]
if {[llength $banks] != 4 || [llength $trackers] != 1} {
  error "top floorplan expects 4 dir_bank and 1 txn_tracker, found [llength $banks] and [llength $trackers]"
}
set tracker [lindex $trackers 0]
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $tracker] tracker_width tracker_height

# Outline
# The die is the fixed 544 x 340 um. Its width is set by two 201 um bank rows
# and the column of the tracker and its two hub strips. Banks at 62% are only about 117 um high, so they
# stand either side of a channel of at most 12 um at mid-height, which keeps
# every bank's pins within 45 um of the middle, and the strips left along the
# north and south edges are spare.
lassign $top_die die_width die_height
set edge $top_edge_margin
if {2 * $bank_height + $top_channel > $die_height - 2 * $edge} {
  error "two banks of [format %.2f $bank_height] um and the channel exceed the die height"
}
set core_inset 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl

# Partition places
# Bank pins lie on the bank's own M4 tracks (offset 0.012, pitch 0.048). An
# upright copy keeps them on the top's tracks at an origin on the 0.048 grid,
# a copy mirrored in y at an origin 0.012 above it, because the bank height
# is 0.012 above a multiple of the pitch.
proc on_track {value mirrored height} {
  set pitch 0.048
  set offset [expr {$mirrored ? fmod(2 * 0.012 - $height, $pitch) : 0.0}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

set west_x [snap_up $edge 0.054]
set east_x [snap_down [expr {$die_width - $edge - $bank_width}] 0.054]
set middle [expr {$die_height / 2}]
set north_y [on_track [expr {$middle + $top_channel / 2}] 0 $bank_height]
set south_y [on_track [expr {$middle - $top_channel / 2 - $bank_height}] 1 $bank_height]
if {$north_y - ($south_y + $bank_height) > $top_channel} {
  set north_y [expr {$north_y - 0.048}]
}

# Every bank's pins lie at the end next to the channel between the rows.
# With the north banks' pins at their north end instead, next to the hub,
# the south banks' wires to the hub crowded the strips more (3,010 tracks of
# global-route overflow against 448) and missed setup by 121 ps.
set places [list \
  [list [lindex $banks 0] $west_x $north_y R0] \
  [list [lindex $banks 1] $east_x $north_y MY] \
  [list [lindex $banks 2] $west_x $south_y MX] \
  [list [lindex $banks 3] $east_x $south_y R180]]
foreach place $places {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The tracker stands at the south end of the column, mirrored so that its
# hub pins face north, with a hub strip to the banks on either side. The hub
# takes the column above it, under the north-edge pins and the clock root,
# where the banks' pins and both channel mouths reach it.
# Its north pins are on its own M5 tracks (pitch 0.048 um), so its origin
# sits on a common multiple of that and the 0.054 um site.
set tracker_x [snap_down [expr {($die_width - $tracker_width) / 2}] 0.432]
set tracker_y [on_track $edge 1 $tracker_height]
if {$tracker_y < $edge} {
  set tracker_y [expr {$tracker_y + 0.048}]
}
place_macro -macro_name [$tracker getName] -location [list $tracker_x $tracker_y] -orientation MX -exact
$tracker setPlacementStatus FIRM
set tracker_gap [expr {$tracker_x - ($edge + $bank_width)}]
if {$tracker_gap < $tracker_strip - 0.5} {
  error "strip beside the tracker is [format %.2f $tracker_gap] um, under $tracker_strip um"
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [dict get $macro_halo_x $level] -halo_width_y $macro_halo

# Links
# The strips beside the tracker carry the banks' wires to the hub. Requests
# and results use the strips north of the bank rows instead, which lead
# straight into the hub: through the channel between the bank rows they met
# the banks' wires in the strips and overflowed global routing there. BISnp
# and BIRsp stay in the mouth of the west channel, level with the tracker's
# west pins.
set channel_low [expr {$south_y + $bank_height}]
set channel_high $north_y
set strip_low [expr {$north_y + $bank_height}]
set strip_high [expr {$die_height - $edge}]
set hub_west [expr {$west_x + $bank_width}]
set hub_east $east_x

# From the hub the result outputs missed their 388 ps by 26 to 74 ps of
# wire, so the output registers are fenced at the east end of the north-east
# strip, and the whole cycle before them covers the way there.
set output_fence 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block result_outputs]
odb::dbBox_create $region [expr {round(($die_width - $edge - $output_fence) * $dbu)}] [expr {round($strip_low * $dbu)}] \
  [expr {round(($die_width - $edge) * $dbu)}] [expr {round($strip_high * $dbu)}]
set group [odb::dbGroup_create $region result_outputs]
set fenced 0
set port_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_hub.g_result*.u_port.out_*} [$inst getName]]} {
    $group addInst $inst
    lappend port_registers $inst
    incr fenced
  }
}

# The gates that drive those registers join them, so that res_ready meets
# the load enables beside its pin and not out in the hub where push_data
# starts. Two gates deep took the reorder buffers' read multiplexers along
# (1,313 cells) and missed setup by 99.8 ps on them.
set cone {}
foreach inst $port_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cone [list [$iterm getNet] 1]
    }
  }
}
while {[llength $cone] > 0} {
  lassign [lindex $cone 0] net depth
  set cone [lrange $cone 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$driver getGroup] ne "NULL"} {
      continue
    }
    $group addInst $driver
    incr fenced
    if {$depth > 1} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend cone [list [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
}
puts "floorplan: $fenced result port registers and gates fenced at the east edge"

# The strips outside the bank rows would draw hub logic far from the bank
# pins, so they are kept free of it, the output fence aside. The blockages
# are soft because the strips' taps may not lie under a hard one.
create_blockage -soft -region [list $core_inset $core_inset $hub_west $south_y]
create_blockage -soft -region [list $hub_east $core_inset [expr {$die_width - $core_inset}] $south_y]
create_blockage -soft -region [list $core_inset $strip_low $hub_west [expr {$die_height - $core_inset}]]
create_blockage -soft -region [list $hub_east $strip_low [expr {$die_width - $edge - $output_fence}] [expr {$die_height - $core_inset}]]

# Pins
# On M2, M4 and M6, one track apart: 180 request pins in the north-west
# strip, 248 BISnp and BIRsp pins in the 12 um channel mouth (770 tracks)
# and 196 result pins in the north-east strip.
set request_ports [port_bits req*]
set snoop_ports {}
foreach pattern {bisnp* birsp*} {
  lappend snoop_ports {*}[port_bits $pattern]
}
set east_ports [port_bits res*]
set north_ports {}
foreach pattern {apb_* scan_* clk rst_n} {
  lappend north_ports {*}[port_bits $pattern]
}
set mouth_low [expr {$channel_low + 0.2}]
set mouth_high [expr {$channel_high - 0.2}]
set_io_pin_constraint -pin_names $request_ports -region left:[expr {$strip_low + 1.0}]-[expr {$strip_high - 1.0}]
set_io_pin_constraint -pin_names $snoop_ports -region left:$mouth_low-$mouth_high
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$strip_low + 1.0}]-[expr {$strip_high - 1.0}]
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$hub_west + 1.0}]-[expr {$hub_east - 1.0}]
place_pins -hor_layers {M2 M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks
