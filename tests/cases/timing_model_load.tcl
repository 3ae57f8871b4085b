# write_timing_model on the platform's routed gcd with the SDC as it is read, set_load included
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set sdc [open $::env(SDC)]
set constraints [read $sdc]
close $sdc
set ::clock_tree_built 1
eval $constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name gcd_model $::env(MODEL)
