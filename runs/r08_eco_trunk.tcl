# Run 08 ECO step, not part of make: on the routed database (5_route.odb) in the flow's
# environment (the flow's 'run' target with RUN_SCRIPT), the clock_trunk rule's M6 width goes back to the
# layer's default with its double spacing kept, and every net with the rule is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set rule [$block findNonDefaultRule clock_trunk]
set layer_rule [$rule getLayerRule $m6]
puts "eco: clock_trunk M6 width [$layer_rule getWidth] -> [$m6 getWidth], spacing [$layer_rule getSpacing]"
$layer_rule setWidth [$m6 getWidth]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr nets
  }
}
puts "eco: $nets trunk nets unrouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 30 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
