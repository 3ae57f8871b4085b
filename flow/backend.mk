# Faaborg-XBAR clock tree and routing settings, kept apart so that a change here leaves the
# placement stamps alone

# clock tree
# The tree is built without repair. POST_CTS_TCL hangs the SRAMs on it, puts the trunk rule on M6,
# reads the SDC again for port budgets from the built tree and repairs setup and hold.
# Gate copies are clustered 8 to a leaf buffer within 30 um, since 16 within 50 um slewed
# about 90 ps at the copies' clock pins.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FAABORG_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -clk_nets {clk reg_clk} -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# routing
# Detailed routing stops after 30 iterations, so a run that does not converge still ends with
# its violations counted.
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
# Slew, setup and hold are repaired again on global-route parasitics, about half an hour at this
# size. Placement estimates had left 259 data pins over the slew limit and setup 5.8 ps short
# once routed in run 10, and the ECO on the routed database is kept for the last few misses.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
