#!/usr/bin/env bash
# Builds the top-level bench on the RTL and on a copy with each fault of a list (tests/faults/faults.txt
# unless a second argument names another), and runs the fault's bench run on both. It passes when
# every run passes on the RTL and fails on its fault.
# The kit cells and the SRAM macros are the behavioural models of tests/unit, tests/faults and
# tb/models.
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${1:-build/faults}
list=${2:-tests/faults/faults.txt}
rm -rf "$out"
mkdir -p "$out"

rtl=$(sed -n 's|^ *"\(rtl/.*\.sv\)".*|\1|p' design.json)
bench=$(sed -n '/"bench"/,/]/s|^ *"\([a-z].*\.sv\)".*|\1|p' design.json)
if [ -z "$rtl" ] || [ -z "$bench" ]; then
  echo "no RTL or bench files read from design.json"
  exit 1
fi

# build NAME FOLDER: the bench on the RTL files under FOLDER
build() {
  local files=()
  local f
  for f in $rtl; do
    files+=("$2/$f")
  done
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module dint_tb --Mdir "$out/$1" \
    tests/unit/clock_gate_model.sv tests/faults/inverter_model.sv tb/models/*.v "${files[@]}" $bench > "$out/$1.build.log" 2>&1
}

# run NAME TEST: passes when the run's last line is BENCH PASS and nothing failed
run() {
  local log="$out/$1.$2.log"
  "$out/$1/Vdint_tb" +verilator+seed+1 "+test=$2" +period_ns=13.333 > "$log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"
}

failed=0
if ! build rtl .; then
  echo "build on the RTL failed, log in $out/rtl.build.log"
  exit 1
fi

number=0
while IFS='|' read -r file line text faulty test; do
  case "$file" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  name=fault$number
  if [ -z "$test" ] || [ ! -f "$file" ]; then
    echo "$name: line of $list not read: $file|$line|$text|$faulty|$test"
    failed=1
    continue
  fi
  found=$(sed -n "${line}p" "$file" | sed 's/^ *//')
  if [ "$found" != "$text" ]; then
    echo "$name: $file line $line reads '$found', not '$text'"
    failed=1
    continue
  fi
  mkdir -p "$out/$name/src/rtl"
  cp rtl/*.sv "$out/$name/src/rtl/"
  indent=$(sed -n "${line}p" "$file" | sed 's/[^ ].*//')
  FAULTY="$indent$faulty" LINE=$line awk 'NR == ENVIRON["LINE"] { print ENVIRON["FAULTY"]; next } { print }' \
    "$file" > "$out/$name/src/$file"
  if ! build "$name/obj" "$out/$name/src"; then
    echo "$name: build failed, log in $out/$name/obj.build.log"
    failed=1
    continue
  fi
  if ! run rtl "$test"; then
    echo "$name: run $test fails on the RTL, log in $out/rtl.$test.log"
    failed=1
  elif run "$name/obj" "$test"; then
    echo "$name: $file line $line not caught by run $test, log in $out/$name/obj.$test.log"
    failed=1
  else
    echo "$name: $file line $line caught by run $test: $(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$out/$name/obj.$test.log")"
  fi
done < "$list"

if [ "$number" -eq 0 ]; then
  echo "no fault read from $list"
  failed=1
fi
exit "$failed"
