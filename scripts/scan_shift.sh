#!/usr/bin/env bash
# ======================================================================
# scan_shift.sh : scan shift simulation through every chain
# ======================================================================

# usage: scripts/scan_shift.sh LEVEL DESIGN [TILE_DESIGN]
#   LEVEL        ptc_tile or ptc
#   DESIGN       database (.odb) or netlist (.v) of that level
#   TILE_DESIGN  the tile's database or netlist, for ptc only; by default
#                the tile's database of the same stage as DESIGN
# environment:
#   OUT          output folder, default build/checks/scan_shift_LEVEL
#   TILE_LEF     tile abstract for a top-level netlist, default the flow's
set -uo pipefail

fail() {
  echo "FAIL  $*"
  echo "SCAN SHIFT FAIL"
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

[ $# -ge 2 ] || fail "usage: scripts/scan_shift.sh LEVEL DESIGN [TILE_DESIGN]"
level=$1
design=$(absolute "$2")
case $level in
  ptc_tile) tile_design=$design ;;
  ptc)      tile_design=$root/build/flow/ptc_tile/results/asap7/ptc_tile/base/$(basename "$design") ;;
  *)        fail "unknown level $level" ;;
esac
if [ $# -ge 3 ]; then
  tile_design=$(absolute "$3")
fi
out=$root/build/checks/scan_shift_$level
if [ -n "${OUT:-}" ]; then
  out=$(absolute "$OUT")
fi
tile_lef=$root/build/flow/ptc/views/ptc_tile.lef
if [ -n "${TILE_LEF:-}" ]; then
  tile_lef=$(absolute "$TILE_LEF")
fi

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$design" "$tile_design" tb/scan_shift_tb.sv tb/fakeram7_64x256.sv scripts/scan_shift.tcl scripts/scan_shift.awk; do
  [ -r "$file" ] || fail "cannot read $file"
done

case $out in
  /|"$root"|"$root"/rtl*|"$root"/tb*) fail "refusing to clear $out" ;;
esac
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ -n "$sources" ] || fail "no ASAP7 cell models under $models"
awk -f scripts/scan_shift.awk $sources > "$out/cells.v" || fail "cannot write the cell models"

# ----------------------------------------------------------------------
# Netlists and traced chains
# ----------------------------------------------------------------------

trace() {
  local name=$1
  local source=$2
  LEVEL=$name DESIGN=$source OUT=$out TILE_LEF=$tile_lef TILE_CHAINS=$out/ptc_tile_chains.txt \
    openroad -no_init -no_splash -exit scripts/scan_shift.tcl > "$out/${name}_trace.log" 2>&1
  local status=$?
  grep -E '^(Chain|Traced|Clock|FAIL)' "$out/${name}_trace.log"
  [ $status -eq 0 ] && ! grep -q '^FAIL' "$out/${name}_trace.log" \
    && [ -s "$out/${name}_chains.txt" ] || fail "chains of $name not traced ($out/${name}_trace.log)"
}

trace ptc_tile "$tile_design"
netlists=("$out/ptc_tile.v")
defines=()
if [ "$level" = ptc ]; then
  trace ptc "$design"
  netlists+=("$out/ptc.v" tb/fakeram7_64x256.sv)
  defines+=(-DLEVEL_TOP)
fi

# physical cells of both levels, each master once
sort -u "$out"/*_physical.v > "$out/physical.v"
netlists+=("$out/physical.v")
traced=$SECONDS

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$out/cells.v" "${netlists[@]}" > "$out/compile.log" 2>&1 \
  || fail "compile failed ($out/compile.log)"
compiled=$SECONDS

vvp -n "$out/scan_shift.vvp" +chains="$out/${level}_chains.txt" > "$out/simulation.log" 2>&1
status=$?
finished=$SECONDS

grep -E '^(FAIL|mismatch|unknown)' "$out/simulation.log" | head -10
grep -E '^chain |^[0-9]+ chains' "$out/simulation.log"
echo "Run time: trace $((traced - start)) s, compile $((compiled - traced)) s, simulation $((finished - compiled)) s"

[ $status -eq 0 ] || fail "simulation exited with $status ($out/simulation.log)"
grep -qx 'SCAN SHIFT PASS' "$out/simulation.log" && ! grep -q '^FAIL' "$out/simulation.log" \
  || fail "no pass line in $out/simulation.log"
echo "SCAN SHIFT PASS"
