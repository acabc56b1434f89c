#!/bin/bash
# route18 after detailed routing: fill, the sign-off's extraction of the routed database (for the
# ECO stage), the ECO stage beside finishing, then the whole sign-off (scripts/signoff.sh: the command,
# the own scripts and the views) on the finished layout (worktree /work/wt18 at cb1aca2)
set -u
R=/var/cache/dint-build/route18
r=$R/flow/results/sky130hd/dint/base
orfs() { make -f $FLOW_HOME/Makefile DESIGN_CONFIG=/work/wt18/flow/config.mk WORK_HOME=$R/flow DINT_BUILD=$R/flow "$@"; }
while kill -0 $(cat $R/run.pid) 2>/dev/null; do sleep 30; done
[ -f $r/5_2_route.odb ] || { echo "no 5_2_route.odb"; exit 1; }
cd /work/wt18

date; echo "== fill"
orfs NUM_CORES=10 do-5_3_fillcell > $R/fill.log 2>&1 || { echo "fill failed"; exit 1; }
orfs do-5_route.sdc > $R/route_sdc.log 2>&1

date; echo "== sign-off extraction of the routed database"
signoff run signoff/dint.toml --only parasitics -D routed=5_3_fillcell -j 10 --out $R/so_routed > $R/so_routed.log 2>&1
tail -4 $R/so_routed.log
spefs=$R/so_routed/parasitics
[ -s $spefs/ss_100C_1v60.spef ] || { echo "no SPEF"; exit 1; }

date; echo "== ECO stage (beside), finishing"
(DINT_ECO_SPEF_DIR=$spefs orfs NUM_CORES=4 ROUTE_THREADS=4 run RUN_SCRIPT=/work/wt18/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $R/eco.log 2>&1; echo "eco rc $?" >> $R/eco.log; date >> $R/eco.log) &
cp $r/5_3_fillcell.odb $r/5_route.odb
orfs NUM_CORES=8 finish > $R/finish.log 2>&1 || { echo "finish failed"; exit 1; }

date; echo "== the whole sign-off: the command, the own scripts and the views (scripts/signoff.sh)"
scripts/signoff.sh > $R/signoff_full.log 2>&1; echo "signoff.sh rc $?"
wait
date; echo "== all done"
