#!/bin/bash
# Trials eco22a to eco22d: the ECO stage with runs/eco22/eco.patch on route21's filled database in
# a copy of its build folder, with the sign-off's extraction of 5_3_fillcell. The patch gives
# eco22d's stage (ECO_CLOCK_ONLY=1, its default); ECO_CLOCK_ONLY=0 gives eco22b's.
# usage: runs/eco22/run.sh ROUTE21_BUILD COPY THREADS [VARIABLE=VALUE ...]
set -u
source_build=$1
copy=$2
threads=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$copy"
[ -d "$copy/flow" ] || cp -a "$source_build/flow" "$copy/"
rm -f "$copy"/flow/results/sky130hd/dint/base/5_4_eco*.odb
patch -s -o "$copy/eco.tcl" "$root/flow/eco.tcl" "$root/runs/eco22/eco.patch" || exit 1
env "$@" DINT_ECO_SPEF_DIR="$source_build/eco_parasitics/parasitics" \
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$copy/flow" \
  DINT_BUILD="$copy/flow" NUM_CORES="$threads" ROUTE_THREADS="$threads" \
  run RUN_SCRIPT="$copy/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco > "$copy/eco.log" 2>&1
