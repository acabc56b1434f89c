#!/bin/bash
# Run route21, after the first detailed route of route20c's global routes (make route in the
# worktree /work/wt20d at 223f478, build folder /var/cache/dint-build/route20c). The route stage
# runs its antenna rounds until it ends or until the deadline (first argument, a time of day), after
# which the last database it wrote is taken, so that finishing and the whole sign-off (about 2 h)
# fit the session. Finishing uses ORFS's do- targets, which rebuild nothing upstream
# (route18/finish.sh).
set -u
deadline=$(date -d "${1:-08:45}" +%s)
W=/work/wt20d
R=/var/cache/dint-build/route20c
L=/var/cache/dint-build/route21.log
r=$R/flow/results/sky130hd/dint/base
orfs() { make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$W/flow/config.mk WORK_HOME=$R/flow DINT_BUILD=$R/flow "$@"; }

while pgrep -f "WORK_HOME=$W/build/flow" > /dev/null && [ "$(date +%s)" -lt "$deadline" ]; do
  sleep 60
done
cd $W
if pgrep -f "WORK_HOME=$W/build/flow" > /dev/null; then
  date; echo "== deadline: stopping the route stage"
  pkill -f "WORK_HOME=$W/build/flow"
  pkill -f "scripts/detail_route.tcl"
  sleep 30
  last=$(ls -t $r/5_2_route_ant*.odb $r/5_2_route_dr0.odb 2>/dev/null | head -1)
  [ -n "$last" ] || { echo "no routed database"; exit 1; }
  echo "taking $last"
  cp $last $r/5_2_route.odb
  orfs NUM_CORES=14 do-5_3_fillcell > $R/fill.log 2>&1 || { echo "fill failed"; exit 1; }
  orfs do-5_route do-5_route.sdc > $R/route_copy.log 2>&1 || { echo "copy failed"; exit 1; }
else
  date; echo "== route stage ended"
  [ -s $r/5_route.odb ] || { echo "no 5_route.odb"; exit 1; }
fi
grep -n "dint detailed_route\|dint repair_antennas\|dint route stage\|ANT-0002\|GRT-0015" $L

date; echo "== finishing"
orfs NUM_CORES=14 do-finish > $R/finish.log 2>&1 || { echo "finish failed"; exit 1; }
orfs NUM_CORES=14 do-gds > $R/gds.log 2>&1 || { echo "gds failed"; exit 1; }
ls -la $r/6_final.*

date; echo "== the whole sign-off: the command, the own scripts and the views (scripts/signoff.sh --record)"
scripts/signoff.sh --record > $R/signoff_full.log 2>&1; echo "signoff.sh rc $?"
date; echo "== all done"
