# Top grid: rails and M5 and M6 straps in the hub, M7 straps over the whole
# die. The M7 straps are the top's supply pins and join each partition's M6
# straps through a macro grid.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Hub grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $strap_pitch_m7 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_cut_pitch

# Partition centre straps
# A partition draws its current along each M6 supply pin, and the drop
# analysis feeds it in at the middle of the pin. M7 pairs over the centre
# line of each partition column put vias there, so no partition current
# runs more than half a strap pitch along a pin; $centre_pairs pairs side by
# side share the current that enters at the middle of the pins, which one
# pair alone carried to the die's edges (1.33% on VSS over bank 0). A pair is
# left out where a regular strap already stands within spacing of it.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_width [expr {2 * 0.544 + 0.192}]
set pair_pitch [expr {$pair_width + 0.192}]
set centre_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  set centre [expr {round($centre / 0.054) * 0.054}]
  if {$centre ni $centre_lines} {
    lappend centre_lines $centre
  }
}
foreach centre [lsort -real $centre_lines] {
  for {set k 0} {$k < $centre_pairs} {incr k} {
    set shift [expr {($k - ($centre_pairs - 1) / 2.0) * $pair_pitch}]
    set start [expr {round(($centre + $shift - $pair_width / 2.0 - $core_x) / 0.004) * 0.004}]
    set phase [expr {fmod($start - 1.0 + 100 * $strap_pitch_m7, $strap_pitch_m7)}]
    if {$phase < $pair_width + 0.192 || $phase > $strap_pitch_m7 - $pair_width - 0.192} {
      puts "pdn: regular M7 straps already stand at x = [format %.3f [expr {$centre + $shift}]]"
      continue
    }
    puts "pdn: M7 centre pair at x = [format %.3f [expr {$centre + $shift}]]"
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 1000 -offset [format %.3f $start] -extend_to_boundary
  }
}

# Partitions
# Default via arrays between M6 and M7 stand closer than the V6 spacing rule.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via67_cut_pitch

# SRAMs at the top, if any
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
