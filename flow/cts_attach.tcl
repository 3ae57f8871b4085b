set block [ord::get_db_block]

# SRAM clock pins onto the register tree
proc is_leaf_clock_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match ICG* [$master getName]]} {
      return 1
    }
    if {[$iterm isInputSignal] && [$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the instance that drives a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the timing pin of an instance pin
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# the port that drives a tree buffer through buffers alone, or nothing behind a clock gate
proc tree_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
}

# a net that clocks flip-flops or gate copies directly
proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [string match ICG* [$master getName]])} {
      return 1
    }
  }
  return 0
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [tree_root $inst] ne "clk"} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && [drives_flops $net]} {
    lappend leaf_drivers $inst
  }
}

# a clock buffer of its own at pin, fed from parent
proc pin_buffer {pin parent master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the input of the nearest
# leaf buffer, so that the SRAM is clocked at the same level as the registers around it.
# The SRAM's clock pin is 25 fF, which a BUFx4 drives at about 90 ps of slew.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach driver $leaf_drivers {
    set location [$driver getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [pin_buffer $pin $parent $sram_buffer "sram_clock_buffer_[incr ::sram_buffers]"]
  puts [format "post_cts: %s clk by %s from %s (%.1f um from %s)" $inst_name [$buffer getName] \
    [$parent getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
}
