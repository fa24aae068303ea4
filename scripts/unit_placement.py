#!/usr/bin/env python3
"""Where the partition's units lie in a placed DEF: registers by name, logic by the registers it feeds."""
import argparse
import re
from collections import defaultdict

OUTPUT_PIN = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT\[\d+\])$")
UNITS = [
    (r"^u_histogram\.g_lane\[(\d)\]\.u_bank\.", "bank {}"),
    (r"^u_histogram\.g_lane\[(\d)\]\.", "binning {}"),
    (r"^u_histogram\.hist_read_data", "readout sum"),
    (r"^u_histogram\.", "histogram"),
    (r"^u_lanes\.g_lane\[(\d)\]\.", "lane {}"),
    (r"^u_lanes\.", "lane sums"),
    (r"^u_minmax\.", "minimum/maximum"),
    (r"^u_window\.", "window"),
    (r"^u_result\.", "result port"),
    (r"^u_input\.", "port registers"),
]


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    cells = {}
    nets = []
    units = 1000
    section = None
    net = None
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("COMPONENTS "):
            section = "cells"
        elif text.startswith("NETS "):
            section = "nets"
        elif text.startswith("END "):
            section = None
        elif section == "cells" and text.startswith("-"):
            found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)", text)
            if found:
                name = found.group(1).replace("\\", "")
                cells[name] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
        elif section == "nets":
            if text.startswith("-"):
                net = []
            if net is not None:
                net += [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                        if inst != "PIN"]
                if text.endswith(";"):
                    nets.append(net)
                    net = None
    return cells, nets


def clocked(master):
    return master.startswith("RM_") or re.search(r"dfr|sdf|dll|dlh|lgcp", master) is not None


def unit_of(name):
    for pattern, label in UNITS:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups())
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    cells, nets = read_def(args.def_file)
    driver = {}
    inputs = defaultdict(list)
    for index, net in enumerate(nets):
        for inst, pin in net:
            if inst not in cells:
                continue
            if OUTPUT_PIN.match(pin):
                driver[index] = inst
            else:
                inputs[inst].append(index)

    # Registers by name, then the logic in front of them
    registers = {name: unit_of(name) for name, (master, _, _) in cells.items()
                 if clocked(master) and not master.startswith("RM_") and unit_of(name)}
    owners = defaultdict(set)
    for register, unit in registers.items():
        seen = set()
        stack = [register]
        while stack:
            for index in inputs[stack.pop()]:
                source = driver.get(index)
                if source is None or source in seen or clocked(cells[source][0]):
                    continue
                seen.add(source)
                stack.append(source)
        for inst in seen:
            owners[inst].add(unit)
    logic = defaultdict(list)
    for inst, units in owners.items():
        if len(units) == 1:
            logic[next(iter(units))].append(cells[inst][1:])

    # The column's channels and the band under its foot
    macros = sorted((x, y, x + sizes[master][0], y + sizes[master][1])
                    for master, x, y in cells.values() if master in sizes)
    macros.sort(key=lambda box: box[1])
    channels = [(0.0, lower[3], max(lower[2], upper[2]), upper[1]) for lower, upper in zip(macros, macros[1:])]
    foot = (0.0, 0.0, macros[0][2], macros[0][1])

    def inside(box, x, y):
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    print(f"{'unit':16s} {'registers':>9s} {'logic':>6s} {'centre x':>9s} {'centre y':>9s} {'in channels':>12s} {'under column':>13s}")
    for unit in sorted(logic):
        points = logic[unit]
        count = len(points)
        centre_x = sum(x for x, _ in points) / count
        centre_y = sum(y for _, y in points) / count
        in_channels = sum(1 for x, y in points if any(inside(box, x, y) for box in channels))
        under = sum(1 for x, y in points if inside(foot, x, y))
        print(f"{unit:16s} {sum(1 for u in registers.values() if u == unit):9d} {count:6d} {centre_x:9.0f} {centre_y:9.0f}"
              f" {100 * in_channels / count:11.1f}% {100 * under / count:12.1f}%")


if __name__ == "__main__":
    main()
