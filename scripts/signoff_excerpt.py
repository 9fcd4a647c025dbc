#!/usr/bin/env python3
# ----------------------------------------------------------------
# signoff_excerpt.py: short text excerpt of a sign-off run's report
# ----------------------------------------------------------------
# Usage: signoff_excerpt.py REPORT_JSON TITLE > EXCERPT
#
# Writes, from the report.json that a sign-off run leaves, one line per
# check with its verdict, items passed and seconds, the check's notes
# (but for any that names a folder outside the repository) and
# any item that did not pass, then the run's figures and verdict. TITLE
# opens the excerpt and names the run.

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_excerpt.py REPORT_JSON TITLE", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    print(sys.argv[2])
    print(f"Written by scripts/signoff_excerpt.py from {sys.argv[1]} (signoff {report['version']}).")
    print()
    for name, check in report["checks"].items():
        status = check.get("status", "").upper()
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        if status in ("PASS", "FAIL"):
            print(f"{status:5} {name:12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
        else:
            print(f"{status or 'N/A':5} {name}")
        for item in items:
            if item.get("status") not in ("pass", None):
                print(f"        {item.get('status', '').upper()} {item.get('name', '')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            # A note that names a folder outside the repository says
            # nothing about the design, and is left out by name only
            if "../" in note:
                note = "one note left out: it names a folder outside the repository"
            print(f"        note: {note}")
    for name in report.get("not_run", []):
        print(f"--    {name:12} not run")
    print()
    figures = " ".join(f"{key}={value:g}" if isinstance(value, float) else f"{key}={value}"
                       for key, value in report.get("figures", {}).items())
    print(f"figures: {figures}")
    print(f"SIGNOFF {report['verdict']} {report['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
