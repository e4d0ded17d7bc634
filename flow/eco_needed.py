"""Whether a sign-off timing run calls for another ECO round.

Reads the report.json of `signoff run --only timing` and prints each item
that did not pass. Exit 0: a round is called for (some item failed or is
open). Exit 1: every check that ran passed. Exit 2: the report is missing,
unreadable or holds no check, which is never taken as a pass.
"""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: eco_needed.py REPORT_JSON")
        return 2
    path = Path(sys.argv[1])
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_needed: cannot read {path}: {error}")
        return 2
    if not checks:
        print(f"eco_needed: {path} holds no check")
        return 2
    misses = []
    for group, check in checks.items():
        status = check.get("status")
        if status is None:
            print(f"eco_needed: check {group} has no status")
            return 2
        if status in ("pass", "n/a"):
            continue
        items = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        if not items:
            misses.append(f"{group}: {status}")
        for item in items:
            misses.append(f"{group}/{item.get('name')}: {item.get('status')}: {item.get('text')}")
    for line in misses:
        print("eco_needed: " + line)
    print(f"eco_needed: {len(misses)} items call for a round" if misses else "eco_needed: every timing item passed")
    return 0 if misses else 1


if __name__ == "__main__":
    sys.exit(main())
