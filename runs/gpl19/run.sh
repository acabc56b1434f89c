#!/bin/bash
# trial gpl19: place13's floorplan placed again with the placer's timing weights raised
# (variant w), and with those and no padding on the cells that serve only the window's
# select-and-mark loop (variant c); worktree /work/wt-gpl (branch gpl19), 2 threads each
V=$1
G=/var/cache/dint-build/gpl19/$V
cd /work/wt-gpl
export GLOBAL_PLACEMENT_ARGS="-timing_driven_net_weight_max 5"
[ "$V" = c ] && export WINDOW_LOOP_PADDING=0
orfs() { make -f $FLOW_HOME/Makefile DESIGN_CONFIG=/work/wt-gpl/flow/config.mk WORK_HOME=$G/flow DINT_BUILD=$G/flow NUM_CORES=2 "$@"; }
for step in do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc; do
  date; echo "== $step"; orfs $step || { echo "FAILED $step"; date; exit 1; }
done
date; echo "== loop at placement"
DINT_LOOP_ODB=3_place.odb DINT_LOOP_SDC=3_place.sdc orfs run RUN_SCRIPT=/work/wt-gpl/scripts/loop_report.tcl RUN_LOG_NAME_STEM=loop_placed
for step in do-cts do-grt; do
  date; echo "== $step"; orfs $step || { echo "FAILED $step"; date; exit 1; }
done
date; echo "== done"
