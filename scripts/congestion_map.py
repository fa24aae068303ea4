#!/usr/bin/env python3
"""Picture of the global router's congestion report over a level's outline and macros."""
import argparse
import re
import struct
import zlib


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


def read_def(path, sizes):
    units = 1000.0
    die = None
    blocks = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        found = re.match(r"\s*-\s+\S+\s+(\S+).*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if found and found.group(1) in sizes:
            width, height = sizes[found.group(1)]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(2)) / units, int(found.group(3)) / units
            blocks.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, blocks


def read_report(path):
    cells = []
    congestion = 0
    for line in open(path):
        found = re.search(r"congestion:(-?\d+)", line)
        if found:
            congestion = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            cells.append(tuple(float(value) for value in found.groups()) + (congestion,))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um a pixel")
    args = parser.parse_args()

    die, blocks = read_def(args.def_path, macro_sizes(args.lef))
    cells = read_report(args.report)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int((value - origin) / args.scale) for value, origin in zip(box, (die[0], die[1], die[0], die[1])))
        for y in range(max(y0, 0), min(y1 + 1, height)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = bytes(colour)

    for block in blocks:
        fill(block, (200, 200, 200))
    worst = max((cell[4] for cell in cells), default=0)
    for cell in cells:
        share = cell[4] / worst if worst > 0 else 1.0
        fill(cell[:4], (255, int(200 * (1 - share)), 0))
    fill(die, (0, 0, 0), outline=True)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(cells)} gcell edges over the adjusted capacity, worst congestion {worst}, "
          f"{len(blocks)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
