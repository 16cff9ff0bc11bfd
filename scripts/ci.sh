#!/usr/bin/env bash
# ======================================================================
# ci.sh : checks run on every landing
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"

tile_results=build/flow/ptc_tile/results/asap7/ptc_tile/base
top_results=build/flow/ptc/results/asap7/ptc/base

# check NAME COMMAND... : one check, its log in build/ci/NAME.log and its
# result in build/ci/NAME.result
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" > "$out/$name.result"
  else
    echo "FAIL  $name  ($((SECONDS - start)) s)" > "$out/$name.result"
  fi
  cat "$out/$name.result"
}

# ----------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants of both levels,
# model check, the top bench at NTAPS 4 and 5, the four-state reset
# simulation and the timing views' arc merge
# ----------------------------------------------------------------------

function_checks() {
  check model_check    python3 model/ptc_model.py check
  check four_state     scripts/four_state.sh
  check taps_bench     scripts/taps_bench.sh
  check view_arcs      tclsh scripts/view_arcs_check.tcl
  check tile_function  signoff run signoff/ptc_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/tile_function"
  check top_function   signoff run signoff/ptc.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/top_function"
}

# ----------------------------------------------------------------------
# Flow: the tile through placement with its early sign-off, the
# floorplan and scan check and the scan shift simulation, then the top's
# synthesis on the tile's views with its early sign-off
# ----------------------------------------------------------------------

flow_checks() {
  check tile_place     make tile-place
  check tile_check     make tile-check
  check tile_scan      make tile-scan-shift SCAN_SOURCE=3_5_detail_place
  check tile_early     signoff run signoff/ptc_tile.toml --early "$tile_results/3_5_detail_place.odb" -j 4 --out "$out/tile_early"
  check top_synth      make top-synth VIEW_SOURCE=3_5_detail_place.odb
  check top_early      signoff run signoff/ptc.toml --early "$top_results/1_2_yosys.v" -j 4 --out "$out/top_early"
}

function_checks &
function_job=$!
flow_checks &
flow_job=$!
wait $function_job $flow_job

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

expected="model_check four_state taps_bench view_arcs tile_function top_function tile_place tile_check tile_scan tile_early top_synth top_early"
passed=0
failed=0
for name in $expected; do
  if grep -q "^PASS" "$out/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo
    echo "== $name failed, last lines of its log"
    tail -n 30 "$out/$name.log" 2>/dev/null || echo "no log"
  fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
