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
estimate_parasitics -placement
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split_span [expr {40 * [$block getDbUnitsPerMicron]}]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [is_leaf_clock_net $net]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set groups [split_by_location $loads 8 $split_span]
  if {$worst <= 55.0 || [llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    set buffer [group_buffer $split_master "clock_split_[incr split_buffers]" $net $group]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
  incr split_nets
}
puts "post_cts: $split_nets trunk nets split behind $split_buffers buffers"
source [file join $flow_dir balance_clock.tcl]

# scan chains in leaf order
source [file join $flow_dir scan.tcl]
restitch_by_leaf
remove_unloaded_buffers

# early clock for the fabric reset
# The fabric reset reaches the clock-gate enables through about 400 ps of buffers, and a gate
# copy samples its enable about 100 ps before the registers are clocked. The output stage of
# the fabric synchronizer therefore gets a clock buffer of its own, fed from the trunk one level
# above its leaf buffer and balancing chain, about 80 ps early. The early launch costs hold
# margin on its paths into the reset logic, which the hold repair below covers.
set reset_pin [[$block findInst {u_reset_sync_fabric/stages\[1\]$_DFF_PN0_}] findITerm CLK]
set reset_net [$reset_pin getNet]
while {[regexp {^(clkbuf_leaf_|clock_balance_)} [[clock_driver $reset_net] getName]]} {
  set reset_net [[[clock_driver $reset_net] findITerm A] getNet]
}
set reset_net [[[clock_driver $reset_net] findITerm A] getNet]
$reset_pin disconnect
pin_buffer $reset_pin $reset_net [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] reset_clock_buffer
puts "post_cts: fabric reset synchronizer clocked by reset_clock_buffer from [$reset_net getName]"

# trunk rule
# Nets above the leaf buffers take double width and spacing on M6 and the default rule on M7,
# where every free track lies one pitch from a reserved one.
create_ndr -name clock_trunk -width {M6 *2} -spacing {M6 *2}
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

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FAABORG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair after the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
