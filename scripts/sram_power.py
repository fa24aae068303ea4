#!/usr/bin/env python3
"""SRAM power from the workload's access counts and the macros' Liberty energies, beside sign-off's figure."""

import argparse
import itertools
import json
import pathlib
import re
import sys

# Enable pins of a port, in the order of the simulation's state index
ENABLES = ("MEN", "WEN", "REN")


class InputError(Exception):
    pass


def workload(design_path):
    """Bench top and simulator arguments of the run that sign-off's power check simulates: the run named
    *workload*, else the first, at the first clock's period."""
    design = json.loads(pathlib.Path(design_path).read_text())
    bench = design["bench"]
    runs = bench["plusargs"]
    run = next((entry for entry in runs if "workload" in entry), runs[0])
    lines = list(design["files"]) + list(bench["files"])
    lines += [f"+incdir+{folder}" for folder in bench.get("inc", [])]
    lines += run.split()
    lines.append(f"+period_ns={design['clocks'][0]['period_ns']}")
    return bench["top"], lines


def read_counts(path):
    """{instance: {port: [edges by state]}} and the simulated time in ns, from SRAM_EDGES lines."""
    counts = {}
    end_ns = None
    passed = False
    pattern = re.compile(r"SRAM_EDGES (\S+)\.u_access_count\.u_port_([ab])\S* ([AB]) (\S+) (\d+)((?: \d+){8})$")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("SRAM_EDGES"):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise InputError(f"{path}:{number}: line not read: {line}")
        scope, _, port, time_ns, unknown, states = match.groups()
        if ".dut." not in scope:
            raise InputError(f"{path}:{number}: {scope} is not inside the bench's dut")
        instance = scope.split(".dut.", 1)[1]
        counts.setdefault(instance, {})[port] = [int(unknown)] + [int(value) for value in states.split()]
        if end_ns is not None and abs(float(time_ns) - end_ns) > 1e-6:
            raise InputError(f"{path}:{number}: the ports report different end times")
        end_ns = float(time_ns)
    if not passed:
        raise InputError(f"{path}: the workload run did not end in BENCH PASS")
    if not counts:
        raise InputError(f"{path}: no SRAM_EDGES line")
    return counts, end_ns


