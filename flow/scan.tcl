# Scan insertion by odb: flops are swapped for scan flops after floorplan and stitched after global placement

set ::scan_chains 16

proc is_register {master_name} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master_name]
}

# clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

proc register_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  return [clock_source [$clock_pin getNet]]
}

# registers that reach a net forward (loads) or backward (drivers) through combinational cells
proc registers_near {net direction budget} {
  set found {}
  set ports 0
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue] && $budget > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    incr budget -1
    if {[llength [$net getBTerms]]} {
      incr ports
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {[is_register [$master getName]] || [$master isBlock]} {
        lappend found $inst
        continue
      }
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return [list [lsort -unique $found] $ports [expr {$budget > 0}]]
}

# The first stage of a two-flop synchronizer takes a foreign clock's register and feeds only its second
# stage, a register of its own clock. It keeps its plain flop, so no chain passes through it or ends on it.
proc synchronizer_first_stage {inst} {
  set output [$inst findITerm QN]
  set input [$inst findITerm D]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set clock [register_clock $inst]
  lassign [registers_near [$output getNet] forward 16] loads ports complete
  if {!$complete || $ports || [llength $loads] != 1 || [register_clock [lindex $loads 0]] ne $clock} {
    return 0
  }
  lassign [registers_near [$input getNet] backward 64] drivers ports complete
  foreach driver $drivers {
    set other [register_clock $driver]
    if {$other ne "" && $other ne $clock} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_port [$block findBTerm scan_en]
  set enable [$enable_port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    if {[synchronizer_first_stage $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 901 "scan: $swapped flops swapped for scan flops, [llength $kept] synchronizer first stages kept"
  foreach name $kept {
    utl::info FLW 902 "scan: kept $name"
  }
}

# ties and buffers left driving nothing once a scan output is taken over
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Chains 0 to 14 take the clk flops in bands from south to north, and chain 15 the reg_clk flops.
# Each band is walked in an even number of lanes, west to east and back, so a chain starts and ends
# near the west edge where its ports are. SDFH has only QN, so every stage inverts.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set fabric {}
  set register {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set clock [register_clock $inst]
    switch $clock {
      clk { lappend fabric [list $inst $x $y] }
      reg_clk { lappend register [list $inst $x $y] }
      default { error "scan flop [$inst getName] has no clk or reg_clk clock ($clock)" }
    }
  }

  set fabric_chains [expr {$::scan_chains - 1}]
  set per_chain [expr {int(ceil([llength $fabric] / double($fabric_chains)))}]
  set fabric [lsort -integer -index 2 $fabric]
  set chains {}
  for {set chain 0} {$chain < $fabric_chains} {incr chain} {
    lappend chains [lrange $fabric [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  lappend chains $register

  set lane_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chain 0
  foreach members $chains {
    if {![llength $members]} {
      error "scan chain $chain has no flops"
    }
    set bottom [lindex [lsort -integer -index 2 $members] 0 2]
    set top [lindex [lsort -integer -index 2 $members] end 2]
    set lanes [expr {max(2, 2 * int(($top - $bottom) / (2 * $lane_height)))}]
    set ordered {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set low [expr {$bottom + ($top - $bottom + 1) * $lane / $lanes}]
      set high [expr {$bottom + ($top - $bottom + 1) * ($lane + 1) / $lanes}]
      set in_lane {}
      foreach member $members {
        set y [lindex $member 2]
        if {$y >= $low && $y < $high} {
          lappend in_lane $member
        }
      }
      set order [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      lappend ordered {*}[lsort -integer $order -index 1 $in_lane]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach member $ordered {
      set flop [lindex $member 0]
      [$flop findITerm SI] connect $previous
      set previous [net_of [$flop findITerm QN]]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} {
      remove_dangling $old
    }
    utl::info FLW 903 "scan: chain $chain has [llength $ordered] flops"
    incr chain
  }
}

# the next scan flop or scan output behind a net, through buffers and inverters, and the
# pin on the net where that path starts
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list out $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst $iterm]
    }
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        set found [scan_next $output]
        if {[llength $found]} {
          return [list [lindex $found 0] [lindex $found 1] $iterm]
        }
      }
    }
  }
  return {}
}

# flops of one chain in shift order, from scan_in to scan_out
proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    lassign [scan_next $net] kind object start
    if {$kind ne "flop"} {
      break
    }
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }
  return $members
}

# index of the {item x y} entry nearest a point, the first of equals
proc nearest_index {entries x y} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# nearest-neighbour walk over {item x y} entries from a point
proc nearest_walk {entries x y} {
  set walk {}
  while {[llength $entries]} {
    set best [nearest_index $entries $x $y]
    set entry [lindex $entries $best]
    lappend walk [lindex $entry 0]
    lassign $entry item x y
    set entries [lreplace $entries $best $best]
  }
  return $walk
}

# Chains are stitched again once the clock tree exists. Each chain keeps its flops and takes
# them leaf net by leaf net, so that a shift path rarely joins two branches of the tree and
# the hold buffers are only needed where it does.
proc restitch_by_leaf {} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set members [chain_members $chain]
    set groups [dict create]
    foreach flop $members {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {leaf flops} $groups {
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend centres [list $leaf [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    }
    # The leaf group nearest the scan output goes last and is walked back from the port, so
    # that the chain's last flop sits beside its port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_x [[$scan_out getBBox] xMin]
    set out_y [[$scan_out getBBox] yMin]
    set last_index [nearest_index $centres $out_x $out_y]
    set last [lindex $centres $last_index 0]
    set centres [lreplace $centres $last_index $last_index]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set x [[$scan_in getBBox] xMin]
    set y [[$scan_in getBBox] yMin]
    set ordered {}
    foreach leaf [concat [nearest_walk $centres $x $y] [list $last]] {
      set entries {}
      foreach flop [dict get $groups $leaf] {
        lassign [$flop getLocation] fx fy
        lappend entries [list $flop $fx $fy]
      }
      if {$leaf eq $last} {
        set walk [lreverse [nearest_walk $entries $out_x $out_y]]
      } else {
        set walk [nearest_walk $entries $x $y]
      }
      lappend ordered {*}$walk
      lassign [[lindex $walk end] getLocation] x y
    }

    # The scan input keeps its port buffer. The scan output gets a new one from the new last
    # flop: the old port buffer can also drive functional loads of the old last flop (a load
    # buffer that repair hung on the port's net), and moving its input would hand those loads
    # the new last flop's output. The old buffer is removed later if the port was its only load.
    set previous [[[lindex $members 0] findITerm SI] getNet]
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of [$flop findITerm QN]]
    }
    # The old net can carry the port's name, which would stand beside the port in a written
    # netlist; it is renamed.
    # The buffer is group_buffer's (groups.tcl, which post_cts.tcl sources first), placed half
    # way between the last flop and the port.
    set old_net [$scan_out getNet]
    set buffer [group_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "scan_out_buffer_$chain" \
      $previous [list [list $scan_out $out_x $out_y]]]
    if {[$old_net getName] eq [$scan_out getName]} {
      $old_net rename "scan_out_${chain}_old_net"
    }
    lassign [[lindex $ordered end] getLocation] x y
    $buffer setLocation [expr {($x + $out_x) / 2}] [expr {($y + $out_y) / 2}]
    utl::info FLW 904 "scan: chain $chain restitched over [dict size $groups] leaf nets, [llength $ordered] flops"
  }
}

# buffers and inverters that the new order left without loads
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr total
    }
  }
  utl::info FLW 905 "scan: $total buffers without loads removed"
}

