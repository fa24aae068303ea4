#!/usr/bin/env python3
"""Static IR drop of both levels per rail against the limit they share, and the grid's DC current density."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_current_density  # noqa: E402

PARTITION = "mda_channel"
TOP = "mda_top"
RAILS = ("VDD", "VSS")
# The specification's static drop limit of a rail. The drops of the two
# levels add, so each level's own limit is a share of it.
RAIL_LIMIT_PCT = 3.0

SECTIONS = {
    "IR report": ("Net", "Corner", "Total power", "Supply voltage", "Worstcase voltage", "Average voltage",
                  "Average IR drop", "Worstcase IR drop", "Percentage drop"),
    "EM analysis": ("Net", "Corner", "Maximum current", "Average current", "Number of resistors"),
}
UNITS = {"Total power": "W", "Supply voltage": "V", "Worstcase voltage": "V", "Average voltage": "V",
         "Average IR drop": "V", "Worstcase IR drop": "V", "Percentage drop": "%", "Maximum current": "A",
         "Average current": "A", "Number of resistors": ""}


class ReportError(Exception):
    pass


def read_drop_report(path):
    """The solver's report of one net, every line accounted for."""
    if not os.path.exists(path):
        raise ReportError(f"{path}: missing")
    values = {}
    section = None
    finished = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            heading = re.fullmatch(r"#+ (.+?) #+", line)
            if heading:
                if heading.group(1) not in SECTIONS:
                    raise ReportError(f"{where}: section not read: {line}")
                section = heading.group(1)
                values[section] = {}
            elif re.fullmatch(r"#+", line):
                section = None
            elif re.fullmatch(r"\[INFO PSM-\d+\] .*", line) and section is None:
                pass
            elif line == "SCRIPT FINISHED" and section is None:
                finished = True
            elif section and (match := re.fullmatch(r"(\S[^:]*?)\s*: (\S+)(?: (\S+))?", line)):
                key, value, unit = match.group(1), match.group(2), match.group(3) or ""
                if key not in SECTIONS[section]:
                    raise ReportError(f"{where}: field not read: {line}")
                if key in ("Net", "Corner"):
                    values[section][key] = value
                    continue
                if unit != UNITS[key]:
                    raise ReportError(f"{where}: {key} in {unit or 'no unit'}, not {UNITS[key] or 'no unit'}")
                try:
                    values[section][key] = float(value)
                except ValueError:
                    raise ReportError(f"{where}: not a number: {line}") from None
            else:
                raise ReportError(f"{where}: line not read: {line}")
    if not finished:
        raise ReportError(f"{path}: the solver did not finish")
    for section, keys in SECTIONS.items():
        missing = [key for key in keys if key not in values.get(section, {})]
        if missing:
            raise ReportError(f"{path}: {section} lacks {', '.join(missing)}")
    return values


