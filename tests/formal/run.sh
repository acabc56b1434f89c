#!/usr/bin/env bash
set -euo pipefail

FORMAL_WORK=$(realpath -m "${1:-/tmp/formal-work}")
export FORMAL_WORK
cd "$(dirname "$0")"
mkdir -p "$FORMAL_WORK"

report() {
  printf '%-11s %-44s %7s s\n' "$1" "$2" "$3"
}

# page manager that also refuses lane 1 in the cycle after every lane 0 write
sed -e '/^  \/\/ write arbiter, lane 0 first$/i\  logic lane0_wrote;\n\n  always_ff @(posedge clk) begin\n    lane0_wrote <= write[0];\n  end\n' \
    -e 's/^\(    wr_accept\[1\] = .*)\);$/\1 \&\& !lane0_wrote;/' \
    ../../rtl/dint_pgm.sv > "$FORMAL_WORK/dint_pgm_held.sv"
if ! grep -q '&& !lane0_wrote;$' "$FORMAL_WORK/dint_pgm_held.sv"; then
  echo "held: the edit of dint_pgm.sv did not apply"
  exit 1
fi

failed=0

for task in wait_limit queue0 queue1 held reach tight; do
  start=$(date +%s.%N)
  sby -j 1 -f --prefix "$FORMAL_WORK/run" dint_ingest.sby "$task" > "$FORMAL_WORK/$task.log" 2>&1 || true
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  log=$FORMAL_WORK/run_$task/logfile.txt
  status=$(awk '{ print $1 }' "$FORMAL_WORK/run_$task/status" 2>/dev/null || echo ERROR)

  case $task in
    wait_limit | queue0 | queue1)
      if [[ $status == PASS ]] && grep -q 'successful proof by k-induction' "$log" \
          && grep -q "id=\"$task\"" "$FORMAL_WORK/run_$task"/*.xml; then
        step=$(grep 'Trying induction in step' "$log" | tail -1 | sed 's/.*step \([0-9]*\)\.\./\1/')
        report "$task" "proved, k-induction with k = $((12 - step))" "$seconds"
      else
        report "$task" "$status, see $log" "$seconds"
        failed=1
      fi
      ;;

    held)
      # the negative case must end in a real counterexample, not in an undecided induction
      step=$(grep -o 'failed assertion dint_ingest_formal.wait_limit at .* step [0-9]*' "$log" | sed 's/.* //' || true)
      if [[ $status == FAIL && -n $step ]] && grep -q 'counterexample trace \[basecase\]' "$log"; then
        report "$task" "wait_limit fails at step $step, as required" "$seconds"
      else
        report "$task" "$status where wait_limit must fail, see $log" "$seconds"
        failed=1
      fi
      ;;

    reach | tight)
      if [[ $task == reach ]]; then
        covers="wait_once queue_two"
      else
        covers="wait_twice queue_full"
      fi
      for cover in $covers; do
        step=$(grep -o "reached cover statement dint_ingest_formal.$cover at .* step [0-9]*" "$log" | sed 's/.* //' || true)
        if [[ $status == PASS && -n $step ]]; then
          report "$cover" "reached at step $step" "$seconds"
        else
          report "$cover" "$status, not reached, see $log" "$seconds"
          failed=1
        fi
      done
      ;;
  esac
done

exit "$failed"
