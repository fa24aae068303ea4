#!/usr/bin/env python3
"""Share of flops behind clock gates and the gates' enable rates, by unit."""
import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?df\w*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")


def fail(message):
    print(f"gating report: {message}", file=sys.stderr)
    sys.exit(1)


def sources(design):
    with open(design) as file:
        config = json.load(file)
    for name in config["files"] + config["bench"]["files"]:
        print(name)
    for folder in config["bench"]["inc"]:
        print(f"+incdir+{folder}")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# Instances of a flat netlist: name -> (cell, {pin: net})
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin.group(1)] = plain(pin.group(2))
        instances[plain(name)] = (cell, pins)
    if not any(cell.startswith("sg13g2_") for cell, pins in instances.values()):
        fail(f"{path}: no kit cells found")
    return instances


# Enable counts from the simulator log: gate -> (enabled cycles, clock cycles)
def read_activity(path, scope):
    rates = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("GATE"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"{path}: cannot read '{line.strip()}'")
            path_name = fields[1]
            if f".{scope}." not in path_name or not path_name.endswith(".u_activity"):
                fail(f"{path}: gate {path_name} is outside {scope}")
            gate = path_name.split(f".{scope}.", 1)[1][: -len(".u_activity")]
            enabled, cycles = int(fields[2]), int(fields[3])
            if cycles == 0 or enabled > cycles:
                fail(f"{path}: gate {gate} counts {enabled} of {cycles} cycles")
            rates[gate] = (enabled, cycles)
    if not rates:
        fail(f"{path}: no GATE lines")
    return rates


# Clock-pin energy in pJ a cycle of one Liberty cell: the pin's default
# internal energy, rise and fall, at the second slew index, and its pin
# capacitance charged once
def clock_energy(liberty, cell):
    start = liberty.find(f"cell ({cell})")
    if start < 0:
        fail(f"Liberty has no {cell}")
    end = liberty.find("\n  cell (", start + 1)
    text = liberty[start:end if end > 0 else len(liberty)]
    pin = re.search(r"\n    pin \(\"?CLK\"?\) \{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"Liberty: {cell} has no CLK pin")
    body = pin.group(1)
    capacitance = float(re.search(r"\n      capacitance : ([\d.eE+-]+)", body).group(1))
    energy = None
    for block in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", body, re.S):
        if "when :" in block.group(1):
            continue
        values = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r" \(\w+\) \{.*?values \((.*?)\);", block.group(1), re.S)
            numbers = [float(value) for value in re.findall(r"[-\d.]+(?:e[-+]?\d+)?", table.group(1).replace("\\", ""))]
            values.append(numbers[1] if len(numbers) > 1 else numbers[0])
        energy = sum(values)
    if energy is None:
        fail(f"Liberty: {cell} has no default internal power on CLK")
    voltage = float(re.search(r"nom_voltage : ([\d.]+)", liberty).group(1))
    return energy + capacitance * voltage * voltage


