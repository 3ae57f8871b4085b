# Groups of loads by location
# Loads are {item x y} entries. A set is halved along its longer side, with the count split in
# proportion to the number of groups on each side, until no group holds more than size loads
# and, where span is given in database units, none is wider plus taller than span.
proc split_by_location {loads size {span 0}} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set long [expr {$span > 0 && $count > 1 && $width + $height > $span}]
  if {$count <= $size && !$long} {
    return [list $loads]
  }
  set groups [expr {max(($count + $size - 1) / $size, 2)}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  return [concat [split_by_location [lrange $sorted 0 $first-1] $size $span] \
    [split_by_location [lrange $sorted $first end] $size $span]]
}

proc centre_of {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# a group's loads moved onto net, and its driver inst placed at the group's centre
proc drive_group {inst net group} {
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre_of $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

# a buffer named name, driven from parent, for a group's loads
proc group_buffer {master name parent group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $output
  drive_group $buffer $output $group
  [$buffer findITerm A] connect $parent
  return $buffer
}

# Buffer tree by location
# The input loads of a net are split into groups of at most size loads, each driven by a BUFx4
# at its centre, and the buffers are grouped again until the driver sees at most size loads.
proc buffer_tree {net size prefix} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set buffers 0
  while {[llength $loads] > $size} {
    set next {}
    foreach group [split_by_location $loads $size] {
      set buffer [group_buffer $master "${prefix}_[incr buffers]" $net $group]
      lassign [$buffer getLocation] x y
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
  }
  return $buffers
}
