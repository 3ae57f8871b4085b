set_wire_rc -clock -layer M6
estimate_parasitics -placement

# SRAM clock pins and gate branches
set flow_dir [file dirname [info script]]
source [file join $flow_dir cts_attach.tcl]

# long trunk nets
# The tree builder's last level drives up to 18 leaf buffers over as much as 140 um, and its far
# pins slewed up to 130 ps. The loads of such a net are split into groups of at most 8 within
# 40 um, each behind a BUFx12f at its centre, ahead of balancing.
source [file join $flow_dir groups.tcl]
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [is_leaf_clock_net $net]} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
estimate_parasitics -placement
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split_span [expr {40 * [$block getDbUnitsPerMicron]}]
set split_parents {}
set slow_nets {}
set split_buffers 0
foreach net [trunk_nets] {
  if {[worst_load_slew $net] <= 55.0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [split_by_location $loads 8 $split_span]
  if {[llength $groups] < 2} {
    lappend slow_nets $net
    continue
  }
  foreach group $groups {
    set buffer [group_buffer $split_master "clock_split_[incr split_buffers]" $net $group]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
  lappend split_parents $net
}
puts "post_cts: [llength $split_parents] trunk nets split behind $split_buffers buffers"

# slow trunk drivers
# The split buffers stand at their groups' centres, which lie up to 130 um from the tree
# builder's BUFx8 that drives them, and those pins slewed up to 107 ps; a few nets that need no
# split have their one group of loads as far away. The BUFx8 driving such a net becomes a
# BUFx16f. Where a net still slews over 55 ps, the loads more than 60 um from the driver get a
# BUFx12f repeater half way between the driver and their centre.
proc strengthen_slow_drivers {nets} {
  set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set upsized 0
  foreach net $nets {
    set driver [clock_driver $net]
    if {[[$driver getMaster] getName] ne "BUFx8_ASAP7_75t_L" || [worst_load_slew $net] <= 55.0} {
      continue
    }
    $driver swapMaster $strong_master
    incr upsized
  }
  if {$upsized} {
    estimate_parasitics -placement
  }
  return $upsized
}
estimate_parasitics -placement
set upsized [strengthen_slow_drivers [concat $split_parents $slow_nets]]
set far_span [expr {60 * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach net [concat $split_parents $slow_nets] {
  if {[worst_load_slew $net] <= 55.0} {
    continue
  }
  set driver [clock_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_span} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    continue
  }
  set repeater [group_buffer $split_master "clock_repeater_[incr repeaters]" $net $far]
  [[$repeater findITerm Y] getNet] setSigType CLOCK
  lassign [$repeater getLocation] x y
  $repeater setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
}
estimate_parasitics -placement
puts "post_cts: $upsized trunk drivers made BUFx16f, $repeaters repeaters for far loads"
source [file join $flow_dir balance_clock.tcl]

# Balancing hangs delay buffers on trunk nets, and a trunk driver that then slews over 55 ps
# becomes a BUFx16f too. This moves its subtree a few picoseconds earlier as a whole.
estimate_parasitics -placement
puts "post_cts: [strengthen_slow_drivers [trunk_nets]] trunk drivers made BUFx16f after balancing"

# every clock net within the clock slew limit
# The split above hangs its group buffers on the parent net at the groups' centres, up to
# 100 um from a BUFx12f that the upsizing passes leave alone, and balancing adds buffers too.
# In run 09 that left nets of the register tree at up to 121 ps (clknet_4_5_0_clk_regs, 14
# loads), and leaf nets up to 68.8 ps once routed. Every clock net that a buffer drives is read
# here at 50 ps, which leaves 10 ps for the routed wire. Its driver is upsized a step at a time
# up to BUFx16f, and then its loads more than 40 um away are split into groups of four, each
# behind a BUFx12f half way between the driver and the group.
set ::buffer_steps {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc slow_clock_nets {limit} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set slew [worst_load_slew $net]
    if {$slew > $limit} {
      lappend slow [list $net $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}
proc report_slow_clock_nets {slow label} {
  puts "post_cts: [llength $slow] clock nets over 50 ps $label"
  foreach entry [lrange $slow 0 9] {
    lassign $entry net slew
    set driver [clock_driver $net]
    puts [format "post_cts:   %6.1f ps  %s  %s %s  leaf %d  loads %d" $slew [$net getName] \
      [$driver getName] [[$driver getMaster] getName] [is_leaf_clock_net $net] [llength [$net getITerms]]]
  }
}
set near_span [expr {40 * [$block getDbUnitsPerMicron]}]
set clock_upsized 0
set clock_repeaters 0
for {set round 1} {$round <= 4} {incr round} {
  set slow [slow_clock_nets 50.0]
  report_slow_clock_nets $slow "in round $round"
  if {![llength $slow]} {
    break
  }
  foreach entry $slow {
    set net [lindex $entry 0]
    set driver [clock_driver $net]
    set master [[$driver getMaster] getName]
    regexp {^BUFx(\d+)} $master -> size
    set stronger ""
    foreach candidate $::buffer_steps {
      regexp {^BUFx(\d+)} $candidate -> candidate_size
      if {$candidate_size > $size} {
        set stronger $candidate
        break
      }
    }
    if {$stronger ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      incr clock_upsized
      continue
    }

    # already strongest: far loads in groups of four, each behind a repeater half way
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $near_span} {
          lappend far [list $iterm $x $y]
        }
      }
    }
    if {[llength $far] < 2} {
      continue
    }
    foreach group [split_by_location $far 4 $near_span] {
      set repeater [group_buffer $split_master "clock_slew_repeater_[incr clock_repeaters]" $net $group]
      [[$repeater findITerm Y] getNet] setSigType CLOCK
      lassign [$repeater getLocation] x y
      $repeater setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    }
  }
  estimate_parasitics -placement
}
report_slow_clock_nets [slow_clock_nets 50.0] "after $clock_upsized upsized drivers and $clock_repeaters repeaters"

# gate copies sized for their load
# Routed, the ICGx4 copies of up to 16 flops slewed up to 66.4 ps at SS_aged in run 10, where
# these placement estimates read 59.9 ps, so a copy over 45 ps here steps up a size now rather
# than in the ECO. About 7 ps separate the two in run 10.
set ::gate_steps {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set gate_upsized 0
for {set round 1} {$round <= 3} {incr round} {
  set stepped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $::gate_steps $master]
    if {$step < 0 || $step == [llength $::gate_steps] - 1} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [worst_load_slew $net] <= 45.0} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $::gate_steps [expr {$step + 1}]]]
    incr stepped
  }
  incr gate_upsized $stepped
  if {!$stepped} {
    break
  }
  estimate_parasitics -placement
}
set worst_gate 0.0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      set worst_gate [expr {max($worst_gate, [worst_load_slew $net])}]
    }
  }
}
puts [format "post_cts: %d clock gate steps, worst gated clock slew %.1f ps" $gate_upsized $worst_gate]

