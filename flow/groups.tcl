# Groups of loads by location
# Loads are {item x y} entries. A set is halved along its longer side, with the count split in
# proportion to the number of groups on each side, until no group holds more than size loads.
proc split_by_location {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  return [concat [split_by_location [lrange $sorted 0 $first-1] $size] \
    [split_by_location [lrange $sorted $first end] $size]]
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
