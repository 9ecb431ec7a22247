#!/usr/bin/env python3
# ===========================================================================
# report_excerpt.py  Short excerpt of a sign-off report for runs/
# ===========================================================================
# Writes the verdict of a sign-off report (report.json of `signoff run`),
# each check's status, and the text of every item that failed or carries a
# figure of a target (slack, drop, coverage, mutants). Items that passed
# are listed by name only, so the excerpt stays short.

import argparse
import json
import sys

FIGURE_CHECKS = {"slack", "ir", "coverage", "mutants", "power", "electrical", "placement", "drc"}


def excerpt(report, source, run):
    lines = [f"Excerpt of the sign-off report of {report.get('name', '?')}, {run}",
             f"written by scripts/report_excerpt.py from {source}",
             f"verdict: {report['verdict']}", ""]
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise ValueError("the report has no checks")
    for name, check in checks.items():
        status = check.get("status")
        if status is None:
            raise ValueError(f"check {name} has no status")
        items = check.get("items") or []
        failed = [item for item in items if item.get("status") not in ("pass", None)]
        lines.append(f"{status.upper():<5} {name:<12} {len(items) - len(failed)} of {len(items)} items passed")
        for item in items:
            if item in failed or name in FIGURE_CHECKS:
                text = " ".join(str(item.get("text", "")).split())
                if len(text) > 160:
                    text = text[:157] + "..."
                lines.append(f"      {item.get('status', '?'):<4} {item.get('name', '?')}: {text}")
        for note in check.get("notes") or []:
            if status not in ("pass",):
                lines.append(f"      note: {' '.join(str(note).split())[:160]}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the layout run, for the heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        text = excerpt(report, args.report.replace("/var/cache/umq/", ""), args.run)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL  {args.report}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
