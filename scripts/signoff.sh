#!/usr/bin/env bash
# Full sign-off of the routed block
set -u
cd "$(dirname "$0")/.."

routed=build/flow/results/asap7/faaborg_xbar/base/6_final.odb
source scripts/steps.sh

# layout to GDS, each stage rebuilt only when its inputs changed
if ! step final make final; then
  steps_summary
  exit 1
fi

# the hand-off views first: signoff's rebuilt check compares the committed views with these
step views make -j 4 views

# The whole signoff run takes hours, so the project's own checks run beside it on the cores that
# it leaves. RECORD=1 makes it write its figures to runs/signoff.csv.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step_background signoff signoff run signoff/faaborg_xbar.toml -j "${SIGNOFF_JOBS:-10}" "${record[@]}" --out build/signoff/full

step views_check make views-check
step views_refuses make views-refuses
step views_model_load make views-model-load
step clock_wires make clock-wires ROUTED_ODB=$routed
step reserved_tracks make reserved-tracks ROUTED_ODB=$routed ABSTRACT_LEF=build/views/faaborg_xbar.lef
step implementation_report make implementation-report ROUTED_ODB=$routed
step scan_shift make scan-shift SCAN_ODB=$routed
step reset_xcheck make reset-xcheck
step layout_checks_refuse make layout-checks-refuse ROUTED_ODB=$routed ABSTRACT_LEF=build/views/faaborg_xbar.lef
step scan_shift_refuses make scan-shift-refuses SCAN_ODB=$routed
step reset_xcheck_refuses make reset-xcheck-refuses
step clock_guides make clock-guides
step clock_guides_refuse make clock-guides-refuse

steps_summary
