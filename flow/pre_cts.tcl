# Clock wires are estimated on M6, the layer that carries the trunk.
set_wire_rc -clock -layer M6

# SRAM clock pins leave the tree build
# The tree builder would put the eight SRAMs on a macro tree of their own, clocked well ahead
# of the registers that read them. They are joined to the register tree after the build.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# One clock gate per register group
# A gate that clocks a wide register (a ROB's staging, an eject port's sectors) would get a
# subtree of its own, whose nets above the leaf level crowd M6 and M7 beside the SRAMs and
# arrive apart from the free-running branches. Each gate is copied instead, one ICGx4 for
# every group of at most 16 nearby registers within 30 um of half-perimeter, so that the
# copies are the leaf drivers and the tree above them is the main tree alone. The ROB staging
# flops lie in a line along the SRAM's pin edge, where 16 of them would span up to 90 um.
source [file join [file dirname [info script]] groups.tcl]
set ::gate_group 16
set ::gate_span [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [split_by_location $loads $::gate_group $::gate_span]
  lassign [centre_of [lindex $groups 0]] x y
  $gate setLocation $x $y
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_copy_[incr copies]"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    drive_group $copy $net $group
  }
}
puts "pre_cts: [llength $gates] clock gates sized to ICGx4, $copies copies added"

# Enable trees of the gate copies
# A gate's enable now reaches every copy across the register's whole area. Repair would
# buffer it as a chain along the wire, several hundred picoseconds on the path from the fabric
# reset, so each enable gets a tree of at most eight loads a buffer instead.
set enable_buffers 0
foreach gate $gates {
  set net [[$gate findITerm ENA] getNet]
  incr enable_buffers [buffer_tree $net 8 "[$gate getName]_enable"]
}
puts "pre_cts: $enable_buffers buffers in the gate enable trees"

# Test enable trees
# scan_en and test_mode are held by case analysis in the functional SDC, so repair at placement
# left them unbuffered (scan_en reaches 38,205 pins, test_mode every gate copy). Their slew
# would still reach the cells that they share with data paths, such as the reset bypass.
foreach port {scan_en test_mode} {
  # the net behind the port's input buffer
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  set total 0
  foreach iterm [$net getITerms] {
    incr total [$iterm isInputSignal]
  }
  set buffers [buffer_tree $net 24 "${port}_buffer"]
  utl::info FLW 920 "test enables: $port drives $total pins through $buffers buffers"
}
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement

# The tree builder sizes its wire segments to the buffers' Liberty limit, 120 ps after grading,
# which left trunk nets of 120 to 150 um at up to 118 ps. Clock pins are held to 60 ps.
configure_cts_characterization -max_slew 50e-12
