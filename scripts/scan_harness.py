#!/usr/bin/env python3
"""Scan chains of a layout netlist, and the harness of tb/scan_shift_tb.sv.

Each chain is followed from its scan_in bit through buffers, inverters and
the scan data pins of the flops to its scan_out bit, down into the netlists
of partitions where the chain passes through one. A chain that forks, ends
anywhere else or mixes clocks is an error, as is a scan flop on no chain.

Usage: scan_harness.py --top NAME --out FOLDER [--members FILE] NETLIST...
Writes FOLDER/scan_chains.svh (chain count, lengths, clocks, inversions) and
FOLDER/scan_dut.svh (the design under test with every other input at 0), and
with --members each chain's flops in shift order.
"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Cells that pass the scan data or a clock on, by name: (input, output, inverts)
PASS_CELLS = [
    (re.compile(r'sg13g2_buf_\d+$'), 'A', 'X', False),
    (re.compile(r'sg13g2_dlygate\w+$'), 'A', 'X', False),
    (re.compile(r'sg13g2_inv_\d+$'), 'A', 'Y', True),
]
SCAN_FLOP = re.compile(r'sg13g2_sdf\w+$')
CLOCK_GATE = re.compile(r'sg13g2_s?lgcp_\d+$')


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = [token.rstrip() for token in TOKEN.findall(open(path).read())]
        position = 0
        while position < len(tokens):
            if tokens[position] != 'module':
                position += 1
                continue
            module, position = read_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def read_module(tokens, position):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == '(':
        end = tokens.index(')', position)
        module.ports = [token for token in tokens[position + 1:end] if token != ',']
        position = end + 1
    position = expect(tokens, position, ';')
    while tokens[position] != 'endmodule':
        word = tokens[position]
        if word in ('input', 'output', 'inout', 'wire'):
            position = read_declaration(module, tokens, position)
        elif word == 'assign':
            end = tokens.index(';', position)
            equals = tokens.index('=', position)
            module.assigns.append((tokens[position + 1:equals], tokens[equals + 1:end]))
            position = end + 1
        else:
            position = read_instance(module, tokens, position)
    return module, position + 1


def expect(tokens, position, token):
    if tokens[position] != token:
        raise NetlistError(f'expected {token!r}, found {tokens[position]!r}')
    return position + 1


def read_declaration(module, tokens, position):
    kind = tokens[position]
    end = tokens.index(';', position)
    words = tokens[position + 1:end]
    bus = None
    if words and words[0] == '[':
        bus = (int(words[1]), int(words[3]))
        words = words[5:]
    for name in words:
        if name == ',':
            continue
        if bus:
            module.ranges[name] = bus
        if kind != 'wire':
            module.directions[name] = kind
    return end + 1


def read_instance(module, tokens, position):
    cell = tokens[position]
    position += 1
    if tokens[position] == '#':
        position = skip_group(tokens, position + 1)
    name = tokens[position]
    position = expect(tokens, position + 1, '(')
    pins = {}
    while tokens[position] != ')':
        if tokens[position] == ',':
            position += 1
            continue
        position = expect(tokens, position, '.')
        pin = tokens[position]
        position = expect(tokens, position + 1, '(')
        end = closing(tokens, position - 1)
        pins[pin] = tokens[position:end]
        position = end + 1
    position = expect(tokens, position + 1, ';')
    module.instances.append((cell, name, pins))
    return position


def skip_group(tokens, position):
    return closing(tokens, position) + 1


def closing(tokens, position):
    depth = 0
    for index in range(position, len(tokens)):
        if tokens[index] == '(':
            depth += 1
        elif tokens[index] == ')':
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError('unbalanced parentheses')


def expression_bits(module, tokens):
    """Bits of a connection or assign side, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ('{', '}', ','):
            position += 1
        elif "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]))[2:]
            bits += ['1' if bit == '1' else '0' for bit in digits.zfill(int(width))[-int(width):]]
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == '[':
            if tokens[position + 3] == ']':
                bits.append(f'{token}[{tokens[position + 2]}]')
                position += 4
            else:
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits += [f'{token}[{index}]' for index in range(msb, lsb + step, step)]
                position += 6
        else:
            bits += module.bits_of(token)
            position += 1
    return bits


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.views = {}
        self.walks = {}

    def view(self, name):
        """Loads and drivers of every net bit of one module."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        loads = {}
        drivers = {}
        flops = []
        for index, (cell, instance, pins) in enumerate(module.instances):
            sub = self.modules.get(cell)
            for pin, tokens in pins.items():
                bits = expression_bits(module, tokens)
                if not bits:
                    continue
                if sub:
                    pin_bits = sub.bits_of(pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f'{name}: {instance}.{pin} has {len(bits)} bits, {cell} has {len(pin_bits)}')
                    output = sub.directions.get(pin) == 'output'
                else:
                    pin_bits = [pin] * len(bits)
                    output = pin in output_pins(cell)
                for bit, pin_bit in zip(bits, pin_bits):
                    if output:
                        drivers[bit] = (index, pin_bit)
                    else:
                        loads.setdefault(bit, []).append((index, pin_bit))
            if SCAN_FLOP.match(cell):
                flops.append(index)
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                loads.setdefault(source, []).append(('assign', target))
                drivers[target] = ('assign', source)
        self.views[name] = (module, loads, drivers, flops)
        return self.views[name]

    def endpoints(self, name, bit, seen):
        """Scan data pins, partition scan inputs and scan outputs that a net bit reaches."""
        module, loads, _, _ = self.view(name)
        found = []
        if bit in seen:
            return found
        seen.add(bit)
        if bit.split('[')[0] == 'scan_out' and module.directions.get('scan_out') == 'output':
            found.append(('port', bit, False))
        for index, pin in loads.get(bit, []):
            if index == 'assign':
                found += self.endpoints(name, pin, seen)
                continue
            cell, _, pins = module.instances[index]
            if SCAN_FLOP.match(cell) and pin == 'SCD':
                found.append(('flop', index, False))
            elif cell in self.modules and pin.split('[')[0] == 'scan_in':
                found.append(('partition', (index, pin), False))
            else:
                passing = pass_cell(cell)
                if passing and pin == passing[0]:
                    output = expression_bits(module, pins[passing[1]])[0]
                    found += [(kind, where, inverted ^ passing[2])
                              for kind, where, inverted in self.endpoints(name, output, seen)]
        return found

    def walk(self, name, start):
        """Chain from a net bit to an output port: length, inversion, port, clocks, flops."""
        key = (name, start)
        if key in self.walks:
            return self.walks[key]
        module, _, _, _ = self.view(name)
        length = 0
        inverted = False
        clocks = set()
        members = []
        bit = start
        while True:
            found = self.endpoints(name, bit, set())
            if len(found) != 1:
                where = ', '.join(describe(module, item) for item in found) or 'nothing'
                raise NetlistError(f'{name}: the chain from {start} reaches {where} after {length} flops at net {bit}')
            kind, where, flip = found[0]
            inverted ^= flip
            if kind == 'port':
                bit = where
                break
            if kind == 'flop':
                cell, instance, pins = module.instances[where]
                members.append((name, instance))
                clocks.add(self.clock_port(name, expression_bits(module, pins['CLK'])[0]))
                length += 1
                bit = expression_bits(module, pins['Q'])[0]
                continue
            index, pin = where
            cell, instance, pins = module.instances[index]
            inner = self.walk(cell, pin)
            length += inner[0]
            inverted ^= inner[1]
            members += [(f'{instance}/{owner}', flop) for owner, flop in inner[4]]
            sub = self.modules[cell]
            for clock in inner[3]:
                outer = expression_bits(module, pins[clock.split('[')[0]])[sub.bits_of(clock.split('[')[0]).index(clock)]
                clocks.add(self.clock_port(name, outer))
            out_port = inner[2].split('[')[0]
            bit = expression_bits(module, pins[out_port])[sub.bits_of(out_port).index(inner[2])]
        self.walks[key] = (length, inverted, bit, clocks, members)
        return self.walks[key]

    def clock_port(self, name, bit):
        """Input port that a clock pin's net comes from, through buffers and clock gates."""
        module, _, drivers, _ = self.view(name)
        start = bit
        for _ in range(200):
            if module.directions.get(bit.split('[')[0]) == 'input':
                return bit
            if bit not in drivers:
                raise NetlistError(f'{name}: clock net {bit} has no driver')
            index, pin = drivers[bit]
            if index == 'assign':
                bit = pin
                continue
            cell, instance, pins = module.instances[index]
            passing = pass_cell(cell)
            if passing:
                bit = expression_bits(module, pins[passing[0]])[0]
            elif CLOCK_GATE.match(cell):
                bit = expression_bits(module, pins['CLK'])[0]
            else:
                raise NetlistError(f'{name}: the clock at {start} comes from {cell} {instance}')
        raise NetlistError(f'{name}: the clock at {start} passes too many cells')

    def flop_count(self, name):
        module, _, _, flops = self.view(name)
        inner = sum(self.flop_count(cell) for cell, _, _ in module.instances if cell in self.modules)
        return len(flops) + inner


