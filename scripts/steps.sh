# step NAME COMMAND...: runs the command, reports it, and counts it in passed or failed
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
