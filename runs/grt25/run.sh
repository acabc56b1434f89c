#!/bin/bash
# Measurements of trials grt25a to grt25d in a worktree whose build folder holds the trial, with
# runs/grt25/loop_region.patch applied (density.tcl and spread.tcl read its procedures), through
# the flow's run target: the loop split after placement and after the clock tree (loop.tcl), and the
# cell density in boxes over the loop's square (density.tcl); spread.tcl gives
# the loop cone's size and spread on the database named by DINT_DB (3_3_place_gp.odb in grt25a).
set -eu
W=$(pwd)
run() {
  make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$W/flow/config.mk WORK_HOME=$W/build/flow \
    NUM_CORES=1 run RUN_SCRIPT=$W/runs/grt25/$1.tcl RUN_LOG_NAME_STEM=grt25_$1_${DINT_STAGE:-placed}
}
DINT_STAGE=placed run loop
DINT_STAGE=cts run loop
run density
