#!/usr/bin/env bash
# Bad input for scripts/four_state.sh: a copy of a gate netlist in which the flops of irq_status[0]
# and irq_enable[0] lose their reset. Both hold their value while idle, so irq stays unknown after
# reset, and the check must name irq and fail.
#   tests/cases/unknown_output.sh build/flow/results/sky130hd/dint/base/1_2_yosys.v
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [WORKDIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${2:-$root/build/four_state_unknown_output}
mkdir -p "$work"

# tie RESET_B high in the two flop instances
awk '
  /^ *sky130_fd_sc_hd__[a-z0-9_]+ +\\([^ ]*\/)?irq_(status|enable)\[0\]\$/ { cut = 1 }
  cut && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); edits++ }
  cut && /\);/ { cut = 0 }
  { print }
  END { if (edits != 2) { print "expected 2 reset pins, found " edits > "/dev/stderr"; exit 1 } }
' "$1" > "$work/unknown_output.v" || exit 1

"$root/scripts/four_state.sh" "$work/unknown_output.v" "$work/simulation"
