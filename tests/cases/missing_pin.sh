#!/usr/bin/env bash
# Bad input for the LEF read-back of scripts/check_views.tcl: a copy of the abstract without the
# pin tx_valid. The check must report tx_valid as missing from the abstract and fail.
#   tests/cases/missing_pin.sh build/flow/results/sky130hd/dint/base/6_final.odb build/handoff
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 ODB VIEWS_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(cd "$2" && pwd) || exit 1
work=$views/tests
mkdir -p "$work"

awk '
  $1 == "PIN" && $2 == "tx_valid" { skip = 1; edits++ }
  !skip { print }
  skip && $1 == "END" && $2 == "tx_valid" { skip = 0 }
  END { if (edits != 1) { print "missing_pin: no pin tx_valid found" > "/dev/stderr"; exit 1 } }
' "$views/dint.lef" > "$work/missing_pin.lef" || exit 1

env DINT_CHECK=lef DINT_ODB="$1" DINT_LEF="$work/missing_pin.lef" DINT_REPORT="$work/missing_pin.txt" \
  openroad -exit -no_splash -threads 2 "$root/scripts/check_views.tcl"