def report(arguments):
    instances = read_netlist(arguments.netlist)
    rates = read_activity(arguments.activity, arguments.scope)
    clocks = {}
    for entry in arguments.clock:
        name, megahertz = entry.split("=")
        clocks[name] = float(megahertz)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)

    # Gates of the netlist against the gates that the simulation counted
    gates = {}
    for name, (cell, pins) in instances.items():
        if cell == GATE_CELL:
            if not name.endswith(".u_cell"):
                fail(f"clock gate {name} is not a wrapper's cell")
            gates[name[: -len(".u_cell")]] = pins
    # Gates inside a macro of this level (a partition at the top) are its own
    macros = {name for name, (cell, pins) in instances.items() if not cell.startswith("sg13g2_") and "." not in name}
    inside = [gate for gate in rates if gate.split(".")[0] in macros]
    for gate in inside:
        del rates[gate]
    if inside:
        print(f"{len(inside)} counted gates inside macros of the level are left out")
    missing = sorted(set(gates) - set(rates))
    extra = sorted(set(rates) - set(gates))
    if missing:
        fail(f"no enable count for {len(missing)} gates of the netlist, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} counted gates are not in the netlist, first {extra[0]}")
    gate_of_net = {pins["GCLK"]: gate for gate, pins in gates.items()}

    # Follow a clock net back through buffers to a gate or a clock port
    def source(net):
        for _ in range(64):
            if net in gate_of_net:
                return gate_of_net[net], None
            if net not in drivers:
                return None, net
            name, cell, pin = drivers[net]
            if not PASS_CELL.match(cell):
                fail(f"clock net {net} is driven by {cell} {name}")
            net = instances[name][1]["A"]
        fail(f"clock net {net} runs through more than 64 buffers")

    def gate_clock(gate):
        found, port = source(gates[gate]["CLK"])
        if found is not None:
            fail(f"gate {gate} is behind gate {found}")
        return port

    units = defaultdict(lambda: {"flops": 0, "gated": 0, "enabled": 0.0, "saving": 0.0, "gates": set()})
    liberty = None
    if arguments.liberty:
        with open(arguments.liberty) as file:
            liberty = file.read()
    energies = {}
    gate_flops = defaultdict(int)
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        if "CLK" not in pins:
            fail(f"flop {name} has no CLK connection")
        unit = re.sub(r"\[\d+\]", "", name.split(".")[0]) if "." in name else "(top)"
        gate, port = source(pins["CLK"])
        clock = gate_clock(gate) if gate else port
        if clock not in clocks:
            fail(f"flop {name} is clocked by {clock}, which has no --clock frequency")
        entry = units[unit]
        entry["flops"] += 1
        rate = 1.0
        if gate:
            enabled, cycles = rates[gate]
            rate = enabled / cycles
            entry["gated"] += 1
            entry["gates"].add(gate)
            gate_flops[gate] += 1
        entry["enabled"] += rate
        if liberty is not None:
            placed = cell.replace("sg13g2_df", "sg13g2_sdf") if arguments.scan else cell
            if placed not in energies:
                energies[placed] = clock_energy(liberty, placed)
            entry["saving"] += (1.0 - rate) * energies[placed] * clocks[clock] * 1e-3
    if not units:
        fail(f"{arguments.netlist}: no flops")

    if liberty is not None:
        gate_energy = clock_energy(liberty, GATE_CELL)
        for gate in gates:
            unit = re.sub(r"\[\d+\]", "", gate.split(".")[0]) if "." in gate else "(top)"
            units[unit]["saving"] -= gate_energy * clocks[gate_clock(gate)] * 1e-3
            units[unit]["gates"].add(gate)

    header = f"{'unit':<16}{'flops':>8}{'gated':>8}{'share':>8}{'gates':>7}{'gated rate':>12}{'clock rate':>12}"
    if liberty is not None:
        header += f"{'saving mW':>11}"
    print(header)
    totals = {"flops": 0, "gated": 0, "enabled": 0.0, "saving": 0.0, "gates": 0}
    for unit in sorted(units):
        entry = units[unit]
        gated_rate = (entry["enabled"] - (entry["flops"] - entry["gated"])) / entry["gated"] if entry["gated"] else 0.0
        line = (f"{unit:<16}{entry['flops']:>8}{entry['gated']:>8}{100.0 * entry['gated'] / max(entry['flops'], 1):>7.1f}%"
                f"{len(entry['gates']):>7}{100.0 * gated_rate:>11.1f}%{100.0 * entry['enabled'] / max(entry['flops'], 1):>11.1f}%")
        if liberty is not None:
            line += f"{entry['saving']:>11.3f}"
        print(line)
        for key in ("flops", "gated", "enabled", "saving"):
            totals[key] += entry[key]
        totals["gates"] += len(entry["gates"])
    gated_rate = (totals["enabled"] - (totals["flops"] - totals["gated"])) / totals["gated"] if totals["gated"] else 0.0
    line = (f"{'all':<16}{totals['flops']:>8}{totals['gated']:>8}{100.0 * totals['gated'] / totals['flops']:>7.1f}%"
            f"{totals['gates']:>7}{100.0 * gated_rate:>11.1f}%{100.0 * totals['enabled'] / totals['flops']:>11.1f}%")
    if liberty is not None:
        line += f"{totals['saving']:>11.3f}"
    print(line)

    if arguments.gates:
        print(f"\n{'gate':<44}{'flops':>8}{'enable rate':>13}")
        for gate in sorted(gates):
            enabled, cycles = rates[gate]
            print(f"{gate:<44}{gate_flops[gate]:>8}{100.0 * enabled / cycles:>12.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("sources", help="the simulator's file list of a design description")
    files.add_argument("design")
    table = commands.add_parser("report", help="flops and enable rates by unit")
    table.add_argument("--netlist", required=True, help="flat netlist of the level")
    table.add_argument("--activity", required=True, help="simulator log with the GATE lines of the workload run")
    table.add_argument("--scope", default="dut", help="instance name of the level in the testbench")
    table.add_argument("--clock", action="append", default=[], help="clock port and its frequency, NAME=MHZ")
    table.add_argument("--liberty", help="typical Liberty, for the clock-pin energy saved")
    table.add_argument("--scan", action="store_true", help="take each flop's energy from its scan twin, as placed")
    table.add_argument("--gates", action="store_true", help="list every gate with its flops and enable rate")
    arguments = parser.parse_args()
    if arguments.command == "sources":
        sources(arguments.design)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
