#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/views.sh RESULTS_DIR OUT_DIR [CLOCK_REPORT_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(cd "$1" && pwd)
out=$2
clocks=${3:-$root/build/clocks}
script=$root/scripts/write_views.tcl

# inputs
for name in 6_final.odb 6_final.gds 6_final.spef; do
  if [ ! -s "$results/$name" ]; then
    echo "views: $results/$name is missing or empty" >&2
    exit 1
  fi
done
for corner in ss ff; do
  report=$clocks/clocks_$corner.txt
  if [ ! -s "$report" ]; then
    echo "views: $report is missing or empty, run make clock-reports" >&2
    exit 1
  fi
  if [ "$report" -ot "$results/6_final.odb" ]; then
    echo "views: $report is older than $results/6_final.odb, run make clock-reports" >&2
    exit 1
  fi
done

# Views of an earlier run are removed first, so that a failed run leaves no mixed set.
mkdir -p "$out/logs" "$out/reports"
out=$(cd "$out" && pwd)
rm -f "$out"/dint.gds "$out"/dint.lef "$out"/dint.v "$out"/dint.spef "$out"/dint_*.sdc \
  "$out"/dint_*.lib "$out"/reports/clocks_*.txt

session() {
  local name=$1
  local view=$2
  shift 2
  local started=$SECONDS
  if ! env DINT_ODB="$results/6_final.odb" DINT_VIEWS="$out" DINT_VIEW="$view" "$@" \
    openroad -exit -no_splash -threads 2 "$script" > "$out/logs/$name.log" 2>&1; then
    tail -n 5 "$out/logs/$name.log" >&2
    echo "views: $name failed, log in $out/logs/$name.log" >&2
    exit 1
  fi
  echo "views: $name written in $((SECONDS - started)) s"
}

session lef lef
session verilog verilog

# constraints by mode
for mode in func shift; do
  session "sdc_$mode" sdc DINT_MODE="$mode" DINT_SPEF="$results/6_final.spef"
done

# timing models, one corner per session
# With several corners loaded, write_timing_model gives the fast model the slow delays.
# 6_final.spef is the one OpenRCX extraction of the flow, made with the platform's single rule set
# (platforms/sky130hd/rcx_patterns.rules, process corner 0), so every corner reads the same parasitics.
for corner in ss tt ff; do
  session "liberty_$corner" liberty DINT_CORNER="$corner" \
    DINT_SDC="$out/dint_func.sdc" DINT_SPEF="$results/6_final.spef"
done

for file in dint.lef dint.v dint_func.sdc dint_shift.sdc dint_ss.lib dint_tt.lib dint_ff.lib; do
  if [ ! -s "$out/$file" ]; then
    echo "views: $out/$file was not written" >&2
    exit 1
  fi
done

# layout and parasitics as the flow wrote them
cp "$results/6_final.gds" "$out/dint.gds"
cp "$results/6_final.spef" "$out/dint.spef"

# clock insertion and skew at both corners
cp "$clocks/clocks_ss.txt" "$clocks/clocks_ff.txt" "$out/reports/"
echo "views: done in $out"
