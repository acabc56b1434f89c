#!/usr/bin/env bash
# the landing checks; each step runs even when an earlier one failed
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    echo "== $name: pass"
    passed=$((passed + 1))
  else
    echo "== $name: FAIL"
    failed=$((failed + 1))
  fi
}

step function signoff run signoff/dint.toml --only lock,design,bench,mutants --out build/signoff/ci-function -j 8
step model make -j 12 model
step place make place
step early make early
step floorplan make check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
