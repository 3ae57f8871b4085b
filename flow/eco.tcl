# ECO on the routed database
# Run by the Makefile's eco stage through OpenROAD-flow-scripts' run target, between detailed
# routing (5_route.odb, with fillers) and the final stage, which then reads this stage's result
# as 5_route.odb.
#
# The causes of the misses are fixed upstream, and this stage mends the few that are left. It
# extracts the routed wires and reads setup, hold and slew; with none missed it writes the
# routed database unchanged. Otherwise a round steps up clock gates and clock buffers whose
# loads slew over the limit, repairs slew, setup and hold, legalizes only the new and changed
# cells, with a free site on each side of each new cell, and routes only the nets on changed
# cells, keeping every other wire. It then extracts again and reads setup, hold and slew. Repair judges a net that it has just made without parasitics (EST-0027), which
# in run 12 turned -5.8 ps into -37.1 ps once routed, so a round that leaves misses on its own
# extraction is followed by another, in which those nets carry extracted wire.
# One round runs in one session: in a second round in the same session, design repair stopped
# with RSZ-0074 (a net's tree from the first round's global routes), so the Makefile runs the
# stage again on this round's result (ECO_ROUND 2, from 5_4_eco_in.odb) when this one ends
# with misses on its own extraction.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$round == 1 ? "5_route.odb" : "5_4_eco_in.odb"}] 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The cells that every stage of the flow bars (the platform's list and the project's, as the
# Makefile passes them). On run 10 without this line, design repair took HB1xp67 delay cells
# as repeaters, judged by wire load models, and after routing they slewed to 425 ps and left
# setup at -254 ps.
set_dont_use $::env(DONT_USE_CELLS)

proc eco_log {text} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Extraction runs in an openroad process of its own (flow/eco_extract.tcl) on a copy of the
# database, and this session reads its SPEF. On the platform's gcd, extract_parasitics in the
# session that then routes made detailed_route stop with DRT-0206 (pins of untouched nets not
# reached) after rerouting a single net whose wire had been removed; without the extraction
# the same reroute ended clean.
set ::eco_extract_script [file join [file dirname [file normalize [info script]]] eco_extract.tcl]
proc extract {tag} {
  set odb [file join $::env(RESULTS_DIR) 5_4_eco_$tag.odb]
  set spef [file join $::env(RESULTS_DIR) 5_4_eco_$tag.spef]
  write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::eco_extract_script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: extraction ($tag) wrote no SPEF"
  }
  read_spef $spef
  file delete -force $odb $spef
  eco_log "extracted ($tag)"
}

proc report_state {label} {
  eco_log "$label: setup WNS [format %.2f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.2f [sta::worst_slack -min]] ps, slew violations [sta::max_slew_violation_count]"
}

proc violation_count {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  return [expr {($setup < 0.0) + ($hold < 0.0) + [sta::max_slew_violation_count]}]
}

# clock gates
# Run 10's routed extraction read the flop clock pins behind ICGx4 gate copies of up to 16
# flops at up to 66 ps against 60. A gate whose loads slew over the round's step (below) steps up a drive at a
# time, ICGx4 to ICGx5 to ICGx6p67DC to ICGx8DC, in the same threshold flavour.
set ::gate_steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set ::buffer_steps {BUFx8 BUFx12f BUFx16f}
set ::flavour_steps {R L SL}
# The first round steps clock cells at 55 ps against the 60 ps clock limit of func.sdc and repairs
# with margins, since it routes anew the nets that it makes. A later round reads wires that are
# extracted and kept, so it changes only what misses: it steps at the limit, repairs with no
# margin, and steps a clock cell's threshold flavour (R to L to SL) before its drive, since a
# flavour keeps the footprint and so every wire. Run 15's first round ended with 4 gate-copy clock
# inputs at 60.3 to 60.6 ps behind one BUFx12f, with setup +4.46 ps and hold +3.43 ps.
if {$round == 1} {
  set ::step_slew 55.0
  set slew_margin 5
  set setup_margin 10
  set hold_margin 5
} else {
  set ::step_slew 60.0
  set slew_margin 0
  set setup_margin 0
  set hold_margin 0
}

