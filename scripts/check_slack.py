#!/usr/bin/env python3
"""Fail on negative slack in the flow's timing reports unless signoff/pending lists it."""
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def pending_keys():
    keys = set()
    for line in (root / "signoff" / "pending").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(reports):
    listed = pending_keys()
    misses = 0
    for report in reports:
        path = pathlib.Path(report)
        level = path.parts[-3]
        stage = path.parts[-2]
        if not path.exists():
            print(f"FAIL {report}: no report")
            misses += 1
            continue
        figures = {}
        for line in path.read_text().splitlines():
            found = re.match(r"worst slack (max|min) (-?[0-9.]+)$", line.strip())
            if found:
                figures[found.group(1)] = float(found.group(2))
        for kind, name in (("max", "setup"), ("min", "hold")):
            key = f"{level}_{stage}_{name}"
            if kind not in figures:
                print(f"FAIL {key}: no 'worst slack {kind}' line in {report}")
                misses += 1
            elif figures[kind] >= 0:
                print(f"pass {key}: {figures[kind]:+.3f} ns")
            elif key in listed:
                print(f"open {key}: {figures[kind]:+.3f} ns, listed in signoff/pending")
            else:
                print(f"FAIL {key}: {figures[kind]:+.3f} ns, not listed in signoff/pending")
                misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_slack.py REPORT...")
    sys.exit(main(sys.argv[1:]))
