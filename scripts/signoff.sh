#!/usr/bin/env bash
# Sign-off of the routed block: the command, which also compares its figures with runs/signoff.csv,
# the own scripts on the final layout and the hand-off views. Every step runs, and any failure
# fails the whole.
set -uo pipefail

cd "$(dirname "$0")/.."
results=build/flow/results/sky130hd/dint/base
source scripts/steps.sh

step signoff signoff run signoff/dint.toml -j 10
step scan-shift scripts/scan_shift.sh "$results/6_final.v" "$results/dint_scan_chains.txt" build/scan
step four-state scripts/four_state.sh "$results/6_final.v" build/four_state
mkdir -p build/clocks
# the clock reports and the views take the parasitics that the command extracted
for corner in ss_100C_1v60 ff_n40C_1v95; do
  step "clocks-${corner%%_*}" env DINT_ODB="$results/6_final.odb" \
    DINT_SPEF="build/signoff/dint/parasitics/$corner.spef" DINT_CORNER="${corner%%_*}" \
    DINT_REPORT="build/clocks/clocks_${corner%%_*}.txt" \
    openroad -exit -no_splash -threads 2 scripts/clock_report.tcl
done
step handoff scripts/views.sh "$results" build/signoff/dint/parasitics build/handoff
step handoff-checks scripts/check_views.sh "$results" build/signoff/dint/parasitics build/handoff

echo "signoff: $failed steps failed"
[ "$failed" -eq 0 ]
