#!/usr/bin/env python3
# usage: signoff_excerpt.py REPORT_JSON RUN_NAME OUT_JSON [CHECK ...]
# Writes a short excerpt of a sign-off report for runs/: the verdict, every
# figure, each check's status, the items of the named checks and the notes.
import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: signoff_excerpt.py REPORT_JSON RUN_NAME OUT_JSON [CHECK ...]")
report_path, run, out_path = sys.argv[1:4]
with open(report_path) as handle:
    report = json.load(handle)
for key in ("verdict", "figures", "checks"):
    if key not in report:
        sys.exit(f"signoff_excerpt: {report_path} has no {key}")

excerpt = {
    "run": run,
    "name": report.get("name"),
    "verdict": report["verdict"],
    "figures": {name: (value["value"] if isinstance(value, dict) else value)
                for name, value in report["figures"].items()},
    "checks": {name: check["status"] for name, check in report["checks"].items()},
}
for name in sys.argv[4:]:
    if name not in report["checks"]:
        sys.exit(f"signoff_excerpt: no check {name} in {report_path}")
    excerpt[name] = [{key: item.get(key) for key in ("name", "status", "text")}
                     for item in report["checks"][name].get("items", [])]
excerpt["notes"] = {name: check["notes"] for name, check in report["checks"].items() if check.get("notes")}

with open(out_path, "w") as handle:
    json.dump(excerpt, handle, indent=1)
    handle.write("\n")
print(f"signoff_excerpt: {run}: {report['verdict']}, {len(excerpt['checks'])} checks to {out_path}")
