#!/bin/bash
# ======================================================================
# run.sh : clock gates hung on the register tree, a trial on the top's
#          detailed placement (runs/trials/gate_tree/README.rst)
# ======================================================================
# Usage: runs/trials/gate_tree/run.sh SCRATCH_FOLDER
# Needs the top's 3_5_detail_place.odb and 1_synth.sdc in build/flow/ptc
# and the tile views in build/flow/ptc/views. Writes only under SCRATCH.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
scratch=${1:?scratch folder}
results=$project/build/flow/ptc/results/asap7/ptc/base
for file in "$results/3_5_detail_place.odb" "$results/1_synth.sdc"; do
  test -f "$file" || { echo "missing $file" >&2; exit 1; }
done
mkdir -p "$scratch"/{res,log,rep,obj}
ln -sf "$results/3_5_detail_place.odb" "$scratch/res/"
cp "$results/1_synth.sdc" "$results/1_2_yosys.sdc" "$results/clock_period.txt" "$scratch/res/"
cp "$project/flow/ptc/clock_tree.tcl" "$scratch/clock_tree.tcl"
patch -s "$scratch/clock_tree.tcl" "$here/clock_tree.patch"
ln -sf "$project/flow/ptc/clock_arrivals.tcl" "$project/flow/ptc/clock_reach.tcl" "$scratch/"
flow() {
  make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG="$project/flow/ptc/config.mk" \
    WORK_HOME="$scratch" NUM_CORES=1 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
    TILE_VIEWS="$project/build/flow/ptc/views" \
    RESULTS_DIR="$scratch/res" LOG_DIR="$scratch/log" REPORTS_DIR="$scratch/rep" \
    OBJECTS_DIR="$scratch/obj" "$@"
}
flow LEVEL_CLOCK_TREE_TCL="$scratch/clock_tree.tcl" run \
  RUN_SCRIPT="$project/flow/scripts/clock_tree.tcl" RUN_LOG_NAME_STEM=4_1_cts STAGE_OUTPUT=4_1_cts
grep -q "Trial: gates hung, database saved" "$scratch/log/4_1_cts.log" || { echo "tree step failed" >&2; exit 1; }
flow run RUN_SCRIPT="$here/balance.tcl" RUN_LOG_NAME_STEM=balance STAGE_OUTPUT=balance
grep -E "^(Gates|Gated|Leaves|After|Before|Gate delay|clk registers)" "$scratch/log/balance.log"
