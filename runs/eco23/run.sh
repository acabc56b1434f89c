#!/bin/bash
# Trials eco23a, eco23b and eco23d: the ECO stage with runs/eco23/eco.patch and
# runs/eco23/clock_plan.tcl on route21's filled database, in a copy of its build folder, with the
# sign-off's extraction of 5_3_fillcell. Defaults give eco23d (clock plan, slew, capacitance and
# hold); ECO_SETUP=1 gives eco23b, and ECO_SETUP=1 ECO_CLOCK_PLAN=0 gives eco23a. The trials ran
# the same stage with its switches set by environment and the plan sourced from flow/.
# usage: runs/eco23/run.sh ROUTE21_BUILD COPY THREADS [VARIABLE=VALUE ...]
set -u
source_build=$1
copy=$2
threads=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$copy"
[ -d "$copy/flow" ] || cp -a "$source_build/flow" "$copy/"
rm -f "$copy"/flow/results/sky130hd/dint/base/5_4_eco*.odb
patch -s -o "$copy/eco.tcl" "$root/flow/eco.tcl" "$root/runs/eco23/eco.patch" || exit 1
cp "$root/runs/eco23/clock_plan.tcl" "$copy/clock_plan.tcl"
env "$@" DINT_ECO_SPEF_DIR="$source_build/eco_parasitics/parasitics" \
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$copy/flow" \
  DINT_BUILD="$copy/flow" NUM_CORES="$threads" ROUTE_THREADS="$threads" \
  run RUN_SCRIPT="$copy/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco > "$copy/eco.log" 2>&1
