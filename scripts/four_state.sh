#!/usr/bin/env bash
# usage: scripts/four_state.sh NETLIST [WORKDIR]
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [WORKDIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
work=${2:-$root/build/four_state}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
srams=$kit/sky130_sram_macros/verilog
bench=$root/tests/four_state/four_state_tb.sv

# inputs and tools
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL four-state check: $tool not found"
    exit 1
  fi
done

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "FAIL four-state check: $file not found"
    exit 1
  fi
done

if ! grep -Eq '^module +dint *\(' "$netlist"; then
  echo "FAIL four-state check: no module dint in $netlist"
  exit 1
fi

mkdir -p "$work"
rm -f "$work/four_state.vvp" "$work/compile.log" "$work/simulation.log"

# The kit's SRAM models read mem in a $display above its declaration, which Icarus rejects.
# A copy in the work folder declares it before the first always block.
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  model=$srams/$macro.v
  declaration=$(grep -m 1 '^ *reg .* mem *\[' "$model" 2> /dev/null)
  if [ -z "$declaration" ]; then
    echo "FAIL four-state check: no memory declaration found in $model"
    exit 1
  fi
  awk -v declaration="$declaration" '
    $0 == declaration { next }
    /^ *always/ && !moved { print declaration; moved = 1 }
    { print }
  ' "$model" > "$work/$macro.v"
  sources+=("$work/$macro.v")
done
sources+=("$netlist" "$bench")

# compile
# FUNCTIONAL selects the cell models without timing checks. UNIT_DELAY gives every flop and latch
# a 1 ns clock-to-output delay, because with zero delay a flop behind a clock gate or buffer could
# sample its neighbour's new value on the same edge.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$work/four_state.vvp" \
    "${sources[@]}" > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  echo "FAIL four-state check: iverilog did not compile $netlist"
  exit 1
fi

# simulate
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
status=$?
tail -n 20 "$work/simulation.log"

if [ "$status" -ne 0 ]; then
  [ "$status" -eq 124 ] && echo "FAIL four-state check: simulation timed out after 1800 s"
  echo "FAIL four-state check: vvp exit status $status, log in $work/simulation.log"
  exit 1
fi

if grep -q '^FAIL' "$work/simulation.log" || ! grep -q '^PASS' "$work/simulation.log"; then
  echo "FAIL four-state check: no PASS line, log in $work/simulation.log"
  exit 1
fi
