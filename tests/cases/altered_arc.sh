#!/usr/bin/env bash
# Bad input for the Liberty read-back of scripts/check_views.tcl: a copy of the ss timing model in
# which the setup value of rx0_llr[0] for a rising input is 0.100 ns larger. The check must name
# that arc and fail; every other arc stays within the tolerance.
#   tests/cases/altered_arc.sh build/handoff
# The block's own arcs are taken from build/handoff/checks/block_ss.tsv, which make views writes.
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 VIEWS_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(cd "$1" && pwd) || exit 1
work=$views/tests
mkdir -p "$work"

awk '
  index($0, "pin(\"rx0_llr[0]\")") { inside = 1 }
  inside && /timing_type : setup_rising;/ { setup = 1 }
  inside && setup && /rise_constraint/ { rise = 1 }
  inside && setup && rise && match($0, /values\("[-0-9.]+"\)/) {
    value = substr($0, RSTART + 8, RLENGTH - 10)
    sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value + 0.1))
    inside = 0
    edits++
  }
  { print }
  END { if (edits != 1) { print "altered_arc: no setup value of rx0_llr[0] found" > "/dev/stderr"; exit 1 } }
' "$views/dint_ss.lib" > "$work/altered_arc_ss.lib" || exit 1
diff "$views/dint_ss.lib" "$work/altered_arc_ss.lib"

env DINT_CHECK=model DINT_LIB="$work/altered_arc_ss.lib" DINT_NETLIST="$views/dint.v" DINT_SDC="$views/dint_func.sdc" \
  DINT_TABLE="$views/checks/block_ss.tsv" DINT_REPORT="$work/altered_arc.txt" \
  sta -no_splash -exit -threads 2 "$root/scripts/check_views.tcl"
