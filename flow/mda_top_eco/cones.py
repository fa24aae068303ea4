#!/usr/bin/env python3
"""Fan-in cones of the registers and outputs that a functional change alters.

Compares the patched synthesis (--new) with the netlist of the start layout
(--old) and writes a Tcl file of database edits for the ECO script: the new
registers, the gates of their fan-in cones, and the output ports whose driver
changed. Registers keep their names from synthesis to layout, so a cone ends
at a register or port that the start layout already has; gate and net names
differ and are made anew. The Tcl calls the procedures eco_instance,
eco_connect and eco_port that the ECO script defines.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CELL_LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def output_pins(liberty):
    """Output pins of each cell in a Liberty file."""
    outputs = defaultdict(set)
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs[cell]
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist: ports, instances and their pin nets."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = unescape(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        statement = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*(\..*?)\)\s*;", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
        for cell, name, body in statement.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in connection.findall(body + ")"):
                if net:
                    pins[pin] = unescape(re.sub(r"\s+", "", net) if not net.startswith("\\") else net)
            self.instances[unescape(name)] = (cell, pins)
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"{path}: assign statements are not handled")

    def drivers(self, outputs):
        driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    driver[net] = (name, pin)
        return driver


def upper_nets(path, layers=("TopMetal1", "TopVia1", "TopMetal2", "TopVia2")):
    """Signal nets of a DEF that have wires or vias on the given layers."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    names = []
    for block in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match and any(re.search(rf"\b{layer}\b", block) for layer in layers):
            names.append(match.group(1).replace("\\", ""))
    return names


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_tie(cell):
    return cell.startswith("sg13g2_tie")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", default=CELL_LIBERTY)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="outputs that layout drives, such as the scan outputs")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    new = Netlist(args.new)
    old = Netlist(args.old)
    for name, (cell, _) in list(new.instances.items()) + list(old.instances.items()):
        if cell.startswith("sg13g2_") and cell not in outputs:
            sys.exit(f"{cell} of {name} is not in {args.liberty}")
    new_driver = new.drivers(outputs)
    old_driver = old.drivers(outputs)
    if new.inputs != old.inputs or new.outputs != old.outputs:
        sys.exit("the ports differ between the netlists")

    # Registers that the start layout lacks, and outputs whose driver kind changed
    old_registers = {name for name, (cell, _) in old.instances.items() if is_register(cell)}
    new_registers = {name for name, (cell, _) in new.instances.items() if is_register(cell)}
    added = sorted(new_registers - old_registers)
    if old_registers - new_registers:
        sys.exit(f"registers removed by the change are not handled: {sorted(old_registers - new_registers)[:5]}")

    # Buffers and delay cells, which layout adds, are looked through
    def driver_kind(driver, netlist, net):
        while True:
            if net in netlist.inputs:
                return ("port", net)
            if net not in driver:
                return ("none",)
            name, pin = driver[net]
            cell, pins = netlist.instances[name]
            if not re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
                break
            net = pins["A"]
        if is_register(cell):
            return ("register", name, pin)
        if is_tie(cell):
            return ("tie", cell)
        return ("logic",)

    changed_outputs = []
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        before = driver_kind(old_driver, old, port)
        after = driver_kind(new_driver, new, port)
        if before != after and after != ("logic",):
            changed_outputs.append((port, before, after))
        elif before != after:
            sys.exit(f"output {port} changes from {before} to logic, which is not handled")

    # Cones, from the inputs of each added register back to registers and ports
    copied = {}
    nets = {}
    lines = []
    order = []

    def net_of(net):
        """Tcl net reference for a net of the new netlist."""
        if net in new.inputs:
            return f"[eco_port_source {{{net}}}]"
        driver = new_driver.get(net)
        if driver is None:
            sys.exit(f"net {net} has no driver in the new netlist")
        name, pin = driver
        cell = new.instances[name][0]
        if re.match(r"sg13g2_buf_", cell):
            return net_of(new.instances[name][1]["A"])
        if is_register(cell) and name in old_registers:
            return f"[eco_register_net {{{name}}} {pin}]"
        if name not in copied:
            copy(name)
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
            lines.append(f"eco_net {nets[net]}")
        return f"[eco_find_net {nets[net]}]"

    def copy(name):
        cell, pins = new.instances[name]
        copied[name] = name if is_register(cell) else f"eco_cell_{len(copied)}"
        order.append(name)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in outputs[cell]:
                continue
            if is_register(cell) and pin == "CLK":
                continue
            connections.append((pin, net_of(net)))
        lines.append(f"eco_instance {{{copied[name]}}} {cell}")
        for pin, net in sorted(pins.items()):
            if pin in outputs[cell]:
                if net not in nets:
                    nets[net] = f"eco_net_{len(nets)}"
                    lines.append(f"eco_net {nets[net]}")
                lines.append(f"eco_connect {{{copied[name]}}} {pin} [eco_find_net {nets[net]}]")
        for pin, reference in connections:
            lines.append(f"eco_connect {{{copied[name]}}} {pin} {reference}")

    for name in added:
        cell, pins = new.instances[name]
        if "CLK" not in pins or pins["CLK"] not in new.inputs:
            sys.exit(f"{name}: its clock is not a port")
        copy(name)
        prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
        peers = sorted(other for other in old_registers & new_registers
                       if other.startswith(prefix) and new.instances[other][1].get("CLK") == pins["CLK"])
        if not peers:
            sys.exit(f"{name}: no register of the start layout shares its module and clock")
        lines.append(f"eco_clock {{{name}}} {{{' '.join('{' + peer + '}' for peer in peers)}}}")

    # Outputs that now come from an added register
    for port, before, after in changed_outputs:
        if after[0] != "register" or after[1] not in added:
            sys.exit(f"output {port}: {before} to {after} is not handled")
        lines.append(f"eco_port {{{port}}} [eco_find_net {nets[port]}]")

    upper = upper_nets(args.def_path)
    with open(args.tcl, "w") as file:
        file.write(f"# Generated by flow/mda_top_eco/cones.py from {args.new}, {args.old} and {args.def_path}\n")
        file.write("set eco_upper_nets {" + " ".join("{" + name + "}" for name in upper) + "}\n")
        file.write("\n".join(lines) + "\n")

    cells = defaultdict(int)
    for name in order:
        cells[new.instances[name][0]] += 1
    with open(args.report, "w") as file:
        file.write(f"registers added: {len(added)}\n")
        for name in added:
            file.write(f"  {name}\n")
        file.write(f"outputs changed: {len(changed_outputs)}\n")
        for port, before, after in changed_outputs:
            file.write(f"  {port}: {' '.join(before)} -> {' '.join(after)}\n")
        file.write(f"cells copied: {len(order)}, nets made: {len(nets)}\n")
        file.write(f"start nets on TopMetal1 and TopMetal2: {len(upper)}\n")
        for cell in sorted(cells):
            file.write(f"  {cells[cell]:4d} {cell}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
