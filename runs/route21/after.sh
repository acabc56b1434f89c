#!/bin/bash
# Run route21, after the first detailed route of route20c's global routes (make route in the
# worktree /work/wt20d at 223f478, build folder /var/cache/dint-build/route20c): once the route
# stage has written 5_2_route_dr0.odb and started its first antenna round, the round is stopped,
# and the first route is filled, finished and signed off whole (scripts/signoff.sh --record), since
# the antenna rounds (route18: 4 h 43 min) and the sign-off (about 2 h) do not both fit the session.
# Finishing uses ORFS's do- targets, which rebuild nothing upstream (route18/finish.sh).
set -u
W=/work/wt20d
R=/var/cache/dint-build/route20c
L=/var/cache/dint-build/route21.log
r=$R/flow/results/sky130hd/dint/base
orfs() { make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$W/flow/config.mk WORK_HOME=$R/flow DINT_BUILD=$R/flow "$@"; }

until grep -q "dint repair_antennas 1 took\|dint route stage took" $L; do
  if ! pgrep -f "WORK_HOME=$W/build/flow" > /dev/null; then echo "route stage ended early"; break; fi
  sleep 60
done
[ -s $r/5_2_route_dr0.odb ] || { echo "no 5_2_route_dr0.odb"; exit 1; }
date; echo "== stopping the antenna round"
pkill -f "WORK_HOME=$W/build/flow"
pkill -f "scripts/detail_route.tcl"
sleep 20
grep -n "dint detailed_route 0 took\|ANT-0002\|ANT-0001\|GRT-0015\|dint repair_antennas" $L
cd $W

date; echo "== fill and finishing of the first route"
cp $r/5_2_route_dr0.odb $r/5_2_route.odb
orfs NUM_CORES=14 do-5_3_fillcell > $R/fill.log 2>&1 || { echo "fill failed"; exit 1; }
orfs do-5_route do-5_route.sdc > $R/route_copy.log 2>&1 || { echo "copy failed"; exit 1; }
orfs NUM_CORES=14 do-finish > $R/finish.log 2>&1 || { echo "finish failed"; exit 1; }
orfs NUM_CORES=14 do-gds > $R/gds.log 2>&1 || { echo "gds failed"; exit 1; }
ls -la $r/6_final.*

date; echo "== the whole sign-off: the command, the own scripts and the views (scripts/signoff.sh --record)"
scripts/signoff.sh --record > $R/signoff_full.log 2>&1; echo "signoff.sh rc $?"
date; echo "== all done"
