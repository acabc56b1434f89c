#!/usr/bin/env bash
# Sign-off of the routed block: the hand-off views from the sign-off's own extraction of the final
# layout, then the command, which compares those views with the committed ones ([[rebuilt]]) and its
# figures with runs/signoff.csv, then the own scripts on the final layout. The views come first,
# since the command reads them: built after it, as before, the rebuilt check found no view (run
# route18). Every step runs, and any failure fails the whole. With --record the command writes its
# figures into runs/signoff.csv, to be committed with the run.
set -uo pipefail

record=()
case "${1:-}" in
  --record) record=(--record) ;;
  "") ;;
  *) echo "usage: scripts/signoff.sh [--record]" >&2; exit 2 ;;
esac

cd "$(dirname "$0")/.."
results=build/flow/results/sky130hd/dint/base
parasitics=build/parasitics
source scripts/steps.sh

step parasitics signoff run signoff/dint.toml --only parasitics -j 10 --out "$parasitics"
step handoff scripts/views.sh "$results" "$parasitics/parasitics" build/handoff
step handoff-checks scripts/check_views.sh "$results" "$parasitics/parasitics" build/handoff
step signoff signoff run signoff/dint.toml -j 10 "${record[@]}"
step scan-shift scripts/scan_shift.sh "$results/6_final.v" "$results/dint_scan_chains.txt" build/scan
step four-state scripts/four_state.sh "$results/6_final.v" build/four_state
mkdir -p build/clocks
for corner in ss_100C_1v60 ff_n40C_1v95; do
  step "clocks-${corner%%_*}" env DINT_ODB="$results/6_final.odb" \
    DINT_SPEF="$parasitics/parasitics/$corner.spef" DINT_CORNER="${corner%%_*}" \
    DINT_REPORT="build/clocks/clocks_${corner%%_*}.txt" \
    openroad -exit -no_splash -threads 2 scripts/clock_report.tcl
done

echo "signoff: $failed steps failed"
[ "$failed" -eq 0 ]
