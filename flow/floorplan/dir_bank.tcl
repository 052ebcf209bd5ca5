# Bank floorplan, drawn as bank 0: the hub is to the east, the die edge to the
# north and the channel to bank 2 to the south. The other banks are mirrored
# copies, so every pin goes on M4 of the east edge, where a mirror keeps it on
# a horizontal track.

# Data macros and the replacement macro
set data_macros [macros_of fakeram_256x128]
set plru_macros [macros_of fakeram7_256x32]
if {[llength $data_macros] != 8 || [llength $plru_macros] != 1} {
  error "bank floorplan expects 8 fakeram_256x128 and 1 fakeram7_256x32, found [llength $data_macros] and [llength $plru_macros]"
}
lassign [master_size [lindex $data_macros 0]] data_width data_height
lassign [master_size [lindex $plru_macros 0]] plru_width plru_height

# Macro row
# Each facing pair is FN, channel, N, and neighbouring pairs stand back to
# back. The replacement macro closes the row at the hub end, pins facing east
# toward the issue logic, because at 62% the band below the row is about
# 30 um high and cannot hold its 42 um. Four pairs of 16.72 um macros with
# 12.5 um channels, the 8.36 um macro and the margins take 199.8 um.
set pair_channel 12.5
set end_margin 3.0
set plru_gap 1.0
set plru_strip 4.0
set pair_width [expr {2 * $data_width + $pair_channel}]
set row_width [expr {4 * $pair_width + $plru_gap + $plru_width}]

# Outline
# The first netlist (18,000 cells, 2,570 um2 of cells and 11,590 um2 of
# macros) at 62% gave 22,840 um2, a core about 115 um high, with a band of
# about 30 um under the macros for the issue, select and result logic. The
# released netlist took it to 116.64 um. The height is now held there, so
# that the top keeps its floorplan when the bank's logic changes, and the
# floorplan check holds the start utilization within a point of 62%.
set core_width [snap_up [expr {$end_margin + $row_width + $plru_strip}] 0.054]
set core_height 116.64
set margin $partition_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro places
# The row is flush with the core's north edge. Origins stay on a 2.16 um grid
# (rows of 0.27 um and M4 tracks of 0.048 um) so the macro pins sit on tracks.
set core_top [expr {$margin + $core_height}]
set row_y [snap_down [expr {$core_top - $data_height}] 2.16]
set index 0
foreach inst $data_macros {
  set pair [expr {$index / 2}]
  set x0 [expr {$margin + $end_margin + $pair * $pair_width}]
  if {$index % 2 == 0} {
    set orient MY
    set mx $x0
  } else {
    set orient R0
    set mx [expr {$x0 + $data_width + $pair_channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $mx $row_y] -orientation $orient -exact
  incr index
}
set plru_x [expr {$margin + $end_margin + 4 * $pair_width + $plru_gap}]
set plru_y [snap_down [expr {$core_top - $plru_height}] 2.16]
place_macro -macro_name [[lindex $plru_macros 0] getName] -location [list $plru_x $plru_y] -orientation MY -exact

foreach inst [concat $data_macros $plru_macros] {
  $inst setPlacementStatus FIRM
}

# Pair channels
# Every way's read and write data runs down its pair channel on M3 and M5 and
# leaves through the 12.5 um gap at the bottom of the row. Logic placed in the
# channel took those vertical tracks, so a soft blockage keeps the placer out
# of the whole channel and of 4 um of band below it. It is soft because the
# taps under it are fixed, and a partial blockage may not cover them.
set mouth_depth $data_height
set mouth_band 4.0
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {$margin + $end_margin + $pair * $pair_width + $data_width}]
  set x1 [expr {$x0 + $pair_channel}]
  create_blockage -soft -region [list $x0 [expr {$row_y - $mouth_band}] $x1 [expr {$row_y + $mouth_depth}]]
}

# Rows, taps and keep-outs
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [dict get $macro_halo_x $level] -halo_width_y $macro_halo

# Pins
# Every port leaves on M4 through the east edge, two tracks apart, over the
# band and the pocket east of the data macros under the replacement macro
# (403 pins need 39 um). One track apart in the band alone, they filled
# every M4 track at the bank's edge, and the top's global routing overflowed
# there. The pin placer chose the order once, for release 1.1, and every pin
# is now held where it put it, so that the top's floorplan and routing stay
# valid when the bank's logic changes.
source $::env(FLOW_ROOT)/floorplan/dir_bank.pins.tcl
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "bank pin [$bterm getName] has no place in dir_bank.pins.tcl"
  }
}
