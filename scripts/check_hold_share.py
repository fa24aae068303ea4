#!/usr/bin/env python3
"""Share of hold repair cells in the standard-cell area of each level."""

import argparse
import os
import re
import sys

# Hold repair names each cell it adds hold<N>, in every stage of both flows.
HOLD_NAME = re.compile(r"^hold\d+$")


class CheckError(Exception):
    pass


def read_cells(path):
    # Class and area of every macro in a LEF, in square microns
    cells = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                cells[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                name = None
    for cell, entry in cells.items():
        if entry["class"] is None or entry["area"] is None:
            raise CheckError(f"{path}: {cell} has no CLASS or SIZE")
    return cells


def read_components(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: component not read: {' '.join(words[:6])}")
        components.append((words[1], words[2]))
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the section says {match.group(1)}")
    return components


def share(level, def_path, cells):
    # Fill and decap (CORE SPACER), taps (CORE WELLTAP) and anything that is
    # not a core cell of the library stay out of the area
    hold_area = 0.0
    hold_count = 0
    cell_area = 0.0
    cell_count = 0
    left_out = {}
    hold_masters = {}
    for name, master in read_components(def_path):
        entry = cells.get(master)
        kind = entry["class"] if entry else "not in the cell library"
        if kind not in ("CORE", "CORE ANTENNACELL"):
            left_out[kind] = left_out.get(kind, 0) + 1
            if HOLD_NAME.match(name):
                raise CheckError(f"{def_path}: hold cell {name} is a {master} ({kind})")
            continue
        cell_area += entry["area"]
        cell_count += 1
        if HOLD_NAME.match(name):
            hold_area += entry["area"]
            hold_count += 1
            hold_masters[master] = hold_masters.get(master, 0) + 1
    if cell_count == 0:
        raise CheckError(f"{def_path}: no standard cell")
    return {"level": level, "hold_count": hold_count, "hold_area": hold_area, "cell_count": cell_count,
            "cell_area": cell_area, "left_out": left_out, "masters": hold_masters}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL=DEF (default DEF build/LEVEL/final/LEVEL.def)")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--cell-lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    lines = [f"hold cells (instances named hold<N>) in the standard-cell area, limit {args.limit_pct:g}%", ""]
    lines.append(f"{'level':<12} {'hold cells':>10} {'hold um2':>10} {'cells':>8} {'cell um2':>11} {'share':>7}  masters")
    failed = False
    try:
        cells = read_cells(args.cell_lef)
    except (CheckError, OSError) as error:
        cells = None
        lines.append(f"error: {error}")
        failed = True
    notes = []
    for entry in args.levels if cells else []:
        level, _, def_path = entry.partition("=")
        def_path = def_path or f"build/{level}/final/{level}.def"
        try:
            result = share(level, def_path, cells)
        except (CheckError, OSError) as error:
            lines.append(f"{level:<12} error: {error}")
            failed = True
            continue
        percent = 100.0 * result["hold_area"] / result["cell_area"]
        verdict = ""
        if result["hold_count"] == 0:
            verdict = "  FAIL: no hold cell found"
        elif percent > args.limit_pct:
            verdict = "  OVER"
        failed |= bool(verdict)
        masters = ", ".join(f"{count} {master}" for master, count in sorted(result["masters"].items(),
                                                                               key=lambda item: -item[1]))
        lines.append(f"{level:<12} {result['hold_count']:>10} {result['hold_area']:>10.0f} {result['cell_count']:>8} "
                     f"{result['cell_area']:>11.0f} {percent:>6.2f}%  {masters}{verdict}")
        left = ", ".join(f"{count} {kind}" for kind, count in sorted(result["left_out"].items()))
        notes.append(f"{level}: {def_path}, left out of the area: {left or 'nothing'}")
    lines.append("")
    lines.extend(notes)
    lines.append(f"hold share {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as file:
            file.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
