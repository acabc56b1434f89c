#!/usr/bin/env python3
"""Tabulate a sign-off report and compare it with a recorded table."""
import argparse
import csv
import json
import sys

ORDER = {"pass": 0, "n/a": 0, "pending": 1, "fail": 2}


def rows_of(report):
    rows = [("verdict", "", report["verdict"], "")]
    for name, value in sorted(report.get("figures", {}).items()):
        rows.append(("figure", name, "", str(value)))
    for check, body in report["checks"].items():
        rows.append((check, "", body["status"], ""))
        for item in body.get("items", []):
            rows.append((check, item["name"], item["status"], item.get("text", "")))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("table")
    parser.add_argument("--against")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    rows = rows_of(report)
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["check", "item", "status", "text"])
        writer.writerows(rows)
    print(f"signoff_table: {len(rows)} rows, verdict {report['verdict']}")

    if not args.against:
        return 0
    with open(args.against, newline="") as handle:
        recorded = {(row["check"], row["item"]): row for row in csv.DictReader(handle)}
    current = {(check, item): (status, text) for check, item, status, text in rows}

    worse = 0
    for key, row in recorded.items():
        if key not in current:
            print(f"missing   {key[0]} {key[1]}")
            worse += 1
            continue
        status, text = current[key]
        if row["status"] and ORDER.get(status, 2) > ORDER.get(row["status"], 2):
            print(f"worse     {key[0]} {key[1]}: {row['status']} -> {status} ({text})")
            worse += 1
        elif (status, text) != (row["status"], row["text"]):
            print(f"changed   {key[0]} {key[1]}: {row['status']} {row['text']!r} -> {status} {text!r}")
    for key in current.keys() - recorded.keys():
        print(f"new       {key[0]} {key[1]}: {current[key][0]}")
    print(f"signoff_table: {worse} items worse than {args.against}")
    return 1 if worse else 0


if __name__ == "__main__":
    sys.exit(main())
