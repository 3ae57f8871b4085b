# Reroute of the nets at sign-off DRC markers
# Not part of the flow. Run once through OpenROAD-flow-scripts' run target on run 17's ECO
# stage's result, on the nets that runs/r17_drc_nets.py finds at the sign-off deck's markers. The
# detailed router does not know the deck's V1 corner-to-corner spacing (V1.S.2), so run 17 put a
# clock net's VIA12 within 23 nm of a V1 inside the ICG cell whose clock pin it reached. Each such
# net loses its wire, the cut layer is blocked one cut pitch around the marker, and the router
# takes another access to the pin. The blockages are removed once the nets are routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc drc_eco_log {text} {
  puts "drc_eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# nets and markers, one "layer x y net" a line (runs/r17_drc_nets.py)
set keep_out [expr {round(0.036 * $dbu)}]
set touched [dict create]
set blockages [dict create]
set file [open $::env(DRC_ECO_NETS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line layer x y name
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "drc_eco: no routed net $name"
  }
  dict set touched $name $net
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {![dict exists $blockages "$layer $x $y"]} {
    dict set blockages "$layer $x $y" [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x - $keep_out}] [expr {$y - $keep_out}] [expr {$x + $keep_out}] [expr {$y + $keep_out}]]
  }
}
close $file
if {![dict size $touched]} {
  error "drc_eco: no net in $::env(DRC_ECO_NETS)"
}

dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
drc_eco_log "[dict size $touched] nets rerouted: [dict keys $touched]"

# Only the nets without a wire are routed; their global-route guides are still in the database.
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_drc_eco_drc.rpt -droute_end_iter 30 -verbose 1
dict for {marker blockage} $blockages {
  odb::dbObstruction_destroy $blockage
}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    error "drc_eco: $name has no wire after routing"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_drc_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_5_drc_eco.odb
drc_eco_log "written 5_5_drc_eco.odb"
