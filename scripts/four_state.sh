#!/usr/bin/env bash
# ======================================================================
# four_state.sh : four-state reset simulation of the top in Icarus
# ======================================================================

# usage: scripts/four_state.sh [RTL_FOLDER]
#   RTL_FOLDER  the folder that holds the RTL files, default rtl
# environment:
#   OUT         output folder, default build/checks/four_state
#   SEED        stimulus seed, default 1
set -uo pipefail

fail() {
  echo "FAIL  $*"
  echo "FOUR STATE FAIL"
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
out=$root/build/checks/four_state
if [ -n "${OUT:-}" ]; then
  out=$(absolute "$OUT")
fi
seed=${SEED:-1}
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in designs/ptc.json tb/four_state_tb.sv tb/fakeram7_64x256.sv scripts/scan_shift.awk; do
  [ -r "$file" ] || fail "cannot read $file"
done

case $out in
  /|"$root"|"$root"/rtl*|"$root"/tb*) fail "refusing to clear $out" ;;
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

# The clock gate is the kit's ICG, taken from the same run-time copy of
# the cell models as in the scan shift check.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ -n "$sources" ] || fail "no ASAP7 cell models under $models"
awk -f scripts/scan_shift.awk $sources > "$out/cells.v" || fail "cannot write the cell models"

# ----------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------

start=$SECONDS
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
  tb/four_state_tb.sv $files tb/fakeram7_64x256.sv "$out/cells.v" > "$out/compile.log" 2>&1
status=$?
compiled=$SECONDS
if [ $status -ne 0 ]; then
  grep -m 10 -i error "$out/compile.log"
  fail "compile failed ($out/compile.log)"
fi

vvp -n "$out/four_state.vvp" +seed="$seed" > "$out/simulation.log" 2>&1
status=$?
finished=$SECONDS

grep -E '^(FAIL|checked|both|rst_n|s_axi|[0-9]+ (writes|unknown))' "$out/simulation.log" | head -30
echo "Run time: compile $((compiled - start)) s, simulation $((finished - compiled)) s"

[ $status -eq 0 ] || fail "simulation exited with $status ($out/simulation.log)"
grep -qx 'FOUR STATE PASS' "$out/simulation.log" && ! grep -q '^FAIL' "$out/simulation.log" \
  || fail "no pass line in $out/simulation.log"
echo "FOUR STATE PASS"
