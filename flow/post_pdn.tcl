# The M7 blockages go in after the grid, because pdngen drops every via stack whose area an
# obstruction crosses. The grid is built to miss them.
source $::env(RESERVED_TRACKS_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply shapes clear of the reserved M7 tracks
# The grid puts each stack's M7 cut on the track after a reserved one. A stack whose M7 shape
# still lands within spacing of a reserved track is taken out with the M6 pads it leaves
# hanging, and the check that follows counts them.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set period [expr {3 * $step}]
set removed 0
set columns [dict create]
set m7_spans [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![dict exists $m7_spans $via]} {
          set spans {}
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $m7} {
              lappend spans [list [$shape xMin] [$shape xMax]]
            }
          }
          dict set m7_spans $via $spans
        }
        set spans [dict get $m7_spans $via]
        if {![llength $spans]} {
          continue
        }
        set x [lindex [$box getViaXY] 0]
        set spans [lmap span $spans {list [expr {$x + [lindex $span 0]}] [expr {$x + [lindex $span 1]}]}]
      } elseif {[$box getTechLayer] eq $m7} {
        set spans [list [list [$box xMin] [$box xMax]]]
      } else {
        continue
      }
      foreach span $spans {
        lassign $span low high
        set next [expr {$origin + (($low - $reach - $origin) / $period + 1) * $period}]
        if {$next < $high + $reach} {
          dict lappend columns "$net [expr {($low + $high) / 2}]" [list [$box yMin] [$box yMax]]
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      set key "$net [expr {([$box xMin] + [$box xMax]) / 2}]"
      if {![dict exists $columns $key]} {
        continue
      }
      foreach range [dict get $columns $key] {
        lassign $range low high
        if {[$box yMin] < $high && [$box yMax] > $low} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 911 "pdn: $removed supply shapes removed beside reserved M7 tracks"

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every supply pin on the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
