#!/usr/bin/env python3
"""Power of one level by unit and by kind, from a sign-off power run."""

import argparse
import collections
import re
import sys

KINDS = ("SRAMs", "clock tree", "registers", "logic")


def output_pins(liberty_files):
    """Output pin names of every Liberty cell."""
    outputs = collections.defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        with open(path) as file:
            for line in file:
                if match := re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
                    cell, pin = match.group(1), None
                elif match := re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
                    pin = match.group(1)
                elif cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        raise SystemExit("no output pin found in the Liberty files")
    return outputs


def read_netlist(path):
    """Instances of a flat netlist as name -> (cell, {pin: net})."""
    instances = {}
    with open(path) as file:
        text = file.read()
    for statement in text.split(";"):
        match = re.match(r"\s*(sg13g2_\w+|RM_\w+|\w+_channel)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise SystemExit(f"{path}: no instance read")
    return instances


def read_power(path):
    """Each instance's cell and total power in W."""
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{path}: columns not read")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[5]))
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: line not read") from None
    return power


def read_groups(path):
    groups = collections.defaultdict(set)
    with open(path) as file:
        for line in file:
            if line.startswith("GROUP "):
                _, group, name = line.split(maxsplit=2)
                groups[group].add(name.strip())
    if not groups["clock"] or not groups["sequential"]:
        raise SystemExit(f"{path}: no clock or register group")
    return groups


def unit_of(name, cell, depth):
    """A named instance's unit: the first depth levels of its hierarchy, or a
    partition instance itself."""
    if cell.endswith("_channel"):
        return name
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def attribute(instances, outputs, clock_cells, depth):
    """Unit of every instance: its own name, else that of the nearest named
    instance that its output reaches, found by a breadth-first walk back from
    the named ones. A clock cell whose sinks lie in more than one unit is
    shared."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()) and net in drivers:
                loads[drivers[net]].append(name)

    named = {}
    for name, (cell, _) in instances.items():
        unit = unit_of(name, cell, depth)
        if unit:
            named[name] = unit
    units = dict(named)
    queue = collections.deque(named)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            driver = drivers.get(net)
            if driver and driver not in units:
                units[driver] = units[name]
                queue.append(driver)

    sinks = {}

    def sink_units(name):
        if name not in sinks:
            sinks[name] = set()
            for load in loads[name]:
                if load in named:
                    sinks[name].add(named[load])
                elif load in clock_cells:
                    sinks[name] |= sink_units(load)
                elif load in units:
                    sinks[name].add(units[load])
        return sinks[name]

    sys.setrecursionlimit(10000)
    for name in sorted(clock_cells):
        if name in instances and name not in named:
            reached = sink_units(name)
            units[name] = next(iter(reached)) if len(reached) == 1 else "shared clock tree"
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power folder of the level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels in a unit's name")
    args = parser.parse_args()

    power = read_power(f"{args.power}/instances.tsv")
    groups = read_groups(f"{args.power}/clocks.log")
    instances = read_netlist(args.netlist)
    outputs = output_pins(args.liberty)
    clock_cells = groups["clock"] - groups["sequential"]
    units = attribute(instances, outputs, clock_cells, args.depth)

    table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    missing = []
    for name, (cell, watts) in power.items():
        # Fillers are left out of the netlist
        if name not in instances:
            if outputs.get(cell):
                missing.append(name)
            table["(fill)"]["logic"] += watts * 1e3
            continue
        if cell.startswith("RM_"):
            kind = "SRAMs"
        elif name in groups["sequential"]:
            kind = "registers"
        elif name in groups["clock"]:
            kind = "clock tree"
        else:
            kind = "logic"
        unit = units.get(name, "(none: fill, ties, ports)")
        table[unit][kind] += watts * 1e3
    if missing:
        print(f"{len(missing)} instances of the power run are not in the netlist, {missing[0]} first", file=sys.stderr)
        return 1

    total = dict.fromkeys(KINDS, 0.0)
    print(f"{'unit':44} " + " ".join(f"{kind:>10}" for kind in KINDS) + f" {'all mW':>10}")
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        print(f"{unit:44} " + " ".join(f"{row[kind]:10.2f}" for kind in KINDS) + f" {sum(row.values()):10.2f}")
        for kind in KINDS:
            total[kind] += row[kind]
    print(f"{'all':44} " + " ".join(f"{total[kind]:10.2f}" for kind in KINDS) + f" {sum(total.values()):10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
