# Timing model and parasitics of the routed block at one corner
# Each corner is written in a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output and hides hold misses at the top.
# DESIGN and SDC name another block for tests/cases/timing_model_load.py
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "faaborg_xbar"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# parasitics of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${design}_$corner.spef
file delete $design.totCap
read_spef $out_dir/${design}_$corner.spef

# functional constraints without the input drivers and output loads
# write_timing_model counts the driving cell of the SDC into every arc (about 25 ps at the clock
# port), so the model is written with ideal inputs and the top applies its own drivers. The output
# load goes too: at_mean_arrival updates timing while the SDC is read, and the model keeps those
# driver delays into 4 fF and adds its own load table on top, up to 12 ps pessimistic.
set sdc [open $sdc_file]
set constraints [regsub -all -line {^set_(driving_cell|load) .*$} [read $sdc] ""]
close $sdc
set ::clock_tree_built 1
eval $constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "views: ${design}_$corner.lib and ${design}_$corner.spef"
