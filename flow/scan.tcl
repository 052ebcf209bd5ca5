# Scan flop swap and stitching by location

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name"
  }
  return $master
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc scan_port {base index width} {
  return [expr {$width > 1 ? "$base\[$index\]" : $base}]
}

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every DFFHQN becomes an SDFH of the same drive and Vt, which keeps the QN
# polarity. DFFHQx4 has no scan twin, so it becomes SDFHx4 with an inverter
# that restores Q.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> has_qn drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[excluded $name]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        dict set nets $pin [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
    $flop setLocation {*}$location
    $flop setOrient $orient
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    foreach pin {D CLK} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$has_qn eq "N"} {
      if {[dict get $nets QN] ne "NULL"} {
        [$flop findITerm QN] connect [dict get $nets QN]
      }
    } else {
      set inverse [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverse
      set inverter [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_$vt] ${name}_q_inv]
      [$inverter findITerm A] connect $inverse
      if {[dict get $nets Q] ne "NULL"} {
        [$inverter findITerm Y] connect [dict get $nets Q]
      }
      incr inverted
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops, $inverted with an output inverter"
  return $swapped
}

# QN of a flop, with a net made for it if it drove nothing
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Flops in strips 10 um high, snaking west to east and back, then cut into
# chains of equal length.
proc chain_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strip [expr {10 * $dbu}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Removes a net that nothing reads, with its driver and, in turn, the nets
# that only that driver read.
proc remove_unloaded {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Clock port that reaches a flop, through clock gates and buffers
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc stitch_scan_chains {count first} {
  global sync_first_stage
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $count} {
    error "scan: [llength $flops] scan flops for $count chains"
  }
  # Both clocks shift in phase, and the APB tree is far shorter than the
  # core's. A chain that stepped from an APB flop to a core flop would miss
  # hold by the difference (300 ps at SS), so the APB flops close the last
  # chain and the one step between the domains runs from core to APB.
  set core_flops {}
  set apb_flops {}
  foreach flop $flops {
    if {[clock_port $flop] eq "apb_pclk"} {
      lappend apb_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
  set ordered [concat [chain_order $core_flops] [chain_order $apb_flops]]
  if {[llength $apb_flops] > 0} {
    puts "scan: [llength $apb_flops] flops on apb_pclk close the last chain"
  }
  set in_width [llength [port_bits scan_in*]]
  set total [llength $ordered]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $start $end]

    # A chain must not end on a synchronizer's first stage, so such a flop
    # changes places with its predecessor.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $members $last] getName]]} {
      set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
      incr last -1
    }

    set port [expr {$first + $chain}]
    set previous [port_net [scan_port scan_in $port $in_width]]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }

    # The scan output was tied low in the RTL: drive the port from the chain's
    # last flop through a buffer of its own, since that flop's output may also
    # feed logic, and remove the tie and any buffers that fed the port alone.
    set out_name [scan_port scan_out $port $in_width]
    set out_term [$block findBTerm $out_name]
    set old_net [$out_term getNet]
    $out_term disconnect
    set out_base [string map {[ _ ] {}} $out_name]
    set out_net [odb::dbNet_create $block ${out_base}_port]
    set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_L] ${out_base}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $out_term connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    remove_unloaded $old_net
    lappend lengths [llength $members]
  }
  puts "scan: $count chains, lengths $lengths"
  return $lengths
}
