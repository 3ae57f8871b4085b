#!/usr/bin/env bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# Threads of the flow and jobs of the function checks, which run side by side
threads=${CI_THREADS:-8}
legal=build/faaborg_xbar/ci_global_legal.odb

# a bad input must be refused by the floorplan check, for its pin
refuses_moved_pin() {
  openroad -python -no_splash -exit tests/cases/moved_pin.py \
    --placed $legal --out build/cases/moved_pin.odb || return 1
  openroad -python -no_splash -exit scripts/check_floorplan.py \
    --floorplan build/faaborg_xbar/floorplan.odb --placed build/cases/moved_pin.odb \
    --config flow/config.mk --fastroute flow/fastroute.tcl > build/cases/moved_pin.txt
  local status=$?
  cat build/cases/moved_pin.txt
  if [ $status -eq 0 ]; then
    echo "check_floorplan.py passed a database with sh0_req_valid on the north edge"
    return 1
  fi
  grep -q "^FAIL pin sides: sh0_req_valid off the south edge" build/cases/moved_pin.txt
}

step grade make grade

# The function checks need the sources and the graded libraries alone, so they run beside the flow.
step_background function signoff run signoff/faaborg_xbar.toml --only lock,design,bench,coverage,mutants -j $threads --out build/signoff/ci_function
step model make model-test

# flow through CI's own global placement, made legal for the checks of its database
# When the flow fails, the checks count as failed without a run, because make would start the flow again.
ready=false
if step place make ci-global-place NUM_CORES=$threads && step legalize make $legal; then
  ready=true
fi

# On the global placement itself, the tap rule of the early run skips the cells that lie on no row.
if $ready; then
  step_background early signoff run signoff/faaborg_xbar.toml --early $legal -j $threads --out build/signoff/ci_early
  step_background floorplan make check-floorplan CHECK_ODB=$legal
  step floorplan_refuses refuses_moved_pin
else
  for name in early floorplan floorplan_refuses; do
    step $name false
  done
fi

steps_summary
