#!/usr/bin/env python3
"""Sign-off results as CSV: one row per check and per failing or noted item, from each level's report.json.

Usage: flow/signoff_csv.py OUT.csv REPORT.json [REPORT.json ...]

Columns: level, check, item, status, text. A check's own row has an empty item and its summary; every item that
did not pass is listed under it. The verdict of each run is a row with check "verdict". Written by this script from
the reports that signoff wrote; a report that cannot be read is an error, not an empty row.
"""
import csv
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: flow/signoff_csv.py OUT.csv REPORT.json [REPORT.json ...]")
    rows = []
    for path in sys.argv[2:]:
        with open(path) as handle:
            report = json.load(handle)
        level = report["name"]
        rows.append([level, "verdict", "", report["verdict"], ", ".join(report.get("not_run", []))])
        for check, body in report["checks"].items():
            items = body.get("items", [])
            failed = [item for item in items if item.get("status") != "pass"]
            summary = f"{len(items) - len(failed)} of {len(items)} items passed"
            rows.append([level, check, "", body["status"], summary])
            for item in failed:
                rows.append([level, check, item.get("name", ""), item.get("status", ""), item.get("text", "")])
    with open(sys.argv[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "check", "item", "status", "text"])
        writer.writerows(rows)
    print(f"{len(rows)} rows written to {sys.argv[1]}")


main()
