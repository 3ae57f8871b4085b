#!/usr/bin/env bash
# Loss budget of the port stops' entry links under the bench's all-port read workload
# usage: scripts/link_budget.sh [--rtl DIR] --out DIR
set -u -o pipefail

rtl=rtl
out=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "link_budget: FAIL: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "link_budget: FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "no --out folder given"
rtl=$(realpath -m "$rtl")
out=$(realpath -m "$out")
cd "$(dirname "$0")/.."
command -v verilator >/dev/null || fail "Verilator is not installed"
mkdir -p "$out"

sources=()
for name in xbar_pkg clock_gate sync_cell reset_sync rob_sram port_ingress port_rob ring_stop local_xbar slice_if reg_block faaborg_xbar; do
  [ -f "$rtl/$name.sv" ] || fail "$rtl/$name.sv is missing"
  sources+=("$rtl/$name.sv")
done
# RTL from before the per-unit reset stages has no reset_stage
[ -f "$rtl/reset_stage.sv" ] && sources+=("$rtl/reset_stage.sv")

TMPDIR=${TMPDIR:-/tmp} verilator --binary --timing --timescale 1ns/1ps -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module link_budget_tb --Mdir "$out/obj" -o link_budget \
  models/fakeram7_64x256.sv tb/asap7_icg.v "${sources[@]}" tb/faaborg_xbar_tb.sv tb/link_budget.sv \
  >"$out/build.log" 2>&1 || fail "Verilator could not build the bench (see $out/build.log)"

"$out/obj/link_budget" +test=workload +period_ns=0.9375 >"$out/simulation.log" 2>&1
grep -E '^BUDGET|^workload:|^BENCH' "$out/simulation.log"

[ "$(grep -c '^BUDGET window [0-9]*: [0-9]* beats' "$out/simulation.log")" -eq 2 ] ||
  fail "the workload did not finish both measurement windows (see $out/simulation.log)"
if grep -E '^BUDGET unclassified' "$out/simulation.log" | grep -qvE ' 0$'; then
  fail "some empty slots have no cause"
fi
echo "link_budget: done"
