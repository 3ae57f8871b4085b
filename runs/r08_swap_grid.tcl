# Run 08 probe step, not part of make: run 07c's clock-tree database with its power grid built
# again by the committed grid scripts. Run as:
#   IN_ODB=cts.odb OUT_ODB=out.odb PROJECT=$PWD RESERVED_TRACKS_TCL=build/floorplan/reserved_tracks.tcl \
#     openroad -no_splash -exit runs/r08_swap_grid.tcl
# The supply wires, the supply pins and the reserved M7 blockages are taken out, and flow/pdn.tcl,
# pdngen and flow/post_pdn.tcl run as in the floorplan stage. Cells, nets and signal wiring are untouched.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set removed_boxes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    incr removed_boxes [llength [$swire getWires]]
    odb::dbSWire_destroy $swire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set removed_obs 0
set other_obs 0
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_destroy $obs
    incr removed_obs
  } else {
    incr other_obs
  }
}
puts "probe: removed $removed_boxes supply shapes and $removed_obs reserved M7 blockages, kept $other_obs other obstructions"
source $::env(PROJECT)/flow/pdn.tcl
pdngen
source $::env(PROJECT)/flow/post_pdn.tcl
array set grid_count {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        incr grid_count($net:[$via getName])
      } else {
        incr grid_count($net:[[$box getTechLayer] getName])
      }
    }
  }
}
foreach key [lsort [array names grid_count]] { puts "probe: $key $grid_count($key)" }
puts "probe: obstructions [llength [$block getObstructions]]"
write_db $::env(OUT_ODB)
