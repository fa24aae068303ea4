#!/usr/bin/env python3
"""Fail on the router's DRC markers in the flow's reports unless signoff/pending lists them."""
import pathlib
import re
import sys

from check_slack import pending_keys


def main(reports):
    listed = pending_keys()
    misses = 0
    for report in reports:
        path = pathlib.Path(report)
        key = f"{path.parts[-3]}_{path.parts[-2]}_drc"
        if not path.exists():
            print(f"FAIL {key}: no report {report}")
            misses += 1
            continue
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        markers = sum(1 for line in lines if re.match(r"\s*violation type", line))
        if not lines:
            print(f"pass {key}: no marker in {report}")
        elif markers == 0:
            print(f"FAIL {key}: {report} is not empty but names no violation type, so it was not read")
            misses += 1
        elif key in listed:
            print(f"open {key}: {markers} markers, listed in signoff/pending")
        else:
            print(f"FAIL {key}: {markers} markers in {report}, not listed in signoff/pending")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_drc.py REPORT...")
    sys.exit(main(sys.argv[1:]))