# scan chains in leaf order
source [file join $flow_dir scan.tcl]
restitch_by_leaf
remove_unloaded_buffers

# trunk rule
# Nets above the leaf buffers take double spacing on M6 and the default rule on M7, where every
# free track lies one pitch from a reserved one. On M6 the wire keeps the default width: the
# kit's deck forbids an M6 width that is an even multiple of the minimum (M6.W.3), and the
# technology LEF's width table allows 32, 160 and 288 nm, so the double width of the plan cannot
# be drawn.
create_ndr -name clock_trunk -spacing {M6 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [is_leaf_clock_net $net]} {
    continue
  }
  $net setNonDefaultRule $trunk_rule
  incr trunk_nets
}
puts "post_cts: clock_trunk rule on $trunk_nets nets"

# clock nets kept from repair
# Run 10's longest trunk wire below M6 sat behind a repair repeater (wire65467) inside a trunk
# net, whose new net was a signal net to the global router and got a 33.6 um M4 guide. Every
# net from the clock ports through buffers, inverters and clock gates is typed CLOCK, so the
# router's M6 to M7 range binds above the leaves, and marked dont-touch, so that no later
# repair in this stage, at global route or in the ECO buffers it.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach port {clk reg_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      set through [expr {[regexp {^(BUF|INV|HB)} $name] || ([string match ICG* $name] && [$iterm getMTerm] eq [$master findMTerm CLK])}]
      if {$through} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}
set retyped 0
set clock_nets [clock_network_nets]
foreach net $clock_nets {
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    incr retyped
  }
  $net setDoNotTouch 1
}
puts "post_cts: [llength $clock_nets] clock nets kept from repair, $retyped of them retyped CLOCK"

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FAABORG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair after the restitch
# The restitched chains run from leaf group to leaf group, and their scan-input nets are longer
# than the ones that placement's repair saw (up to 1.1 ns of slew in run 08), so slew and
# capacitance are repaired again ahead of setup and hold.
# The functional SDC holds scan_en and test_mode at 0, and the timer then gives their nets no
# slew, so no repair saw their buffer trees: in run 09 signoff read 1,547 scan-enable buffer
# inputs, 147 test-mode buffer pins and 364 flop SE pins over 120 ps. Design repair runs with
# both ports free, and timing repair under the functional case analysis again.
# Routed and extracted, run 09 came out worse than these placement estimates: 403 further pins
# over 120 ps (up to about 220 ps), setup 29 ps short on the reset path into the clock-gate
# enables where this repair had left -0.03 ps, and hold 9 ps short at FF on SRAM write data
# where it had left the 5 ps margin. This stage therefore repairs slew to 20% under the limit
# and setup to 10 ps of margin. Placement keeps the flow's defaults.
# Hold is repaired to 10 ps here and again to 10 ps on global-route parasitics. At 15 ps, run 14
# put 38,130 hold buffers in, 21,127 of them on scan links, where a flop's QN at FF (30 ps)
# meets the next SI's hold time, the 10 ps hold uncertainty and the margin almost exactly. Its
# global route then found only 14 endpoints under 10 ps, and in run 10 the worst hold fell from
# +5.94 ps at global-route parasitics to +1.3 ps routed and extracted.
set ::env(SLEW_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper
detailed_placement

# second hold pass
# The combined pass above stopped with RSZ-0064 and left about 800 endpoints up to 60 ps short
# at FF (scan inputs from their ports, SRAM write data), although their setup slack is over
# 300 ps. A hold-only pass on the legalized result, tried on the clock-tree database of
# 3fb3913, mended them all with 2,507 buffers, leaving setup as it was.
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# hold buffers by what they protect
# Each chain of hold buffers is counted once, by the pin at its end: a scan input, an SRAM
# input or a functional data pin.
proc hold_class {inst} {
  set classes {}
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {(^|/)hold[0-9]+$} [$load getName]]} {
      lappend classes chained
    } elseif {[[$load getMaster] isBlock]} {
      lappend classes sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend classes scan
    } else {
      lappend classes data
    }
  }
  return [lindex [lsort -unique $classes] 0]
}
set hold_counts [dict create chained 0 sram 0 scan 0 data 0]
set hold_total 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    dict incr hold_counts [hold_class $inst]
    incr hold_total
  }
}
puts "post_cts: $hold_total hold buffers, ending at scan inputs [dict get $hold_counts scan], SRAM inputs [dict get $hold_counts sram], data pins [dict get $hold_counts data], inside chains [dict get $hold_counts chained]"
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