# the next master for a clock cell of the given size, or "" at the last step: mode flavour steps
# the threshold flavour (R to L to SL), mode drive the drive; only masters that the database
# holds (the platform's gcd loads the R flavour alone)
proc next_step {size flavour steps mode} {
  if {$mode eq "flavour"} {
    set index [lsearch -exact $::flavour_steps $flavour]
    set next "${size}_ASAP7_75t_[lindex $::flavour_steps $index+1]"
  } else {
    set index [lsearch -exact $steps $size]
    set next "[lindex $steps $index+1]_ASAP7_75t_$flavour"
  }
  set last [expr {[llength [expr {$mode eq "flavour" ? $::flavour_steps : $steps}]] - 1}]
  if {$index < 0 || $index == $last || [[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

# size, pin shapes and obstructions of a master: two masters with the same footprint are placed
# and routed alike, so a swap between them keeps the cell's wires
proc footprint {name} {
  if {![info exists ::footprints($name)]} {
    set master [[ord::get_db] findMaster $name]
    set text "[$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          append text " [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach box [$master getObstructions] {
      append text " obs [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    set ::footprints($name) $text
  }
  return $::footprints($name)
}

# whether an instance kept its place and footprint since the start of the round
proc unchanged {inst} {
  set name [$inst getName]
  if {![dict exists $::before_insts $name]} {
    return 0
  }
  lassign [dict get $::before_insts $name] master location
  return [expr {$location eq [$inst getLocation]
    && [footprint $master] eq [footprint [[$inst getMaster] getName]]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

# long routed wires that design repair leaves over the slew limit
# repair_design judges the nets that it changes without parasitics (EST-0027: wire load
# models), so a routed wire much longer than its estimate can stay over the limit: on run 10,
# 16 pins were left, each at the end of a routed wire of 39 to 54 um from a weak driver
# (INVx1, AO21x2 at its largest size, a BUFx4 feeding seven gate copies' enables). A BUFx12f
# goes in at each such driver and takes the loads, whose net keeps its extracted wire.
proc slew_violators {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco: read [llength $pins] slew violators from the report, against [sta::max_slew_violation_count]"
  }
  return $pins
}

# the pins over their slew limit on data nets, by net, with the pin and slew that put each there
proc weak_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach entry [slew_violators] {
    lassign $entry pin limit slew
    # An output port is named without an instance (run 18's first ECO round stopped here).
    set slash [string last / $pin]
    if {$slash < 0} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "eco: no port $pin"
      }
      set net [$bterm getNet]
    } else {
      regsub -all {([][])} [string range $pin 0 $slash-1] {\\\1} inst_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
      }
      set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    }
    if {$limit < 100.0 || [$net getSigType] eq "CLOCK"} {
      eco_log "left: clock-network pin $pin at $slew ps (limit $limit ps)"
      continue
    }
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [list $net $pin $slew]
    }
  }
  return $nets
}

# detailed route, again after DRT-1231
# A pin that the router finds without an access point stops it. Its net loses its wire and the
# route starts again, up to three times.
proc route_detail {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || ![string match "*DRT-1231*" $message] || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 $slash-1]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      eco_log "no access point at $pin: wire of [$net getName] removed, route again"
    }
  }
}

# clock-cell steps: mode drive steps the drive, mode flavour the threshold flavour
proc step_clock_cells {mode} {
  set block [ord::get_db_block]
  set label [expr {$mode eq "drive" ? "steps" : "flavour steps"}]
  # clock gates
  set gates_stepped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [worst_load_slew $net] <= $::step_slew} {
      continue
    }
    set next [next_step $size $flavour $::gate_steps $mode]
    if {$next eq ""} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr gates_stepped
  }
  report_state "round $::round: after $gates_stepped clock-gate $label"

  # clock buffers
  # Run 15's routed extraction read the clock inputs of gate copies at up to 92.7 ps against
  # 60 ps at SS_aged, on 27 leaf nets of the register tree, each a BUFx8 driving eight gate
  # copies that the tree stage had stepped up to ICGx5 and ICGx6p67DC. A clock buffer whose loads
  # slew over the round's step steps up a drive at a time, BUFx8 to BUFx12f to BUFx16f (in a later
  # round its flavour first). Clock nets and their buffers are dont-touch for repair, so the swap
  # clears and restores the flag.
  set buffers_stepped 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set stepped 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size flavour]} {
        continue
      }
      set next [next_step $size $flavour $::buffer_steps $mode]
      if {$next eq "" || [worst_load_slew $net] <= $::step_slew} {
        continue
      }
      set dont_touch [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster $next]
      $driver setDoNotTouch $dont_touch
      incr stepped
    }
    incr buffers_stepped $stepped
    if {!$stepped} {
      break
    }
  }
  report_state "round $::round: after $buffers_stepped clock-buffer $label"
}

