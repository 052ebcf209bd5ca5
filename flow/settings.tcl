# Layout settings by stage

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set partitions {dir_bank txn_tracker}
set is_partition [expr {$level in $partitions}]

# Libraries
set vt_tags {L SL R}
set vt_libs {L LVT SL SLVT R RVT}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
# Rows take the implant of the cells beside them, so each Vt brings its own fill.
set fill_masters {}
foreach tag $vt_tags {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${fill}_ASAP7_75t_$tag
  }
}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64}

# Floorplan
# Utilization counts cells, taps and macros over the core, as the placement
# check reports it. Until a netlist with logic exists, the cell area is the
# estimated cell count at 0.13 um2 a cell, which the plan's outlines imply.
set utilization [dict create dir_bank 0.62 txn_tracker 0.64]
set cell_estimate [dict create dir_bank 48000 txn_tracker 50000 ailanthus_dir 33000]
set area_per_cell 0.13
set partition_margin 0.54
set macro_halo 1.0

# The bank's macro pins line both sides of each pair channel. Rows that stop
# 2 um short of the macros there leave the M4 pin escapes room.
set macro_halo_x [dict create dir_bank 2.0 txn_tracker 1.0 ailanthus_dir 1.0]

# The first tracker netlist came out at 67,900 cells and 10,330 um2, a third
# over its estimate. Its wires are mostly vertical (M3 and M5 over 75% used
# at 72 um wide), so the tracker takes 80 um of the 83.4 um hub column, and
# the top's links pass it on M7.
set tracker_width 80.0

# Top outline: two bank rows (201.2 um), the tracker (81.1 um) and a 28 um
# hub strip either side of it, with 2 um edges, is 543.5 um wide; at 1.6:1
# the die is 544 x 340 um. The strips hold hub logic and carry the banks'
# wires to the hub past the tracker. With 12 um plain channels there, global
# routing found 1,729 nets crossing the column beside the tracker against
# about 1,100 free tracks, and 24 um strips still left 448 tracks over.
set top_die {544.0 340.0}
set tracker_strip 28.0
set top_edge_margin 2.0
set top_channel 12.0

# Power grid
set rail_pitch 0.54
# The tracker's vertical layers are its shortest (M3 and M5 at 75% after
# global routing), and each pair of M5 straps takes 8 of the 112 M5 tracks
# in a 5.4 um pitch, with a via stack from M2 at every rail. At 10.8 um its
# static drop was 1.08%; at 8.1 um it is 0.81%, and it still routes clean.
set strap_pitch_m5 [dict get {dir_bank 5.4 txn_tracker 8.1 ailanthus_dir 5.4} $level]
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
# M7 pairs side by side over each partition column's centre line (top grid)
set centre_pairs 3
set via67_cut_pitch {0.34 0.08}

# Routing layers
if {$is_partition} {
  set max_layer M6
} else {
  set max_layer M7
}
set min_layer M2
set min_clock_layer M4
set layer_adjustment 0.25

# Placement
# At 0.70 the bank's band logic packed into the 15 um under the macro row and
# its east-west wires overflowed M4 there, with the lower band empty; 0.55
# spreads it over the band's whole height.
set place_density [dict create dir_bank 0.55 txn_tracker 0.72 ailanthus_dir 0.65]
set routability_driven 1
set pad_left 0
set pad_right 0

# Scan
set scan_chains [dict create dir_bank 2 txn_tracker 4 ailanthus_dir 4]
set scan_first_port [dict create dir_bank 0 txn_tracker 0 ailanthus_dir 12]
set scan_exclude {*reset_sync*}
set sync_first_stage {*first_stage*}

# Global route
# The top's hold repair at 10 ps adds about 5,000 delay buffers, most of them
# beside the partitions' pins in the hub strips. At 0.25 global routing then
# overflowed 682 edges in the strip east of the tracker; at 0.15 it routes,
# and detailed routing ends clean. Placement keeps 0.25, since the placer
# reads the adjustment too: placed at 0.15, the top was 114 ps short after
# global routing, against 25 ps when placed at 0.25.
set route_layer_adjustment [dict get {dir_bank 0.25 txn_tracker 0.25 ailanthus_dir 0.15} $level]

# Repair
# Margins are in the library's time unit, ps.
set setup_margin 0.0
set hold_margin 10
set eco_hold_margin 2
set eco_setup_margin 12
set max_utilization 85
# The top's long wires gain resistance once routed: sign-off read up to
# 0.404 ns of slew at SS where placement had met the 0.32 ns limit, so the
# top's electrical repair keeps 20% of each slew limit in hand.
set slew_margin [dict get {dir_bank 0 txn_tracker 0 ailanthus_dir 20} $level]

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30

# Hanging the SRAMs on the nearest ungated leaf put all nine bank macros on
# one leaf net 200 um long (800 ps at the fast corner), so they stay sinks of
# the tree.
set sram_clock_detach 0

# Finishing
set antenna_iterations 5
