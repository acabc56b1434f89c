#!/usr/bin/env bash
# the landing checks; each step runs even when an earlier one failed
set -uo pipefail

cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp
source scripts/steps.sh

# read_slang turns a name used before its declaration into an undriven net, which Verilator does not
rtl=$(sed -n 's|^ *"\(rtl/.*\.sv\)".*|\1|p' design.json | tr '\n' ' ')
libs=""
for lib in "$PDK_ROOT"/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
           "$PDK_ROOT"/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib; do
  libs="$libs read_liberty -lib $lib;"
done
step lint yosys -q -p "$libs read_slang -Werror=implicit-net --top dint $rtl"

step function signoff run signoff/dint.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 8
step model make -j 12 model
step place make place
step early make early
step floorplan make check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
