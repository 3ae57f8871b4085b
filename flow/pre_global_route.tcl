# Buffer trees for the test enables
# scan_en and test_mode are held by case analysis in the functional SDC, so repair at placement
# left them unbuffered (scan_en alone reaches 38,205 pins). Each gets a tree of BUFx4 built by
# halving its sinks along the longer side until a group has at most 24 loads.
source [file join [file dirname [info script]] groups.tcl]
set ::enable_group 24
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  # the net behind the port's input buffer
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set total [llength $loads]
  set buffers 0
  while {[llength $loads] > $::enable_group} {
    set next {}
    foreach group [split_by_location $loads $::enable_group] {
      set name "${port}_buffer_[incr buffers]"
      set buffer [odb::dbInst_create $block $enable_buffer $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $output
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      lassign [centre_of $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
    }
    set loads $next
  }
  utl::info FLW 920 "test enables: $port drives $total pins through $buffers buffers"
}
detailed_placement
check_placement