set dbu [$block getDbUnitsPerMicron]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 30 -verbose 1]
eco_log "round $round: start, [llength [$block getInsts]] instances"
extract before$round
report_state "round $round: before"
if {![violation_count]} {
  eco_log "round $round: no setup, hold or slew miss on the extracted routed wires: no repair"
}

if {[violation_count]} {
  # master and location of every instance
  set ::before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # A flavour step keeps the footprint, so it is made before the incremental global route: a
  # swap inside it marks the cell's nets for a new global route, which took their detailed wires
  # (run 15's second round: "the design has unrouted nets" after one flavour step and no other
  # change).
  if {$round > 1} {
    step_clock_cells flavour
  }
  remove_fillers
  global_route -start_incremental
  step_clock_cells drive

  # slew, capacitance and fanout with the test enables free, as in the clock-tree stage
  # A margin of 5% in the first round: the nets that keep their wires are judged on their extraction, so a margin
  # serves only the nets that the stage makes. On run 15 a margin of 20% found 342 slew
  # violations where the stage's count read 21, and inserted 431 buffers on 330 nets.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_state "round $round: after design repair"

  # A BUFx12f at the driver of each data net still over the limit takes its loads. The nets
  # are gathered first, since a buffer moves its driver's pin onto a new net.
  set buffered 0
  dict for {name entry} [weak_nets] {
    lassign $entry net pin slew
    set driver [net_driver $net]
    if {$driver eq ""} {
      eco_log "left: $pin at $slew ps, net $name has no cell driver"
      continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco${round}_slew_buf -net_name eco${round}_slew_net
    incr buffered
    eco_log "buffered $name ($pin at $slew ps, driver [[$driver getMaster] getName])"
  }
  report_state "round $round: after $buffered buffers at weak drivers"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  report_state "round $round: after setup repair"
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -repair_tns 100
  report_state "round $round: after hold repair"

  # legalize new and changed cells only
  set locked {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new cell keeps one free site on each side, so that it abuts no cell whose wires stay. In
  # run 15's first attempt the router stopped in its third iteration with DRT-1231 (no access
  # point) on the D pin of an untouched flop that a new cell abutted; the second attempt
  # rerouted the nets of all cells within 1 um of a changed cell instead (31,111 nets), and its
  # first iteration took 38 min and left 40,352 violations.
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $::before_insts [$inst getName]]} {
      lappend new_insts [$inst getName]
    }
  }
  # Where the free sites are too few for that (DPL-0036, seen on the platform's gcd for 2 of 19
  # hold buffers), the new cells are placed again without the free sites.
  if {[llength $new_insts]} {
    set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
  }
  if {[catch {detailed_placement} message]} {
    eco_log "round $round: placement with a free site beside each new cell failed ($message):\
      placed again without"
    set_placement_padding -instances [get_cells $new_insts] -left 0 -right 0
    detailed_placement
  }
  if {[llength $new_insts]} {
    set_placement_padding -instances [get_cells $new_insts] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Only the nets on new, moved or resized cells lose their wires (a swap to a master of the same
  # footprint is not a change), and the router keeps every other wire.
  set touched [dict create]
  set changed_insts {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
      continue
    }
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set changed [llength $changed_insts]
  eco_log "round $round: $changed new or changed instances ([llength $new_insts] new),\
    [dict size $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # With nothing changed, the router is not run: each run of it takes minutes per 10,000 cells
  # however small the change.
  if {$changed} {
    route_detail $route_args
  }
  set antenna_rounds 0
  while {$changed && [check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    route_detail $route_args
    incr antenna_rounds
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after round $round"
  }
  filler_placement $::env(FILL_CELLS)
  eco_log "round $round: routed after $antenna_rounds antenna rounds"

  extract after$round
  report_state "round $round: routed and extracted"
  report_check_types -max_slew -violators -digits 1
  report_worst_slack -max
  report_worst_slack -min
  if {[violation_count]} {
    eco_log "round $round: misses remain"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_log "round $round: written 5_4_eco.odb"
eco_log "round $round: finished"
