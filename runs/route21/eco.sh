#!/bin/bash
# route21: the ECO stage (flow/eco.tcl) on the filled database with the sign-off's extraction of it, after the whole sign-off, in the worktree /work/wt20d
set -u
W=/work/wt20d
R=/var/cache/dint-build/route20c
cd $W
date; signoff run signoff/dint.toml --only parasitics -D routed=5_3_fillcell -j 12 --out $R/eco_parasitics > $R/eco_parasitics.log 2>&1; tail -2 $R/eco_parasitics.log
date; DINT_ECO_SPEF_DIR=$R/eco_parasitics/parasitics make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$W/flow/config.mk WORK_HOME=$R/flow DINT_BUILD=$R/flow NUM_CORES=8 ROUTE_THREADS=8 run RUN_SCRIPT=$W/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $R/eco.log 2>&1; echo "eco rc $?"
date
