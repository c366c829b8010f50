#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report.json: each check's status and the items of the main checks."""
import json
import sys

DETAIL = ("slack", "ir", "drc", "lvs", "power", "mutants", "size", "routing", "goals", "clocks")

if len(sys.argv) != 3:
    sys.exit("usage: report_excerpt.py REPORT_JSON RUN_NAME")
with open(sys.argv[1]) as source:
    report = json.load(source)

print(f"Excerpt of the sign-off report of run {sys.argv[2]}, written by scripts/report_excerpt.py")
print(f"verdict: {report['verdict']}")
for name, check in sorted(report["checks"].items()):
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    print(f"{check['status'].upper():5} {name} ({passed} of {len(items)} items passed)")
    if name not in DETAIL:
        continue
    for item in items:
        print(f"      {item['status']:4} {item['name']}: {item.get('text', '')[:140]}")
    for note in check.get("notes", []):
        print(f"      note: {note[:160]}")
