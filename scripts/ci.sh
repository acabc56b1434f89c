#!/usr/bin/env bash
# the landing checks; a flow step that fails stops the steps that read its database, and every
# other step runs
set -uo pipefail

cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s)

# Steps run side by side, each into its own log, and leave their exit status and seconds in
# NAME.status. A step that leaves no status did not finish and fails.
run() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name: started, log $logs/$name.log"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $(($(date +%s) - start))" > "$logs/$name.status"
  echo "== $name: exit $status after $(($(date +%s) - start)) s"
  return "$status"
}

skip() {
  local name=$1
  shift
  echo "not run: $*" > "$logs/$name.log"
  echo "skipped 0" > "$logs/$name.status"
  echo "== $name: not run, $*"
}

# read_slang turns a name used before its declaration into an undriven net, which Verilator does not
rtl=$(sed -n 's|^ *"\(rtl/.*\.sv\)".*|\1|p' design.json | tr '\n' ' ')
libs=""
for lib in "$PDK_ROOT"/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
           "$PDK_ROOT"/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib; do
  libs="$libs read_liberty -lib $lib;"
done

# function checks and the model gate, beside the flow
(
  run lint yosys -q -p "$libs read_slang -Werror=implicit-net --top dint $rtl"
  run function signoff run signoff/dint.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 8
  run model make -j 8 model
  run formal tests/formal/run.sh build/formal
  run faults tests/faults/run.sh build/faults
) &
function_checks=$!

# The constraints and taps are judged on the globally placed database while placement repair and
# detailed placement go on. The placement check needs the legal placement, because the macro halos
# are cut rows that only the legalizer keeps, and detailed placement connects the supplies of the
# placer's buffers.
global=build/flow/results/sky130hd/dint/base/3_3_place_gp.odb
placed=build/flow/results/sky130hd/dint/base/3_place.odb
(
  if run global-placement make place-global; then
    run early signoff run signoff/dint.toml --early "$global" -j 4 &
    early=$!
    if run placement make place; then
      run floorplan env DINT_ODB="$placed" openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
    else
      skip floorplan "placement failed"
    fi
    wait "$early"
  else
    skip early "global placement failed"
    skip placement "global placement failed"
    skip floorplan "global placement failed"
  fi
) &
flow=$!

wait "$function_checks" "$flow"

# results in a fixed order, each with the end of its log
passed=0
failed=0
for name in lint function model formal faults global-placement early placement floorplan; do
  echo
  if [ -f "$logs/$name.status" ]; then
    read -r status seconds < "$logs/$name.status"
  else
    status="unfinished"
    seconds="?"
  fi
  if [ "$status" = 0 ]; then
    echo "== $name: pass, $seconds s ($logs/$name.log)"
    tail -n 8 "$logs/$name.log"
    passed=$((passed + 1))
  else
    echo "== $name: FAIL ($status), $seconds s ($logs/$name.log)"
    tail -n 40 "$logs/$name.log"
    failed=$((failed + 1))
  fi
done

echo
echo "ci: $passed passed, $failed failed, $(($(date +%s) - started)) s"
[ "$failed" -eq 0 ]