def pass_cell(cell):
    for pattern, source, target, inverts in PASS_CELLS:
        if pattern.match(cell):
            return source, target, inverts
    return None


def output_pins(cell):
    if SCAN_FLOP.match(cell) or re.match(r'sg13g2_df\w+$', cell):
        return ('Q', 'Q_N')
    if CLOCK_GATE.match(cell):
        return ('GCLK',)
    passing = pass_cell(cell)
    if passing:
        return (passing[1],)
    return ('X', 'Y', 'Q', 'L_HI', 'L_LO', 'A_DOUT', 'B_DOUT')


def instance_path(owner, flop):
    # Owners are the top module's name, or partition instances ending in their module
    return '/'.join(owner.split('/')[:-1] + [flop.lstrip('\\')])


def describe(module, item):
    kind, where, _ = item
    if kind == 'port':
        return f'port {where}'
    if kind == 'flop':
        return f'flop {module.instances[where][1]}'
    return f'{module.instances[where[0]][1]}/{where[1]}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--members', help='file for the flops of each chain: chain, position from scan_in, instance')
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    design = Design(read_netlists(arguments.netlists))
    top = design.modules[arguments.top]
    chains = top.bits_of('scan_in')
    lengths, inversions, clocks = [], [], []
    on_chains = set()
    listing = []
    try:
        for chain, scan_in in enumerate(reversed(chains)):
            length, inverted, end, chain_clocks, members = design.walk(top.name, scan_in)
            if end != f'scan_out[{chain}]':
                raise NetlistError(f'chain {chain} from {scan_in} ends at {end}')
            if len(chain_clocks) != 1:
                raise NetlistError(f'chain {chain} takes the clocks {sorted(chain_clocks)}')
            lengths.append(length)
            inversions.append(inverted)
            clocks.append(chain_clocks.pop())
            on_chains.update(members)
            listing += [f'{chain} {position} {instance_path(owner, flop)}' for position, (owner, flop) in enumerate(members, 1)]
        total = design.flop_count(top.name)
        if len(on_chains) != total:
            raise NetlistError(f'{total - len(on_chains)} of {total} scan flops are on no chain')
    except NetlistError as error:
        sys.exit(f'scan chains: {error}')

    for chain, (length, clock) in enumerate(zip(lengths, clocks)):
        print(f'chain {chain}: {length} flops on {clock}{", inverted" if inversions[chain] else ""}')
    print(f'{total} scan flops, all on chains')

    if arguments.members:
        with open(arguments.members, 'w') as file:
            file.write(f'# Generated by scripts/scan_harness.py from {" ".join(arguments.netlists)}\n')
            file.write('# chain, position from scan_in, flop\n')
            file.write('\n'.join(listing) + '\n')

    header = f'// Generated by scripts/scan_harness.py from {" ".join(arguments.netlists)}\n'
    with open(f'{arguments.out}/scan_chains.svh', 'w') as file:
        file.write(header)
        file.write(f'localparam int CHAINS = {len(lengths)};\n')
        file.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        file.write(f"localparam bit CHAIN_ON_ACLK [CHAINS] = '{{{', '.join('1' if clock == 'aclk' else '0' for clock in clocks)}}};\n")
        file.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join('1' if flag else '0' for flag in inversions)}}};\n")

    driven = {'clk': 'clk', 'aclk': 'aclk', 'scan_en': 'scan_en', 'scan_mode': 'scan_mode',
              'scan_in': 'scan_in', 'scan_out': 'scan_out'}
    with open(f'{arguments.out}/scan_dut.svh', 'w') as file:
        file.write(header)
        connections = []
        for port in top.ports:
            if port in driven:
                connections.append(f'.{port}({driven[port]})')
            elif top.directions[port] == 'input':
                connections.append(f".{port}('0)")
            else:
                connections.append(f'.{port}()')
        file.write(f'{top.name} dut (\n  ' + ',\n  '.join(connections) + '\n);\n')


if __name__ == '__main__':
    main()
