# Latency balancing of the clock tree
# Registers behind a gate copy arrive one gate delay after the free-running registers and the
# SRAMs on the same leaf net, and the tree builder leaves some branches early. Every branch of
# the tree is compared with a common target: a branch whose latest register group is early
# gets a chain of buffers at its input, so that delay is added as high in the tree as it can
# go without making any register late. One buffer and its wire take about 28 ps at SS_aged, and
# a second round tops up what the estimate left.
set ::balance_buffer BUFx4_ASAP7_75t_L
set ::balance_step 28.0
set ::balance_tolerance 10.0

proc clock_arrival {iterm} {
  set pin [sta_pin $iterm]
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path ne "NULL"} {
      return [expr {[$path arrival] * 1e12}]
    }
  }
  return ""
}

# register and SRAM clock pins on a net, and the buffers and gates that it drives
proc clock_loads {net} {
  set registers {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|INV|ICG)} $name]} {
      set output [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend branches [list $iterm $output]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend registers $iterm
    }
  }
  return [list $registers $branches]
}

# mean arrival of each net's own registers, and the latest such mean in the tree below each net
proc latest_below {net} {
  lassign [clock_loads $net] registers branches
  set latest ""
  if {[llength $registers]} {
    set sum 0.0
    set count 0
    foreach iterm $registers {
      set arrival [clock_arrival $iterm]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count} {
      set mean [expr {$sum / $count}]
      dict set ::group_mean [$net getName] $mean
      lappend ::group_means [list $mean $count]
      set latest $mean
    }
  }
  foreach branch $branches {
    set below [latest_below [lindex $branch 1]]
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  dict set ::latest [$net getName] $latest
  return $latest
}

proc add_delay {load_pins early} {
  # rounded down, since a chain that is too long cannot be taken back in a later round
  set count [expr {int($early / $::balance_step + 0.25)}]
  if {$count == 0} {
    return 0
  }
  lassign [[lindex $load_pins 0] getAvgXY] found x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [lmap iterm $load_pins {sta_pin $iterm}]
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_balance_[incr ::balance_count]"
    insert_buffer -buffer_cell $::balance_buffer -load_pins $pins \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name ${name}_net
  }
  return $count
}

# top-down: delay already added above a net is carried down as an offset
proc balance_net {net target offset} {
  lassign [clock_loads $net] registers branches
  set added 0
  set name [$net getName]
  if {[llength $registers] && [dict exists $::group_mean $name]} {
    set early [expr {$target - [dict get $::group_mean $name] - $offset}]
    if {$early > $::balance_tolerance} {
      incr added [add_delay $registers $early]
    }
  }
  foreach branch $branches {
    lassign $branch input output
    set latest [dict get $::latest [$output getName]]
    if {$latest eq ""} {
      continue
    }
    set early [expr {$target - $latest - $offset}]
    set count 0
    if {$early > $::balance_tolerance} {
      set count [add_delay [list $input] $early]
      incr added $count
    }
    incr added [balance_net $output $target [expr {$offset + $count * $::balance_step}]]
  }
  return $added
}

# group means and latest arrivals of the tree under root, from fresh parasitics
proc measure_tree {root} {
  estimate_parasitics -placement
  # arrivals are searched on demand
  sta::worst_slack_cmd max
  set ::group_mean [dict create]
  set ::group_means {}
  set ::latest [dict create]
  latest_below $root
  return [lmap entry $::group_means {lindex $entry 0}]
}

set block [ord::get_db_block]
foreach port {clk reg_clk} {
  set root [[$block findBTerm $port] getNet]
  foreach round {1 2} {
    set means [measure_tree $root]

    # target: the latest group mean once the latest 2% of registers are set aside
    set total 0
    foreach entry $::group_means {
      incr total [lindex $entry 1]
    }
    set counted 0
    foreach entry [lsort -real -decreasing -index 0 $::group_means] {
      lassign $entry target count
      incr counted $count
      if {$counted > 0.02 * $total} {
        break
      }
    }
    set added [balance_net $root $target 0.0]
    puts [format "balance_clock: %s round %d, %d groups from %.1f to %.1f ps, target %.1f ps, %d buffers added" \
      $port $round [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $added]
  }

  set means [measure_tree $root]
  puts [format "balance_clock: %s balanced, %d groups from %.1f to %.1f ps" $port [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