def worst_pin(path, rail, supply):
    """Instance pin with the largest drop in the solver's voltage file."""
    if not os.path.exists(path):
        raise ReportError(f"{path}: missing")
    worst = None
    with open(path, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path}: columns not read")
        for number, row in enumerate(reader, 2):
            try:
                instance, x, y, volts = row[0], float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: line not read: {','.join(row)}") from None
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, instance, x, y)
    if worst is None:
        raise ReportError(f"{path}: no pin")
    return worst


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(run, layout):
    """The drop run must have read the layout and views that are there now."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        raise ReportError(f"{path}: missing, so the layout of the drop run is unknown")
    with open(path) as file:
        inputs = json.load(file).get("inputs", {})
    if layout not in inputs:
        raise ReportError(f"{path}: names no {layout}")
    for name, digest in sorted(inputs.items()):
        if name.startswith("build/") and name.endswith((".def", ".lef")):
            if not os.path.exists(name):
                raise ReportError(f"{name}, read by the drop run, is missing")
            if sha256(name) != digest:
                raise ReportError(f"{name} changed after the drop run {run}")


def macros_of(def_path):
    """Macro and block instances of a DEF, by master."""
    counts = {}
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := re.match(r"\s*-\s+\S+\s+(\S+)", line)):
                if not match.group(1).startswith("sg13g2_"):
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def power_corner(level):
    with open(f"signoff/{level}.toml", "rb") as file:
        settings = tomllib.load(file)
    return settings.get("power", {}).get("corner", "the typical corner")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of each level's sign-off run")
    parser.add_argument("--out", default="build/checks/power", help="folder for the report and the density tables")
    parser.add_argument("--top", help=f"sign-off configuration of the top, signoff/TOP.toml (default {TOP})")
    parser.add_argument("--top-def", help="the top's routed DEF (default build/TOP/final/TOP.def)")
    parser.add_argument("--top-run", help="the top's sign-off or drop run folder (default SIGNOFF/TOP)")
    parser.add_argument("--top-limits", help="the top's limits (default signoff/TOP.limits.toml)")
    args = parser.parse_args()

    # The partition as its sign-off reads it, and the top as given
    top = args.top or TOP
    levels = (PARTITION, top)
    inputs = {level: {"def": f"build/{level}/final/{level}.def", "run": os.path.join(args.signoff, level),
                      "limits": f"signoff/{level}.limits.toml"} for level in levels}
    for key, value in (("def", args.top_def), ("run", args.top_run), ("limits", args.top_limits)):
        if value:
            inputs[top][key] = value
    given = any(value is not None for value in (args.top, args.top_def, args.top_run, args.top_limits))

    problems = []
    drops = {}
    density = {}
    notes = []
    for level in levels:
        run = inputs[level]["run"]
        ir = os.path.join(run, "ir")
        def_path = inputs[level]["def"]
        try:
            with open(inputs[level]["limits"], "rb") as file:
                limit = tomllib.load(file)["limits"]["ir_drop_pct"]
            check_inputs(run, def_path)
            reports = {rail: read_drop_report(os.path.join(ir, f"{rail}.log")) for rail in RAILS}
            supply = reports["VDD"]["IR report"]["Supply voltage"]
            for rail in RAILS:
                report = reports[rail]["IR report"]
                if report["Net"] != rail:
                    raise ReportError(f"{ir}/{rail}.log: reports the net {report['Net']}")
                # The report rounds the drop to three digits and its
                # percentage to two decimals, so the figure is the voltage
                # file's, held to the report.
                pin = worst_pin(os.path.join(ir, f"{rail}.voltage.csv"), rail, supply)
                drop = pin[0]
                if abs(drop - report["Worstcase IR drop"]) > 0.006 * drop + 1e-6:
                    raise ReportError(f"{ir}/{rail}: the voltage file's worst drop {drop:.6f} V is not the "
                                      f"report's {report['Worstcase IR drop']} V")
                percent = 100.0 * drop / supply
                if abs(percent - report["Percentage drop"]) > 0.0051:
                    raise ReportError(f"{ir}/{rail}.log: {report['Percentage drop']} % is not {percent:.3f} % of {supply} V")
                drops[level, rail] = (drop, percent, limit, pin)
        except (ReportError, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
            problems.append(f"{level}: {error}")
            continue

        text, failed, worst = check_current_density.check(level, ir, def_path, check_current_density.TECH_LEF)
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, f"{level}_current_density.txt"), "w") as file:
            file.write(text)
        if failed:
            problems.append(f"{level}: current density fails, see {args.out}/{level}_current_density.txt")
        for (net, layer, part), entry in worst.items():
            if (level, net) not in density or entry["ratio"] > density[level, net][0]:
                density[level, net] = (entry["ratio"], layer, part, entry["where"])

        macros = macros_of(def_path)
        blocks = {name: count for name, count in macros.items() if name in levels}
        srams = {name: count for name, count in macros.items() if name not in levels}
        notes.append(f"{level}: power at {power_corner(level)} only, on the workload's activity")
        if srams:
            listed = ", ".join(f"{count} x {name}" for name, count in sorted(srams.items()))
            notes.append(f"{level}: SRAMs by their abstracts ({listed}): each draws its Liberty power at its "
                         "supply pins, and its own array grid is not modelled")
        if blocks:
            listed = ", ".join(f"{count} x {name}" for name, count in sorted(blocks.items()))
            notes.append(f"{level}: partitions by their abstracts ({listed}): each draws the power of its own "
                         "run at its supply pins, so the drop inside them is the partition's own figure")

    lines = ["Static IR drop and DC current density of the supply grid, both levels"]
    if given:
        lines += [f"{level}: {inputs[level]['def']}, drop run {inputs[level]['run']}, limits {inputs[level]['limits']}"
                  for level in levels]
        lines.append(f"the rail limit of {RAIL_LIMIT_PCT} % is shared by the levels")
    else:
        lines.append(f"drop runs under {args.signoff}; the rail limit of {RAIL_LIMIT_PCT} % is shared by the levels")
    lines += ["",
             f"{'level':<12} {'rail':<4} {'worst mV':>9} {'of supply':>10} {'limit':>7}  {'at um':<20} pin"]
    for (level, rail), (drop, percent, limit, pin) in sorted(drops.items()):
        over = percent > limit
        if over:
            problems.append(f"{level} {rail}: {percent:.3f} % over its {limit} %")
        where = f"{pin[2]:.2f}, {pin[3]:.2f}"
        lines.append(f"{level:<12} {rail:<4} {1000 * drop:>9.3f} {percent:>9.3f}% {limit:>6}%  {where:<20} "
                     f"{pin[1]}{'  OVER' if over else ''}")
    lines += ["", f"{'rail':<4} {'both levels':>12} {'limit':>7}"]
    for rail in RAILS:
        parts = [drops[level, rail][1] for level in levels if (level, rail) in drops]
        if len(parts) != len(levels):
            lines.append(f"{rail:<4} {'-':>12} {RAIL_LIMIT_PCT:>6}%")
            continue
        total = sum(parts)
        over = total > RAIL_LIMIT_PCT
        if over:
            problems.append(f"{rail}: {total:.3f} % over {RAIL_LIMIT_PCT} %")
        lines.append(f"{rail:<4} {total:>11.3f}% {RAIL_LIMIT_PCT:>6}%{'  OVER' if over else ''}")
    lines += ["", "Current density: worst segment against the technology LEF's DCCURRENTDENSITY",
              f"{'level':<12} {'rail':<4} {'ratio':>7}  {'layer':<10} {'part':<10} at um"]
    for (level, net), (ratio, layer, part, where) in sorted(density.items()):
        lines.append(f"{level:<12} {net:<4} {ratio:>7.4f}  {layer:<10} {part:<10} {where[0]:.2f}, {where[1]:.2f}")
    lines += ["", "Estimates:"]
    lines += [f"  {note}" for note in notes]
    lines.append("  the sum adds each level's worst point, though these lie in different places, so it bounds "
                 "the drop at any one cell from above")
    lines.append("")
    lines += [f"error: {problem}" for problem in problems]
    lines.append(f"power report {'FAIL' if problems else 'PASS'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power.txt"), "w") as file:
        file.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
