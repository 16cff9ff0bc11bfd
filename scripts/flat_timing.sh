#!/usr/bin/env bash
# ======================================================================
# flat_timing.sh : flat timing in both modes at SS and FF
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# ----------------------------------------------------------------------
# Inputs, by default the two levels' sign-off runs
# ----------------------------------------------------------------------

top_run=${TOP_RUN:-build/signoff/ptc}
tile_run=${TILE_RUN:-build/signoff/ptc_tile}
export TOP_NETLIST=${TOP_NETLIST:-$top_run/layout/final.v}
export TILE_NETLIST=${TILE_NETLIST:-$tile_run/layout/final.v}
top_spef_dir=${TOP_SPEF_DIR:-$top_run/parasitics}
tile_spef_dir=${TILE_SPEF_DIR:-$tile_run/parasitics}
top_report=${TOP_REPORT:-$top_run/report.json}
tile_report=${TILE_REPORT:-$tile_run/report.json}
out=${OUT:-build/flat_timing}
jobs=${JOBS:-1}
export OUT=$out

rm -rf "$out"
mkdir -p "$out"

# Each level's slack as its own sign-off run reports it, one line a
# figure. A figure that the report lacks is left out here, and the
# session that needs it fails.
if [ -n "${FIGURES:-}" ]; then
  cp "$FIGURES" "$out/levels.txt" || exit 1
else
  if ! python3 - "$top_report" "$tile_report" > "$out/levels.txt" <<'EOF'
import json
import sys

for level, path in zip(("ptc", "ptc_tile"), sys.argv[1:]):
    with open(path) as report_file:
        report = json.load(report_file)
    if report.get("name") != level:
        sys.exit(f"{path} is the report of {report.get('name')}, not of {level}")
    figures = report["figures"]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key in figures:
                    print(level, mode, corner, check, figures[key])
EOF
  then
    echo "FAIL  cannot read the levels' figures from $top_report and $tile_report"
    echo "FLAT TIMING FAIL"
    exit 1
  fi
fi
export FIGURES=$out/levels.txt

# ----------------------------------------------------------------------
# Sessions, one mode and one corner each
# ----------------------------------------------------------------------

session() {
  local mode=$1 corner=$2
  local start=$SECONDS
  MODE=$mode CORNER=$corner \
    TOP_SPEF=$top_spef_dir/$corner.spef TILE_SPEF=$tile_spef_dir/$corner.spef \
    sta -no_init -exit scripts/flat_timing.tcl > "$out/flat_${mode}_$corner.log" 2>&1
  echo "$? $((SECONDS - start))" > "$out/flat_${mode}_$corner.status"
}

for mode in func shift; do
  for corner in SS FF; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session $mode $corner &
  done
done
wait

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

failed=0
printf "%-6s %-6s %-6s %9s %9s %9s %9s  %s\n" mode corner check "flat ns" "top ns" \
  "tile ns" "flat-min" endpoint
for mode in func shift; do
  for corner in SS FF; do
    name=flat_${mode}_$corner
    status=1
    if [ -f "$out/$name.status" ]; then
      read -r status seconds < "$out/$name.status"
    fi
    if [ -f "$out/$name.txt" ]; then
      cat "$out/$name.txt"
    fi
    if [ "$status" -ne 0 ] || ! grep -q "^FLAT TIMING PASS" "$out/$name.log"; then
      failed=$((failed + 1))
      grep "^FAIL" "$out/$name.log" | sed "s/^/$mode $corner: /"
      grep -q "^FAIL" "$out/$name.log" || tail -n 5 "$out/$name.log"
    fi
  done
done

for mode in func shift; do
  for corner in SS FF; do
    echo
    echo "== $mode $corner ($(cut -d' ' -f2 "$out/flat_${mode}_$corner.status" 2>/dev/null) s)"
    sed -n '/^Worst paths across/,/^paths in/p' "$out/flat_${mode}_$corner.log"
  done
done

echo
if [ "$failed" -ne 0 ]; then
  echo "FLAT TIMING FAIL ($failed of 4 sessions)"
  exit 1
fi
echo "FLAT TIMING PASS"
