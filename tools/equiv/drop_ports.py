#!/usr/bin/env python3
"""Copy of a netlist whose top module has lost some output ports.

The ports' nets stay as wires, so whatever drove them is still there.
Usage: drop_ports.py NETLIST COPY TOP PORT...
"""
import re
import sys


def main():
    source, copy, top, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r'^module\s+' + re.escape(top) + r'\s*\(', text, re.M)
    if not header:
        sys.exit(f'{source}: no module {top}')
    end = text.index(');', header.end())
    names = [name.strip() for name in text[header.end():end].split(',')]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f'{source}: {top} has no port {" ".join(missing)}')
    kept = ',\n    '.join(name for name in names if name not in ports)
    text = text[:header.end()] + kept + text[end:]

    # Declarations as wires, inside the top module only
    body_end = text.index('endmodule', header.end())
    body = text[header.end():body_end]
    for port in ports:
        declaration = re.compile(r'^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?' + re.escape(port) + r'\s*;)', re.M)
        body, count = declaration.subn(r'\1wire\2', body, count=1)
        if count != 1:
            sys.exit(f'{source}: no output declaration of {port} in {top}')
    open(copy, 'w').write(text[:header.end()] + body + text[body_end:])


if __name__ == '__main__':
    main()
