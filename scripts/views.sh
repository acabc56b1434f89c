#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/views.sh RESULTS_DIR PARASITICS_DIR OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(cd "$1" && pwd)
parasitics=$(cd "$2" && pwd)
out=$3
script=$root/scripts/write_views.tcl
declare -A extraction=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)

# inputs
for file in "$results/6_final.odb" "$results/6_final.gds" \
  "$parasitics/${extraction[ss]}.spef" "$parasitics/${extraction[tt]}.spef" "$parasitics/${extraction[ff]}.spef"; do
  if [ ! -s "$file" ]; then
    echo "views: $file is missing or empty" >&2
    exit 1
  fi
done
for corner in ss tt ff; do
  if [ "$parasitics/${extraction[$corner]}.spef" -ot "$results/6_final.odb" ]; then
    echo "views: $parasitics/${extraction[$corner]}.spef is older than $results/6_final.odb" >&2
    exit 1
  fi
done

# Views of an earlier run are removed first, so that a failed run leaves no mixed set.
mkdir -p "$out/logs" "$out/reports"
out=$(cd "$out" && pwd)
rm -f "$out"/dint.gds "$out"/dint.lef "$out"/dint.v "$out"/dint.pg.v "$out"/dint_*.spef "$out"/dint_*.sdc \
  "$out"/dint_*.lib "$out"/reports/clocks_*.txt "$out"/logs/*
times=$out/logs/times.txt

session() {
  local name=$1
  local started=$SECONDS
  shift
  if ! "$@" > "$out/logs/$name.log" 2>&1; then
    tail -n 5 "$out/logs/$name.log" >&2
    echo "views: $name failed, log in $out/logs/$name.log" >&2
    exit 1
  fi
  echo "$name $((SECONDS - started)) s" >> "$times"
  echo "views: $name done in $((SECONDS - started)) s"
}

view() {
  local name=$1
  local view=$2
  shift 2
  session "$name" env DINT_ODB="$results/6_final.odb" DINT_VIEWS="$out" DINT_VIEW="$view" "$@" \
    openroad -exit -no_splash -threads 2 "$script"
}

view lef lef
view verilog verilog

# constraints by mode
for mode in func shift; do
  view "sdc_$mode" sdc DINT_MODE="$mode" \
    DINT_SPEF_SS="$parasitics/${extraction[ss]}.spef" DINT_SPEF_FF="$parasitics/${extraction[ff]}.spef"
done

# timing models, one corner per session
# With several corners loaded, write_timing_model gives the fast model the slow delays.
for corner in ss tt ff; do
  view "liberty_$corner" liberty DINT_CORNER="$corner" \
    DINT_SDC="$out/dint_func.sdc" DINT_SPEF="$parasitics/${extraction[$corner]}.spef"
done

# Clock insertion and skew at both corners. The report's own verdict on its limits is judged by
# make signoff; here it must only have measured every figure.
for corner in ss ff; do
  report=$out/reports/clocks_$corner.txt
  started=$SECONDS
  env DINT_ODB="$results/6_final.odb" DINT_SPEF="$parasitics/${extraction[$corner]}.spef" \
    DINT_CORNER="$corner" DINT_REPORT="$report" \
    openroad -exit -no_splash -threads 2 "$root/scripts/clock_report.tcl" > "$out/logs/clocks_$corner.log" 2>&1 || true
  if [ ! -s "$report" ] || ! grep -Eq '^result (PASS|FAIL)$' "$report" || grep -q 'not measured' "$report"; then
    echo "views: the clock report at $corner is incomplete, log in $out/logs/clocks_$corner.log" >&2
    exit 1
  fi
  echo "clocks_$corner $((SECONDS - started)) s" >> "$times"
  echo "views: clocks_$corner done in $((SECONDS - started)) s, $(tail -n 1 "$report")"
done

for file in dint.lef dint.v dint.pg.v dint_func.sdc dint_shift.sdc dint_ss.lib dint_tt.lib dint_ff.lib; do
  if [ ! -s "$out/$file" ]; then
    echo "views: $out/$file was not written" >&2
    exit 1
  fi
done

# layout and parasitics as the flow and the sign-off extraction wrote them
started=$SECONDS
cp "$results/6_final.gds" "$out/dint.gds"
for corner in ss tt ff; do
  cp "$parasitics/${extraction[$corner]}.spef" "$out/dint_$corner.spef"
done
echo "copies $((SECONDS - started)) s" >> "$times"
echo "views: done in $out"
