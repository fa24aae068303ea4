#!/usr/bin/env python3
"""Ground feeds of the MDA3 top's south row, counted from its DEF.

A ground strap column is a VSS TopMetal1 strap above a partition. It is fed
when a VSS TopMetal1 shape that crosses the south row's VSS rail, with a via
on the rail, stands within the reach of its centre. Exits 1 when a column
is unfed or the DEF lacks what the count needs.
"""
import argparse
import re
import sys


def read_size(lef_path, macro):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        raise ValueError(f"{lef_path}: no SIZE of {macro}")
    return float(match.group(1)), float(match.group(2))


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return text[start.end():end.start()]


def special_shapes(text, net):
    """Boxes and vias of one special net, in microns"""
    body = None
    for entry in section(text, "SPECIALNETS").split(";"):
        if re.match(r"\s*-\s+%s\s" % re.escape(net), entry):
            body = entry
            break
    if body is None:
        raise ValueError(f"special net {net} not found")
    boxes, vias = [], []
    for piece in re.split(r"\+\s+ROUTED|\bNEW\b", body)[1:]:
        head = re.match(r"\s*(\S+)\s+(\d+)", piece)
        if not head:
            raise ValueError(f"wire of {net} not read: {piece.strip()[:80]}")
        layer, width = head.group(1), int(head.group(2))
        shape = re.search(r"\+\s+SHAPE\s+(\S+)", piece)
        kind = shape.group(1) if shape else ""
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        tail = piece[piece.rfind(")") + 1:].split()
        if len(points) == 1 and tail:
            x, y = int(points[0][0]), int(points[0][1])
            vias.append((layer, tail[0], x / 1000, y / 1000))
            continue
        if len(points) != 2:
            continue
        (x1, y1), (x2, y2) = points
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = width / 2
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        boxes.append((layer, kind, tuple(v / 1000 for v in box)))
    return boxes, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--partition", default="mda3_channel")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a column's centre")
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
        width, height = read_size(args.lef, args.partition)
        partitions = []
        for name, x, y, orient in re.findall(
                r"-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)" % args.partition,
                section(text, "COMPONENTS")):
            partitions.append((name, int(x) / 1000, int(y) / 1000, orient))
        if not partitions:
            raise ValueError(f"no {args.partition} instance placed")
        bottom = min(p[2] for p in partitions)
        top = max(p[2] for p in partitions) + height
        boxes, vias = special_shapes(text, "VSS")
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1

    rails = [box for layer, kind, box in boxes if layer == "Metal1" and box[3] < bottom]
    if not rails:
        print("error: no VSS rail on Metal1 below the partitions")
        return 1
    rail = max(rails, key=lambda box: box[2] - box[0])
    rail_y = (rail[1] + rail[3]) / 2

    feeds = []
    for layer, kind, box in boxes:
        if layer != "TopMetal1" or box[1] > rail[1] or box[3] < rail[3]:
            continue
        if any(abs(y - rail_y) < 0.01 and box[0] <= x <= box[2] for _, _, x, y in vias):
            feeds.append(box)
    feeds.sort()

    columns = []
    for layer, kind, box in boxes:
        if layer != "TopMetal1" or box[1] < top or box[3] - box[1] <= box[2] - box[0]:
            continue
        centre = (box[0] + box[2]) / 2
        for name, x, y, orient in partitions:
            if x <= centre <= x + width:
                columns.append((name, centre))
    columns = sorted(set(columns), key=lambda column: column[1])
    if not columns:
        print("error: no VSS TopMetal1 strap above the partitions")
        return 1

    print(f"south row VSS rail at y = {rail_y:.2f} um, partitions {bottom:.2f} to {top:.2f} um, reach {args.reach:.1f} um")
    print(f"{'position':<9} {'columns':>7} {'fed':>5} {'unfed':>5}  feeds  unfed columns (um)")
    unfed_all = 0
    for name, x, y, orient in sorted(partitions, key=lambda p: p[1]):
        mine = [centre for owner, centre in columns if owner == name]
        under = [box for box in feeds if box[2] > x and box[0] < x + width]
        unfed = [centre for centre in mine
                 if not any(abs((box[0] + box[2]) / 2 - centre) <= args.reach for box in feeds)]
        unfed_all += len(unfed)
        listed = " ".join(f"{centre:.2f}" for centre in unfed) or "-"
        print(f"{name:<9} {len(mine):>7} {len(mine) - len(unfed):>5} {len(unfed):>5}  {len(under):>5}  {listed}")

    left, right = min(p[1] for p in partitions), max(p[1] for p in partitions) + width
    centres = [(box[0] + box[2]) / 2 for box in feeds]
    spans = [b - a for a, b in zip(centres, centres[1:]) if b > left and a < right]
    print(f"columns {len(columns)}, fed {len(columns) - unfed_all}, unfed {unfed_all}; "
          f"feeds on the rail {len(feeds)}, widest unfed run under the partitions {max(spans):.1f} um")
    if unfed_all:
        print(f"FAIL: {unfed_all} ground columns without a feed within {args.reach:.1f} um")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
