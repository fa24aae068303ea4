#!/usr/bin/env python3
"""Power of the MDA3 levels at each corner, from sign-off power runs of both levels."""

import argparse
import json
import pathlib
import re
import sys

PARTITION = "mda3_channel"
TOP = "mda3_top"
COPIES = 4


class RunError(Exception):
    pass


def power_run(folder, level):
    """Corner, figures and notes of a level's passed power check."""
    path = pathlib.Path(folder) / level / "report.json"
    try:
        run = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise RunError(f"{path}: {error}") from None
    check = run.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise RunError(f"{path}: the power check did not pass")
    texts = [item["text"] for item in check["items"] if item["name"] == "total"]
    corner = re.search(r", corner (\S+)$", texts[0]) if texts else None
    if not corner:
        raise RunError(f"{path}: no corner in the power check's total")
    return corner.group(1), run["figures"], check.get("notes", [])


def corner_row(folder):
    corner, partition, _ = power_run(folder, PARTITION)
    top_corner, top, notes = power_run(folder, TOP)
    if top_corner != corner:
        raise RunError(f"{folder}: the partition's run is at {corner} and the top's at {top_corner}")

    # The top states the figure that each partition counts with; it must be
    # the partition's own at this corner, as printed to four digits
    counted = [float(match.group(1)) for note in notes
               if (match := re.fullmatch(rf"each {PARTITION} counts with the (\S+) mW of its own run", note))]
    if counted != [float(f"{partition['power_mw']:.4g}")]:
        raise RunError(f"{folder}: the top counts each partition with {counted or 'no figure'} mW, "
                       f"its run at {corner} gives {partition['power_mw']:.4g} mW")
    own = top["power_mw"] - COPIES * partition["power_mw"]
    return (corner, partition["power_mw"], partition["macro_power_mw"], partition["leakage_power_mw"],
            own, top["leakage_power_mw"], top["power_mw"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="folders that hold both levels' sign-off runs of one corner")
    args = parser.parse_args()
    rows = []
    try:
        for folder in dict.fromkeys(args.folders):
            rows.append(corner_row(folder) + (folder,))
    except RunError as error:
        print(f"power_corners: {error}", file=sys.stderr)
        return 1
    print(f"{'corner':18} {'partition':>10} {'its SRAMs':>10} {'leakage':>8} {'top own':>8} {'leakage':>8} {'all mW':>8}  runs")
    for corner, partition, srams, leakage, own, top_leakage, total, folder in rows:
        print(f"{corner:18} {partition:10.2f} {srams:10.2f} {leakage:8.3f} {own:8.2f} {top_leakage:8.3f} {total:8.1f}  {folder}")
    print(f"Estimates: the workload's activity without glitches, SRAMs by their Liberty, each of the {COPIES} partitions at its own run's figure.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
