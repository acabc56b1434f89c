#!/usr/bin/env bash
# Bad input for scripts/scan_shift.sh: a copy of the stitched netlist with the SCD pin of the middle
# flop of chain 5 tied low, so that the chain is cut there. The shift run must fail on chain 5.
#   tests/cases/broken_chain.sh NETLIST CHAIN_LIST BROKEN_NETLIST
#   scripts/scan_shift.sh BROKEN_NETLIST CHAIN_LIST
set -euo pipefail

netlist=$1
chains=$2
broken=$3

# the database name unescaped is the Verilog escaped name
flop=$(awk '$1 == "chain" { chain = $2; size = $5; position = 0; next }
            chain == 5 && ++position == int(size / 2) { print; exit }' "$chains" | sed 's/\\//g')
if [ -z "$flop" ]; then
  echo "broken_chain: chain 5 not found in $chains" >&2
  exit 1
fi

name="\\$flop " awk -v low="1'b0" '
  BEGIN { name = ENVIRON["name"] }
  index($0, name "(") || index($0, name " (") { inside = 1 }
  inside && (start = index($0, ".SCD(")) {
    rest = substr($0, start + 5)
    $0 = substr($0, 1, start + 4) low substr(rest, index(rest, ")"))
    cut++
  }
  inside && index($0, ");") { inside = 0 }
  { print }
  END { if (cut != 1) exit 1 }' "$netlist" > "$broken"

echo "broken_chain: SCD of $flop tied low in $broken"
