# ECO on the routed database
# Run by the Makefile's eco stage through OpenROAD-flow-scripts' run target, between detailed
# routing (5_route.odb, with fillers) and the final stage, which then reads this stage's result
# as 5_route.odb.
#
# A round: extract the routed wires, step up clock gates whose flop clock pins slew over the
# limit, repair slew, setup and hold on the extracted parasitics, legalize only the new and
# changed cells, route the touched nets globally, then route every net in detail again from
# the global routes (see below), repair antennas, place fillers again. The routed and extracted timing
# of run 10 left one setup endpoint 5.8 ps short at SS_aged, 259 data pins and 402 flop clock
# pins over the slew limit; a global-route probe on run 10 closed its worst class with 89 cells
# resized. The repair below works on OpenRCX parasitics of the platform's rules, one extraction
# for both corners of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_propagated_clock [all_clocks]
# The cells that every stage of the flow bars (the platform's list and the project's, as the
# Makefile passes them). On run 10 without this line, design repair took HB1xp67 delay cells
# as repeaters, judged by wire load models, and after routing they slewed to 425 ps and left
# setup at -254 ps.
set_dont_use $::env(DONT_USE_CELLS)

proc eco_log {text} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# The platform gives its via resistances only to the timer's estimates (setRC.tcl); OpenRCX
# reads them from the technology, where they are zero. The same values go there, in ohms.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract {tag} {
  set spef [file join $::env(RESULTS_DIR) 5_4_eco_$tag.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete -force $spef
  eco_log "extracted ($tag)"
}

proc report_state {label} {
  eco_log "$label: setup WNS [format %.2f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.2f [sta::worst_slack -min]] ps, slew violations [sta::max_slew_violation_count]"
}

eco_log "start, [llength [$block getInsts]] instances"
extract before
report_state "before"

# snapshot: master and location of every instance
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# clock gates
# Run 10's routed extraction read the flop clock pins behind ICGx4 gate copies of up to 16
# flops at up to 66 ps against 60. A gate whose loads slew over 55 ps steps up a drive at a
# time, ICGx4 to ICGx5 to ICGx6p67DC to ICGx8DC, in the same threshold flavour.
set ::gate_steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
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
set gates_stepped 0
for {set round 1} {$round <= 3} {incr round} {
  set stepped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [worst_load_slew $net] <= 55.0} {
      continue
    }
    set index [lsearch -exact $::gate_steps $size]
    if {$index < 0 || $index == [llength $::gate_steps] - 1} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster "[lindex $::gate_steps $index+1]_ASAP7_75t_$flavour"]
    incr stepped
  }
  eco_log "clock gates: round $round stepped $stepped"
  incr gates_stepped $stepped
  if {!$stepped} {
    break
  }
}
report_state "after $gates_stepped clock-gate steps"

# slew, capacitance and fanout with the test enables free, as in the clock-tree stage, then
# setup and hold under the functional case analysis
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_state "after design repair"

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
# The nets are gathered first, since a buffer moves its driver's pin onto a new net.
set weak_nets [dict create]
foreach entry [slew_violators] {
  lassign $entry pin limit slew
  set slash [string last / $pin]
  regsub -all {([][])} [string range $pin 0 $slash-1] {\\\1} inst_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  if {$limit < 100.0 || [$net getSigType] eq "CLOCK"} {
    eco_log "left: clock-network pin $pin at $slew ps (limit $limit ps)"
    continue
  }
  if {![dict exists $weak_nets [$net getName]]} {
    dict set weak_nets [$net getName] [list $net $pin $slew]
  }
}
set dbu [$block getDbUnitsPerMicron]
set buffered 0
dict for {name entry} $weak_nets {
  lassign $entry net pin slew
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    eco_log "left: $pin at $slew ps, net $name has no cell driver"
    continue
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buf -net_name eco_slew_net
  incr buffered
  eco_log "buffered $name ($pin at $slew ps, driver [[$driver getMaster] getName])"
}
report_state "after $buffered buffers at weak drivers"
repair_timing -setup -setup_margin 10 -repair_tns 100
report_state "after setup repair"
repair_timing -hold -hold_margin 5 -setup_margin 0 -repair_tns 100
report_state "after hold repair"
# the pins still over their slew limit, by name, for the run record
report_check_types -max_slew -violators -digits 1

# legalize new and changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    continue
  }
  lassign [dict get $before_insts $name] master location
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# new, resized and moved instances, for the log; the incremental global route follows them
# itself, and the detailed route below takes every net
set changed 0
set new_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr changed
    incr new_insts
  } elseif {[dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
eco_log "$changed new or changed instances ($new_insts new)"

# The detailed router of this OpenROAD reroutes every net even where wires stand. On run 10,
# with only the touched nets' wires removed, its first iteration reported 2,488,287 violations
# at 30% and 38 GB, against 10,823 at the same point of the stage's own route, and it was
# stopped. Every signal wire is therefore removed, and the router starts from the global
# routes as the route stage does.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_log "$destroyed wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_log "global route done"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_args
eco_log "detailed route done"
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_log "written 5_4_eco.odb after $antenna_rounds antenna rounds"

extract after
report_state "after"
report_worst_slack -max
report_worst_slack -min
report_tns
eco_log "finished"
