#!/bin/bash
# trial grt19: global routing of grt17's clock tree (place13's placement) with the setup repair sized
# on wires 15% heavier (DINT_GRT_RC_SCALE=1.15, branch grt19 in /work/wt-grt19), 4 threads
G=/var/cache/dint-build/grt19
cd /work/wt-grt19
export DINT_GRT_RC_SCALE=1.15
orfs() { make -f $FLOW_HOME/Makefile DESIGN_CONFIG=/work/wt-grt19/flow/config.mk WORK_HOME=$G/flow DINT_BUILD=$G/flow NUM_CORES=4 "$@"; }
date; orfs do-grt || { echo FAILED; date; exit 1; }
date
