#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/check_views.sh RESULTS_DIR PARASITICS_DIR VIEWS_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(cd "$1" && pwd) || exit 1
parasitics=$(cd "$2" && pwd) || exit 1
views=$(cd "$3" && pwd) || exit 1
script=$root/scripts/check_views.tcl
checks=$views/checks
declare -A extraction=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)
mkdir -p "$checks"
rm -f "$checks"/*
times=$checks/times.txt
failed=0

run() {
  local name=$1
  local started=$SECONDS
  shift
  if "$@" > "$checks/$name.log" 2>&1; then
    echo "check_views: $name pass in $((SECONDS - started)) s"
    echo "$name $((SECONDS - started)) s" >> "$times"
  else
    tail -n 3 "$checks/$name.log" >&2
    echo "check_views: $name FAIL in $((SECONDS - started)) s, log in $checks/$name.log"
    failed=$((failed + 1))
    echo "$name $((SECONDS - started)) s" >> "$times"
    return 1
  fi
}

# abstract against the routed layout
run lef env DINT_CHECK=lef DINT_ODB="$results/6_final.odb" DINT_LEF="$views/dint.lef" \
  DINT_REPORT="$checks/lef.txt" openroad -exit -no_splash -threads 2 "$script"

# Each constraint file is read alone on the netlist. Any warning fails it, since a constraint that
# matches nothing is dropped with a warning only.
for mode in func shift; do
  run "sdc_$mode" env DINT_CHECK=sdc DINT_NETLIST="$views/dint.v" DINT_SDC="$views/dint_$mode.sdc" \
    sta -no_splash -exit -threads 2 "$script" || continue
  if grep -Eiq '^\[?(warning|error)' "$checks/sdc_$mode.log"; then
    grep -Ei '^\[?(warning|error)' "$checks/sdc_$mode.log" | head -n 5 >&2
    echo "check_views: sdc_$mode FAIL, warnings in $checks/sdc_$mode.log"
    failed=$((failed + 1))
  fi
done

# each timing model against the block's own timing at its corner, each in a fresh session
for corner in ss tt ff; do
  run "block_$corner" env DINT_CHECK=block DINT_CORNER="$corner" DINT_ODB="$results/6_final.odb" \
    DINT_SPEF="$parasitics/${extraction[$corner]}.spef" DINT_SDC="$views/dint_func.sdc" DINT_TABLE="$checks/block_$corner.tsv" \
    openroad -exit -no_splash -threads 2 "$script"
  run "liberty_$corner" env DINT_CHECK=model DINT_LIB="$views/dint_$corner.lib" DINT_NETLIST="$views/dint.v" \
    DINT_SDC="$views/dint_func.sdc" DINT_TABLE="$checks/block_$corner.tsv" DINT_REPORT="$checks/liberty_$corner.txt" \
    sta -no_splash -exit -threads 2 "$script"
done

echo "check_views: $failed checks failed"
[ "$failed" -eq 0 ]
