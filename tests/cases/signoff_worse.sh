#!/usr/bin/env bash
# Bad input for scripts/signoff_table.py: a copy of a sign-off report in which the first passing
# item is failed. Compared with the table of the original report, it must exit 1.
#   tests/cases/signoff_worse.sh REPORT_JSON WORK
set -euo pipefail

report=$1
work=$2
mkdir -p "$work"

python3 scripts/signoff_table.py "$report" "$work/recorded.csv"
python3 - "$report" "$work/worse.json" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
for body in report["checks"].values():
    passed = [item for item in body.get("items", []) if item["status"] == "pass"]
    if passed:
        passed[0]["status"] = "fail"
        break
else:
    sys.exit("no passing item to fail")
json.dump(report, open(sys.argv[2], "w"))
PY

if python3 scripts/signoff_table.py "$work/worse.json" "$work/worse.csv" --against "$work/recorded.csv"; then
  echo "signoff_worse: the comparison passed a failed item"
  exit 1
fi
echo "signoff_worse: the comparison failed as it should"
