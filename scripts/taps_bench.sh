#!/usr/bin/env bash
# ======================================================================
# taps_bench.sh : top-level testbench at NTAPS 4 and 5
# ======================================================================

# usage: scripts/taps_bench.sh [RTL_FOLDER]
#   RTL_FOLDER  the folder that holds the RTL files, default rtl
# environment:
#   OUT         output folder, default build/taps
set -euo pipefail

fail() {
  echo "FAIL  $*"
  echo "TAPS BENCH FAIL"
  exit 1
}

# Paths given by the caller are taken from the caller's folder, the
# defaults from the project's root.
caller=$PWD
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *)  echo "$caller/$1" ;;
  esac
}
cd "$(dirname "$0")/.."
root=$PWD

rtl=$root/rtl
if [ $# -ge 1 ]; then
  rtl=$(absolute "$1")
fi
out=$root/build/taps
if [ -n "${OUT:-}" ]; then
  out=$(absolute "$OUT")
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in verilator make python3 awk; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in designs/ptc.json tb/ptc_tb.sv tb/fakeram7_64x256.sv scripts/scan_shift.awk; do
  [ -r "$file" ] || fail "cannot read $file"
done

case $out in
  /|"$root"|"$root"/rtl*|"$root"/tb*|"$root"/tests*) fail "refusing to clear $out" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The sign-off file list, with its rtl/ folder replaced by RTL_FOLDER.
files=$(python3 -c '
import json, sys
for name in json.load(open("designs/ptc.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl") || fail "cannot read the file list in designs/ptc.json"
for file in $files; do
  [ -r "$file" ] || fail "cannot read $file"
done

# The clock gate is the kit's ICG, as in the four-state check.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null || true)
[ -n "$sources" ] || fail "no ASAP7 cell models under $models"
awk -f scripts/scan_shift.awk $sources > "$out/cells.v" || fail "cannot write the cell models"

# The sign-off bench builds the design at its default NTAPS and may not
# override it, so a copy passes the bench's own NTAPS to the instance.
instance='^  ptc dut ($'
matches=$(grep -c "$instance" tb/ptc_tb.sv || true)
[ "$matches" = 1 ] || fail "tb/ptc_tb.sv holds $matches lines of the dut instance, expected 1"

# ----------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------

for ntaps in 4 5; do
  for file in tests/cases/top_taps_${ntaps}.hex tests/cases/top_taps_${ntaps}_schedule.hex; do
    [ -r "$file" ] || fail "cannot read $file"
  done
done

# Both builds run to the end, so that a failure at one NTAPS does not hide
# the other.
failed=()
for ntaps in 4 5; do
  build=$out/ntaps_$ntaps
  mkdir -p "$build"
  sed "s/$instance/  ptc #(.NTAPS(NTAPS)) dut (/" tb/ptc_tb.sv > "$build/ptc_tb.sv"
  grep -q '^  ptc #(.NTAPS(NTAPS)) dut ($' "$build/ptc_tb.sv" || fail "the copy in $build passes no NTAPS"

  start=$SECONDS
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module ptc_tb -GNTAPS=$ntaps \
      --Mdir "$build/obj" -o bench \
      "$out/cells.v" tb/fakeram7_64x256.sv $files "$build/ptc_tb.sv" > "$build/compile.log" 2>&1; then
    echo "FAIL  NTAPS = $ntaps: compile failed ($build/compile.log)"
    failed+=($ntaps)
    continue
  fi
  compiled=$SECONDS

  status=0
  "$build/obj/bench" +test=taps_$ntaps +period_ns=0.941 +verilator+quiet > "$build/run.log" 2>&1 || status=$?
  finished=$SECONDS

  grep -E '^(ERROR|block latency|case|[0-9]+ cycles checked)' "$build/run.log" | head -12 || true
  echo "NTAPS = $ntaps run time: compile $((compiled - start)) s, simulation $((finished - compiled)) s"

  # Verilator's own report lines begin with "- ".
  last=$(grep -v '^- ' "$build/run.log" | tail -n 1 || true)
  if [ $status -ne 0 ]; then
    echo "FAIL  NTAPS = $ntaps: the bench exited with $status ($build/run.log)"
    failed+=($ntaps)
  elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/run.log"; then
    echo "FAIL  NTAPS = $ntaps: the last line of $build/run.log is not BENCH PASS"
    failed+=($ntaps)
  fi
done

[ ${#failed[@]} -eq 0 ] || fail "NTAPS ${failed[*]}"
echo "TAPS BENCH PASS"