def liberty_groups(text):
    """(name, argument, body) of each top-level group in a Liberty text."""
    position = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while match := pattern.search(text, position):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise InputError(f"unbalanced braces after {match.group(0)}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def scalar(body, kind):
    match = re.search(kind + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', body)
    if not match:
        raise InputError(f"no scalar {kind}")
    return float(match.group(1))


def condition_holds(condition, state):
    """Whether a when condition of the enables holds in a state {pin: 0 or 1}."""
    expression = condition
    for pin, value in state.items():
        expression = re.sub(rf"\b\w_{pin}\b", str(value), expression)
    if not re.fullmatch(r"[01!&|()\s]+", expression):
        raise InputError(f"condition not read: {condition}")
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(expression))


def read_liberty(path):
    """Cell name, leakage in mW, and for each clock pin the energy in pJ of an edge in each enable state."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    units = {
        "leakage": re.search(r'leakage_power_unit\s*:\s*"?1nW"?', text),
        "capacitance": re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text),
        "voltage": re.search(r'voltage_unit\s*:\s*"?1V"?', text),
    }
    if missing := [name for name, found in units.items() if not found]:
        raise InputError(f"{path}: units not as expected (1nW, 1pF, 1V): {', '.join(missing)}")
    library = next(liberty_groups(text), None)
    if not library or library[0] != "library":
        raise InputError(f"{path}: no library group")
    cells = [(argument, body) for name, argument, body in liberty_groups(library[2]) if name == "cell"]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, one is needed")
    cell, body = cells[0]
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
    if not leakage:
        raise InputError(f"{path}: no cell_leakage_power")
    ports = {}
    for name, argument, pin_body in liberty_groups(body):
        if name != "pin" or not re.fullmatch(r"[AB]_CLK", argument):
            continue
        groups = []
        for group, _, power_body in liberty_groups(pin_body):
            if group != "internal_power":
                continue
            when = re.search(r'when\s*:\s*"([^"]*)"', power_body)
            if not when:
                raise InputError(f"{path}: {argument} has internal power without a when condition")
            groups.append((when.group(1), scalar(power_body, "rise_power") + scalar(power_body, "fall_power")))
        energies = []
        for bits in itertools.product((0, 1), repeat=3):
            state = dict(zip(ENABLES, bits))
            matching = [energy for condition, energy in groups if condition_holds(condition, state)]
            if len(matching) != 1:
                raise InputError(f"{path}: {argument} has {len(matching)} conditions for {state}")
            energies.append(matching[0])
        ports[argument[0]] = {"energies": energies, "groups": groups}
    if not ports:
        raise InputError(f"{path}: no clock pin with internal power")
    return cell, float(leakage.group(1)) * 1e-6, ports


def read_instances(path):
    """{instance: (cell, total mW)} of the SRAM macros in sign-off's power table."""
    found = {}
    blocks = set()
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: columns not read")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: line not read")
        if fields[1].startswith("RM_"):
            found[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        elif fields[1].startswith("mda3_"):
            blocks.add(fields[0])
    return found, blocks


def read_activity(path, instances):
    """{instance: {pin: (transitions per second, duty)}} of the SRAM pins in sign-off's activity."""
    wanted = {f"{instance}.{port}_{pin}": (instance, f"{port}_{pin}")
              for instance in instances for port in "AB" for pin in ("CLK",) + ENABLES}
    found = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        if not match:
            raise InputError(f"{path}: line not read: {line}")
        name = match.group(1).replace("\\", "")
        if name in wanted:
            instance, pin = wanted[name]
            found.setdefault(instance, {})[pin] = (float(match.group(2)), float(match.group(3)))
    return found


def product_power(groups, activity, port):
    """mW of a clock pin's conditions with every enable taken as independent of the others, at its duty."""
    rate = activity[f"{port}_CLK"][0] / 2
    total = 0.0
    for condition, energy in groups:
        probability = 1.0
        for negated, pin in re.findall(r"(!?)\s*\w_(MEN|WEN|REN)\b", condition):
            duty = activity[f"{port}_{pin}"][1]
            probability *= 1 - duty if negated else duty
        if "|" in condition:
            raise InputError(f"condition with an OR not modelled: {condition}")
        total += energy * 1e-12 * rate * probability * 1e3
    return total


def report(args):
    counts, end_ns = read_counts(args.counts)
    cells = {}
    for path in args.liberty:
        cell, leakage, ports = read_liberty(path)
        cells[cell] = (leakage, ports)
    signoff = pathlib.Path(args.signoff)
    run = json.loads((signoff / "report.json").read_text())
    power = run["checks"].get("power", {})
    if power.get("status") != "pass" or "workload_ns" not in run["figures"]:
        raise InputError(f"{signoff}/report.json: no passed power check")
    totals = [item["text"] for item in power["items"] if item["name"] == "total"]
    corner = re.search(r", corner (\S+)$", totals[0]) if totals else None
    if not corner:
        raise InputError(f"{signoff}/report.json: the power check names no corner")
    workload_ns = run["figures"]["workload_ns"]
    if abs(workload_ns - end_ns) > 1e-3 * workload_ns:
        raise InputError(f"the counted run lasted {end_ns:.1f} ns and sign-off's workload {workload_ns:.1f} ns: not the same run")
    instances, blocks = read_instances(signoff / "power" / "instances.tsv")
    if missing := sorted(instances.keys() - counts.keys()):
        raise InputError(f"SRAMs of sign-off's power table that were not counted: {missing}")

    # A hardened partition counts at its own run's figure, so its SRAMs are
    # only shown here, on this level's workload
    inside = {}
    for instance in sorted(counts.keys() - instances.keys()):
        block = instance.split(".", 1)[0]
        if block not in blocks:
            raise InputError(f"{instance} was counted but is not in sign-off's power table")
        inside.setdefault(block, []).append(instance)
    activity = read_activity(signoff / "activity" / "activity.tcl", instances)

    def from_counts(instance, cell):
        """Edges, unknown edges, reads, writes, ports' Liberty and mW of one SRAM from its counts."""
        if cell not in cells:
            raise InputError(f"no Liberty given for {cell}")
        leakage_mw, ports = cells[cell]
        if counts[instance].keys() != ports.keys():
            raise InputError(f"{instance}: ports counted {sorted(counts[instance])}, in Liberty {sorted(ports)}")
        energy_pj = 0.0
        reads = writes = edges = unknown = 0
        for port, states in counts[instance].items():
            unknown += states[0]
            edges += sum(states)
            for index, count in enumerate(states[1:]):
                men, wen, ren = (index >> 2) & 1, (index >> 1) & 1, index & 1
                reads += count * (men and ren)
                writes += count * (men and wen)
                energy_pj += count * ports[port]["energies"][index]
        return edges, unknown, reads, writes, ports, energy_pj / end_ns + leakage_mw

    rows = []
    for instance in sorted(instances):
        cell, signoff_mw = instances[instance]
        edges, unknown, reads, writes, ports, estimate_mw = from_counts(instance, cell)
        product_mw = cells[cell][0]
        for port in ports:
            pins = activity.get(instance, {})
            needed = [f"{port}_{pin}" for pin in ("CLK",) + ENABLES]
            if missing := [pin for pin in needed if pin not in pins]:
                raise InputError(f"{instance}: sign-off's activity lacks {', '.join(missing)}")
            product_mw += product_power(ports[port]["groups"], pins, port)
        rows.append((instance, cell, edges, unknown, reads, writes, estimate_mw, product_mw, signoff_mw))

    name = f"{'instance':46} {'edges':>7} {'reads':>7} {'writes':>7} {'counts mW':>10} {'duty mW':>9} {'sign-off':>9} {'/counts':>8} {'/duty':>7}"
    print(f"corner {corner.group(1)}, workload {end_ns:.1f} ns ({args.counts})")
    print(name)
    totals = [0.0, 0.0, 0.0]
    for instance, cell, edges, unknown, reads, writes, estimate_mw, product_mw, signoff_mw in rows:
        print(f"{instance:46} {edges:7d} {reads:7d} {writes:7d} {estimate_mw:10.3f} {product_mw:9.3f} {signoff_mw:9.3f}"
              f" {signoff_mw / estimate_mw:8.3f} {signoff_mw / product_mw:7.3f}")
        if unknown:
            print(f"  {unknown} edges with an unknown enable, counted as idle")
        totals = [total + value for total, value in zip(totals, (estimate_mw, product_mw, signoff_mw))]
    print(f"{'all':46} {'':7} {'':7} {'':7} {totals[0]:10.3f} {totals[1]:9.3f} {totals[2]:9.3f}"
          f" {totals[2] / totals[0]:8.3f} {totals[2] / totals[1]:7.3f}")

    # Inside a partition the macro is known by its ports alone
    for block, names in inside.items():
        total = 0.0
        for name in names:
            fitting = [cell for cell in cells if cells[cell][1].keys() == counts[name].keys()]
            if len(fitting) != 1:
                raise InputError(f"{name}: {len(fitting)} of the given macros have its ports")
            total += from_counts(name, fitting[0])[5]
        print(f"{block}: {len(names)} SRAMs inside, {total:.3f} mW from their counts on this workload"
              " (sign-off counts the partition at its own run's figure)")

    # Which model sign-off follows, over the SRAMs that carry at least 1% of
    # its SRAM power; the pins' own energies, which neither model holds, are
    # most of what the idle ones draw
    large = [row for row in rows if row[8] >= 0.01 * totals[2]]
    for label, column in (("access counts", 6), ("product of enable duties", 7)):
        worst = max(large, key=lambda row: abs(row[8] / row[column] - 1))
        print(f"sign-off against {label}: total {100 * (totals[2] / totals[column - 6] - 1):+.1f}%,"
              f" worst {100 * (worst[8] / worst[column] - 1):+.1f}% ({worst[0]}) of {len(large)} SRAMs above 1%")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("workload", help="the bench top, then the simulator's arguments of the power workload")
    files.add_argument("design")
    files.add_argument("--arguments", help="write the arguments to this file and print only the bench top")
    compare = commands.add_parser("report", help="SRAM power by instance from the counts, beside sign-off's")
    compare.add_argument("--counts", required=True, help="the counted simulation's log")
    compare.add_argument("--liberty", action="append", required=True, help="a macro's Liberty at the corner")
    compare.add_argument("--signoff", required=True, help="sign-off's folder of the level's power run")
    args = parser.parse_args()
    try:
        if args.command == "workload":
            top, lines = workload(args.design)
            if args.arguments:
                pathlib.Path(args.arguments).write_text("\n".join(lines) + "\n")
                print(top)
            else:
                print("\n".join([top] + lines))
            return 0
        return report(args)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"sram_power: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
