#!/bin/bash
# route18, finishing and the whole sign-off, with ORFS's do- targets so that nothing upstream is
# rebuilt (the plain "finish" target of after2.sh started the flow again from synthesis and was
# stopped at global placement; the routed databases were untouched)
set -u
R=/var/cache/dint-build/route18
r=$R/flow/results/sky130hd/dint/base
orfs() { make -f $FLOW_HOME/Makefile DESIGN_CONFIG=/work/wt18/flow/config.mk WORK_HOME=$R/flow DINT_BUILD=$R/flow "$@"; }
cd /work/wt18
date; echo "== finishing"
cp $r/5_3_fillcell.odb $r/5_route.odb
orfs NUM_CORES=8 do-finish > $R/finish.log 2>&1 || { echo "finish failed"; exit 1; }
orfs NUM_CORES=8 do-gds > $R/gds.log 2>&1 || { echo "gds failed"; exit 1; }
ls -la $r/6_final.*
date; echo "== the whole sign-off: the command, the own scripts and the views (scripts/signoff.sh)"
scripts/signoff.sh > $R/signoff_full.log 2>&1; echo "signoff.sh rc $?"
date; echo "== all done"
