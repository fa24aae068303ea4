#!/usr/bin/env python3
"""DC electromigration of the supply grid against the technology LEF's limits."""

import argparse
import csv
import glob
import os
import re
import sys
from collections import Counter, defaultdict

BUCKET = 5000
TOLERANCE = 1
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
GRID = "grid"
# Below a nanoampere a macro pin carries only the solver's rounding (about
# 1e-15 A), not a load
NO_LOAD_MA = 1e-6
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


class CheckError(Exception):
    pass


# LEF words

class Stream:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.split("#", 1)[0]
                self.words.extend((number, word) for word in re.findall(r'"[^"]*"|\S+', line))
        self.position = 0

    def more(self):
        return self.position < len(self.words)

    def peek(self):
        return self.words[self.position][1] if self.more() else None

    def next(self):
        if not self.more():
            raise CheckError(f"{self.path}: ends early")
        self.position += 1
        return self.words[self.position - 1][1]

    def where(self):
        return f"{self.path}:{self.words[max(self.position - 1, 0)][0]}"

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        if not words:
            raise CheckError(f"{self.where()}: empty statement")
        return words

    def skip_to_end(self, name):
        while not (self.next().upper() == "END" and self.peek() == name):
            pass
        self.next()


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def microns(words, units):
    return [round(float(word) * units) for word in words]


# Technology LEF: layer order, DC limits, fixed vias

class Technology:
    def __init__(self, path):
        self.path = path
        self.layers = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        self.units = 100
        stream = Stream(path)
        while stream.more():
            word = stream.next().upper()
            if word == "UNITS":
                self.read_units(stream)
            elif word == "LAYER":
                self.read_layer(stream)
            elif word == "VIA":
                name = stream.next()
                self.vias[name] = read_lef_via(stream, name, self.units)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
                stream.skip_to_end(stream.next())
            elif word in ("PROPERTYDEFINITIONS", "SPACING"):
                stream.skip_to_end(word)
            elif word == "END":
                stream.next()
            else:
                stream.position -= 1
                stream.statement()

    def read_units(self, stream):
        while stream.peek() != "END":
            words = stream.statement()
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(words[2])
            elif words[0] == "CURRENT" and words[1] != "MILLIAMPS":
                raise CheckError(f"{stream.where()}: current unit {words[1]} is not read")
        stream.next()
        stream.next()

    def read_layer(self, stream):
        name = stream.next()
        self.layers.append(name)
        while stream.peek() != "END":
            words = stream.statement()
            if words[0] == "TYPE":
                self.kind[name] = words[1]
            elif words[0] in ("DCCURRENTDENSITY", "CURRENTDEN"):
                self.limit[name] = self.read_limit(stream, name, words)
        stream.next()
        if stream.next() != name:
            raise CheckError(f"{stream.where()}: layer {name} does not end with its name")

    def read_limit(self, stream, layer, words):
        # One value, or a table over wire width or cut area
        if words[0] != "DCCURRENTDENSITY" or len(words) < 3 or words[1] != "AVERAGE":
            raise CheckError(f"{stream.where()}: limit of {layer} not read: {' '.join(words)}")
        if len(words) == 3:
            return [(0.0, float(words[2]))]
        if words[2] not in ("WIDTH", "CUTAREA"):
            raise CheckError(f"{stream.where()}: limit of {layer} not read: {' '.join(words)}")
        keys = [float(word) for word in words[3:]]
        entries = stream.statement()
        if entries[0] != "TABLEENTRIES" or len(entries) - 1 != len(keys) or not keys:
            raise CheckError(f"{stream.where()}: TABLEENTRIES of {layer} do not match its {words[2]} list")
        return list(zip(keys, [float(word) for word in entries[1:]]))

    def metals_of(self, cut):
        index = self.layers.index(cut)
        below = [layer for layer in self.layers[:index] if self.kind.get(layer) == "ROUTING"]
        above = [layer for layer in self.layers[index + 1:] if self.kind.get(layer) == "ROUTING"]
        if not below or not above:
            raise CheckError(f"cut layer {cut} lacks a routing layer below or above")
        return below[-1], above[0]

    def cut_between(self, lower, upper):
        for layer in self.layers[self.layers.index(lower) + 1:self.layers.index(upper)]:
            if self.kind.get(layer) == "CUT":
                return layer
        return None


def lookup(table, key):
    # Entry of the largest tabulated width or area not above the shape's.
    # A shape below the table's first entry has no limit, and fails.
    value = None
    for bound, entry in table:
        if key + 1e-9 >= bound:
            value = entry
    return value


def read_lef_via(stream, name, units):
    rects = defaultdict(list)
    layer = None
    while stream.peek().upper() != "END":
        words = stream.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rects[layer].append(normal(*microns(words[1:5], units)))
        elif words[0] in ("POLYGON", "VIARULE"):
            raise CheckError(f"{stream.where()}: via {name} in {words[0]} form is not read")
    stream.next()
    stream.next()
    return rects


# Cell and macro LEFs: size, origin, class and supply pin shapes

def read_macros(path, units, macros):
    stream = Stream(path)
    while stream.more():
        word = stream.next().upper()
        if word == "MACRO":
            name = stream.next()
            macros[name] = read_macro(stream, name, units)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            stream.skip_to_end(word)
        elif word in ("SITE", "VIA", "VIARULE"):
            stream.skip_to_end(stream.next())
        elif word == "END":
            stream.next()
        else:
            stream.position -= 1
            stream.statement()


def read_macro(stream, name, units):
    macro = {"size": None, "origin": (0, 0), "pins": {}, "class": ""}
    while stream.peek() != "END":
        if stream.peek() == "PIN":
            stream.next()
            pin = stream.next()
            use, rects = read_pin(stream, pin, units)
            if use in ("POWER", "GROUND"):
                macro["pins"][pin] = rects
        elif stream.peek() == "OBS":
            while stream.next() != "END":
                pass
        else:
            words = stream.statement()
            if words[0] == "SIZE":
                macro["size"] = tuple(microns([words[1], words[3]], units))
            elif words[0] == "ORIGIN":
                macro["origin"] = tuple(microns(words[1:3], units))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
    stream.next()
    if stream.next() != name or macro["size"] is None:
        raise CheckError(f"{stream.where()}: macro {name} not read")
    return macro


def read_pin(stream, pin, units):
    use = None
    rects = []
    layer = None
    while True:
        word = stream.peek()
        if word == "END":
            stream.next()
            if stream.peek() == pin:
                stream.next()
                return use, rects
        elif word == "PORT":
            stream.next()
        else:
            words = stream.statement()
            if words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                rects.append((layer, normal(*microns(values[:4], units))))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                rects.append((None, words[0]))
    return use, rects


def place(rect, orient, size, location):
    # DEF orientations of an instance, about its placed bounding box
    width, height = size
    moves = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "E": lambda x, y: (y, width - x),
        "W": lambda x, y: (height - y, x),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (height - y, width - x),
    }
    ax, ay = moves[orient](rect[0], rect[1])
    bx, by = moves[orient](rect[2], rect[3])
    return normal(ax + location[0], ay + location[1], bx + location[0], by + location[1])


def turn(x, y, orient):
    # DEF orientations of a pin, about its placement point
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


# DEF: via definitions, components, supply pins and special nets

def section(text, name, path):
    match = re.search(rf"^\s*{name} \d+ ;\s*$(.*?)^\s*END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def entries(body):
    # Statements of a section, with parentheses split off as words
    for entry in body.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            if words[0] != "-":
                raise CheckError(f"statement not read: {' '.join(words[:12])}")
            yield words


def numbers_in(words):
    return [int(word) for word in words if word not in "()"]


class Design:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        with open(path) as file:
            text = file.read()
        match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(match.group(1))
        self.vias = {}
        self.cuts = {}
        for name, rects in technology.vias.items():
            self.vias[name] = {layer: [tuple(v * self.units // technology.units for v in rect) for rect in layer_rects]
                               for layer, layer_rects in rects.items()}
            self.cuts[name] = self.count_cuts(name)
        if re.search(r"^\s*VIAS \d+ ;", text, re.M):
            self.read_vias(section(text, "VIAS", path))
        self.components = self.read_components(section(text, "COMPONENTS", path))
        self.nets = {}
        self.read_specialnets(section(text, "SPECIALNETS", path))
        self.pin_shapes = defaultdict(list)
        self.read_pins(section(text, "PINS", path))

    def count_cuts(self, name):
        cuts = [layer for layer in self.vias[name] if self.technology.kind.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise CheckError(f"via {name} has no single cut layer")
        rects = self.vias[name][cuts[0]]
        area = (rects[0][2] - rects[0][0]) * (rects[0][3] - rects[0][1]) / self.units ** 2
        return cuts[0], len(rects), area

    def read_vias(self, body):
        for words in entries(body):
            name = words[1]
            fields = defaultdict(list)
            position = 2
            while position < len(words):
                if words[position] != "+":
                    raise CheckError(f"{self.path}: via {name}: '{words[position]}' not read")
                key = words[position + 1]
                position += 2
                start = position
                while position < len(words) and words[position] != "+":
                    position += 1
                fields[key].append(words[start:position])
            if "VIARULE" in fields:
                self.vias[name], self.cuts[name] = generated_via(name, fields, self.units)
            elif set(fields) == {"RECT"}:
                rects = defaultdict(list)
                for values in fields["RECT"]:
                    rects[values[0]].append(normal(*numbers_in(values[1:])[:4]))
                self.vias[name] = rects
                self.cuts[name] = self.count_cuts(name)
            else:
                raise CheckError(f"{self.path}: via {name} with {', '.join(sorted(fields))} is not read")

    def read_components(self, body):
        components = []
        for words in entries(body):
            for index, word in enumerate(words):
                if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                    if orient not in ORIENTS:
                        raise CheckError(f"{self.path}: {words[1]} has orientation {orient}")
                    components.append((words[1], words[2], (x, y), orient))
                    break
            else:
                raise CheckError(f"{self.path}: component {words[1]} is not placed")
        return components

    def read_specialnets(self, body):
        for words in entries(body):
            name = words[1]
            net = {"use": None, "pins": [], "wires": [], "vias": []}
            self.nets[name] = net
            position = 2
            while position < len(words) and words[position] == "(":
                close = words.index(")", position)
                net["pins"].append(tuple(words[position + 1:close]))
                position = close + 1
            self.read_wiring(name, net, words[position:])

    def read_wiring(self, name, net, words):
        layer = width = shape = None
        points = []
        position = 0

        def finish():
            if layer is not None and len(points) > 1:
                self.add_path(net, layer, width, points, shape)

        while position < len(words):
            word = words[position]
            if word == "NEW" or (word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD")):
                finish()
                position += 1 if word == "NEW" else 2
                if word == "+" and words[position - 1] == "SHIELD":
                    position += 1
                layer, width, shape = words[position], int(words[position + 1]), "WIRE"
                points = []
                position += 2
            elif word == "+":
                key = words[position + 1]
                position += 2
                if key == "SHAPE":
                    shape = words[position]
                    position += 1
                elif key == "USE":
                    net["use"] = words[position]
                    position += 1
                elif key in ("MASK", "VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP"):
                    position += 1
                elif key == "RECT":
                    finish()
                    layer = None
                    net["wires"].append((words[position], normal(*numbers_in(words[position + 1:position + 9])[:4]),
                                         shape or "RECT"))
                    position += 9
                else:
                    raise CheckError(f"{self.path}: special net {name} has +{key}, which is not read")
            elif word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                last = points[-1] if points else (None, None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                position = close + 1
            elif layer is not None and points:
                if word not in self.vias:
                    raise CheckError(f"{self.path}: special net {name} uses via {word}, which is not defined")
                if position + 1 < len(words) and words[position + 1] in ORIENTS:
                    if words[position + 1] != "N":
                        raise CheckError(f"{self.path}: via {word} turned {words[position + 1]} is not read")
                    position += 1
                net["vias"].append((word, points[-1][0], points[-1][1]))
                finish()
                points = points[-1:]
                position += 1
            else:
                raise CheckError(f"{self.path}: special net {name}: '{word}' not read")
        finish()

    def add_path(self, net, layer, width, points, shape):
        # Ends flush with the points, as the database writes its stripes,
        # save where two legs of one path meet
        half = width // 2
        last = len(points) - 2
        for index in range(len(points) - 1):
            (x0, y0, e0), (x1, y1, e1) = points[index], points[index + 1]
            if x0 != x1 and y0 != y1:
                raise CheckError(f"{self.path}: diagonal special wire on {layer}")
            start = e0 if e0 is not None else (half if index > 0 else 0)
            end = e1 if e1 is not None else (half if index < last else 0)
            if (x0, y0) > (x1, y1):
                x0, y0, x1, y1, start, end = x1, y1, x0, y0, end, start
            if x0 == x1:
                rect = (x0 - half, y0 - start, x0 + half, y1 + end)
            else:
                rect = (x0 - start, y0 - half, x1 + end, y0 + half)
            net["wires"].append((layer, rect, shape))

    def read_pins(self, body):
        for words in entries(body):
            if "SPECIAL" not in words:
                continue
            if "NET" not in words:
                raise CheckError(f"{self.path}: supply pin {words[1]} names no net")
            net = words[words.index("NET") + 1]
            ports = [[]]
            places = [None]
            position = 2
            while position < len(words):
                if words[position] != "+":
                    position += 1
                    continue
                key = words[position + 1]
                if key == "PORT":
                    if ports[-1]:
                        ports.append([])
                        places.append(None)
                elif key == "LAYER":
                    tail = words[position + 3:]
                    if tail[0] == "MASK" or tail[0] == "SPACING" or tail[0] == "DESIGNRULEWIDTH":
                        raise CheckError(f"{self.path}: pin {words[1]}: LAYER {tail[0]} is not read")
                    ports[-1].append((words[position + 2], numbers_in(tail[:8])[:4]))
                elif key in ("PLACED", "FIXED", "COVER"):
                    places[-1] = (int(words[position + 3]), int(words[position + 4]), words[position + 6])
                elif key in ("POLYGON", "VIA"):
                    raise CheckError(f"{self.path}: pin {words[1]} has +{key}, which is not read")
                position += 2
            for rects, placed in zip(ports, places):
                if rects and placed is None:
                    raise CheckError(f"{self.path}: supply pin {words[1]} is not placed")
                for layer, (x0, y0, x1, y1) in rects:
                    px, py, orient = placed
                    ax, ay = turn(x0, y0, orient)
                    bx, by = turn(x1, y1, orient)
                    self.pin_shapes[net].append((layer, normal(ax + px, ay + py, bx + px, by + py), "BLOCK PIN"))


def generated_via(name, fields, units):
    # A cut array with metal enclosing it below and above
    known = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
    if set(fields) - known:
        raise CheckError(f"via {name} has {', '.join(sorted(set(fields) - known))}, which is not read")
    cut_x, cut_y = [int(word) for word in fields["CUTSIZE"][0]]
    bottom, cut, top = fields["LAYERS"][0]
    space_x, space_y = [int(word) for word in fields["CUTSPACING"][0]]
    below_x, below_y, above_x, above_y = [int(word) for word in fields["ENCLOSURE"][0]]
    rows, columns = [int(word) for word in fields["ROWCOL"][0]] if "ROWCOL" in fields else (1, 1)
    origin_x, origin_y = [int(word) for word in fields["ORIGIN"][0]] if "ORIGIN" in fields else (0, 0)
    offsets = [int(word) for word in fields["OFFSET"][0]] if "OFFSET" in fields else [0, 0, 0, 0]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x0, y0 = origin_x - width // 2, origin_y - height // 2
    rects = {
        cut: [(x0, y0, x0 + width, y0 + height)],
        bottom: [(x0 - below_x + offsets[0], y0 - below_y + offsets[1],
                  x0 + width + below_x + offsets[0], y0 + height + below_y + offsets[1])],
        top: [(x0 - above_x + offsets[2], y0 - above_y + offsets[3],
               x0 + width + above_x + offsets[2], y0 + height + above_y + offsets[3])],
    }
    return rects, (cut, rows * columns, cut_x * cut_y / units ** 2)


# Shapes of one net, by layer in buckets

class Shapes:
    def __init__(self):
        self.rects = []
        self.buckets = defaultdict(list)

    def add(self, layer, rect, kind, owner=None):
        self.rects.append((layer, rect, kind, owner))
        for key in bucket_keys(rect):
            self.buckets[(layer,) + key].append(len(self.rects) - 1)

    def at(self, layer, x, y):
        return [index for index in self.buckets.get((layer, x // BUCKET, y // BUCKET), ())
                if inside(self.rects[index][1], x, y)]


def bucket_keys(rect):
    for bx in range((rect[0] - TOLERANCE) // BUCKET, (rect[2] + TOLERANCE) // BUCKET + 1):
        for by in range((rect[1] - TOLERANCE) // BUCKET, (rect[3] + TOLERANCE) // BUCKET + 1):
            yield bx, by


def inside(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def width_of(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def part_of(kind):
    return {"CELL PIN": "cell pins", "MACRO PIN": "macro pins"}.get(kind, GRID)


class Net:
    def __init__(self, design, macros, name):
        self.technology = design.technology
        self.shapes = Shapes()
        self.macros = {}
        self.vias = defaultdict(list)
        self.via_buckets = defaultdict(lambda: defaultdict(list))
        net = design.nets[name]
        for layer, rect, kind in net["wires"] + design.pin_shapes.get(name, []):
            self.shapes.add(layer, rect, kind)
        for via, x, y in net["vias"]:
            cut, count, area = design.cuts[via]
            bottom, top = self.technology.metals_of(cut)
            moved = {layer: [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in rects]
                     for layer, rects in design.vias[via].items()}
            for layer in (bottom, top):
                for rect in moved.get(layer, []):
                    self.shapes.add(layer, rect, "VIA METAL")
            number = len(self.vias[cut])
            self.vias[cut].append((via, moved.get(bottom, []), moved.get(top, []), count, area))
            for rect in moved.get(bottom, []) + moved.get(top, []):
                for key in bucket_keys(rect):
                    self.via_buckets[cut][key].append(number)
        self.add_instance_pins(design, macros, name, net)

    def add_instance_pins(self, design, macros, name, net):
        every = {pin for component, pin in net["pins"] if component == "*"}
        some = defaultdict(set)
        for component, pin in net["pins"]:
            if component not in ("*", "PIN"):
                some[component].add(pin)
        missing = set()
        for instance, master, location, orient in design.components:
            pins = every | some.get(instance, set())
            macro = macros.get(master)
            if macro is None:
                missing.add(master)
                continue
            for pin in pins & set(macro["pins"]):
                kind = "CELL PIN" if macro["class"].startswith("CORE") else "MACRO PIN"
                ox, oy = macro["origin"]
                for layer, rect in macro["pins"][pin]:
                    if layer is None:
                        raise CheckError(f"{master} pin {pin} has a {rect}, which is not read")
                    moved = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                    self.shapes.add(layer, place(moved, orient, macro["size"], location), kind,
                                    instance if kind == "MACRO PIN" else None)
                if kind == "MACRO PIN":
                    self.macros[instance] = master
        if missing:
            raise CheckError(f"no LEF read for {', '.join(sorted(missing))}")

    def owners(self, layer, rect):
        # Macros whose pin shapes hold all of a via's metal
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        found = set()
        for index in self.shapes.at(layer, x, y):
            pin, owner = self.shapes.rects[index][1], self.shapes.rects[index][3]
            if owner and pin[0] <= rect[0] and pin[1] <= rect[1] and rect[2] <= pin[2] and rect[3] <= pin[3]:
                found.add(owner)
        return found

    def wire(self, layer, x0, y0, x1, y1):
        # The widest shape that holds both nodes carries the segment; else the
        # narrower of two touching shapes that hold one node each
        first = self.shapes.at(layer, x0, y0)
        second = self.shapes.at(layer, x1, y1)
        common = set(first) & set(second)
        if common:
            best = max(common, key=lambda index: width_of(self.shapes.rects[index][1]))
            return (width_of(self.shapes.rects[best][1]), self.shapes.rects[best][2], "one shape holds both nodes",
                    self.shapes.rects[best][3])
        found = None
        for a in first:
            for b in second:
                rect_a, rect_b = self.shapes.rects[a][1], self.shapes.rects[b][1]
                if overlap(rect_a, rect_b):
                    narrow = a if width_of(rect_a) <= width_of(rect_b) else b
                    width = width_of(self.shapes.rects[narrow][1])
                    if found is None or width > found[0]:
                        found = (width, self.shapes.rects[narrow][2], "two touching shapes hold the nodes",
                                 self.shapes.rects[narrow][3])
        return found

    def via(self, cut, low, high, x0, y0, x1, y1):
        # Vias whose metal holds both nodes. The solver may also join a via to
        # a node elsewhere on the shapes that its metal touches, so failing
        # that, vias that hold one node and touch the shapes of the other,
        # then vias that touch the shapes of both. Of several, the one with
        # the fewest cuts carries all the current.
        below = [self.shapes.rects[i][1] for i in self.shapes.at(low, x0, y0)]
        above = [self.shapes.rects[i][1] for i in self.shapes.at(high, x1, y1)]
        buckets = self.via_buckets[cut]
        numbers = set()
        for rect in below + above:
            for key in bucket_keys(rect):
                numbers.update(buckets.get(key, ()))
        tiers = ([], [], [])
        for number in numbers:
            entry = self.vias[cut][number]
            holds_low = any(inside(rect, x0, y0) for rect in entry[1])
            holds_high = any(inside(rect, x1, y1) for rect in entry[2])
            touches_low = holds_low or any(overlap(a, b) for a in entry[1] for b in below)
            touches_high = holds_high or any(overlap(a, b) for a in entry[2] for b in above)
            if holds_low and holds_high:
                tiers[0].append(entry)
            elif (holds_low and touches_high) or (holds_high and touches_low):
                tiers[1].append(entry)
            elif touches_low and touches_high:
                tiers[2].append(entry)
        for tier, found in zip(("via holds both nodes", "via holds one node", "via touches both nodes' shapes"), tiers):
            if found:
                return min(found, key=lambda entry: entry[3]), tier, len(found)
        return None


# Segments against their limits

def judge(path, name, net, technology, units, worst, matches, problems):
    load = {}
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: columns {header} are not the expected {HEADER}")
        for line, row in enumerate(reader, 2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = [round(float(row[i]) * units) for i in (1, 2, 4, 5)]
                # The solver writes amperes; limits are in milliamperes
                current = abs(float(row[6])) * 1000.0
                if len(row) != 7:
                    raise ValueError
            except (ValueError, IndexError):
                problems.append(f"{path}:{line}: not read: {','.join(row)}")
                continue
            if technology.kind.get(layer0) != "ROUTING" or technology.kind.get(layer1) != "ROUTING":
                problems.append(f"{path}:{line}: {layer0} or {layer1} is no routing layer of the LEF")
                continue
            if layer0 == layer1:
                layer = layer0
                found = net.wire(layer, x0, y0, x1, y1)
                if found is None:
                    problems.append(f"{path}:{line}: no {layer} shape holds this segment")
                    continue
                width, kind, how, owner = found
                owners = {owner} - {None}
                micron = width / units
                if layer not in technology.limit:
                    problems.append(f"{path}:{line}: {layer} has no DCCURRENTDENSITY in the LEF")
                    continue
                density = lookup(technology.limit[layer], micron)
                if density is None:
                    problems.append(f"{path}:{line}: {layer} width {micron} um lies below the LEF's table")
                    continue
                limit = density * micron
                size = f"{micron:.3f} um"
            else:
                low, high = sorted((layer0, layer1), key=technology.layers.index)
                if low != layer0:
                    x0, y0, x1, y1 = x1, y1, x0, y0
                layer = technology.cut_between(low, high)
                if layer is None or technology.metals_of(layer) != (low, high):
                    problems.append(f"{path}:{line}: {low} and {high} are not joined by one cut layer")
                    continue
                found = net.via(layer, low, high, x0, y0, x1, y1)
                if found is None:
                    problems.append(f"{path}:{line}: no {layer} via joins this segment's nodes")
                    continue
                (kind, lower, upper, count, area), how, candidates = found
                owners = set()
                for rect in lower:
                    owners |= net.owners(low, rect)
                for rect in upper:
                    owners |= net.owners(high, rect)
                if candidates > 1:
                    how += f" ({candidates} vias)"
                if layer not in technology.limit:
                    problems.append(f"{path}:{line}: {layer} has no DCCURRENTDENSITY in the LEF")
                    continue
                # A cut layer's value is a density in mA per um2 of cut area,
                # as the LEF defines it. The kit's process specification gives
                # about 28 times more for a single Via1, so this reading is the
                # stricter one.
                density = lookup(technology.limit[layer], area)
                if density is None:
                    problems.append(f"{path}:{line}: {layer} cut area {area} um2 lies below the LEF's table")
                    continue
                limit = density * area * count
                size = f"{count} cuts"
            for owner in owners:
                load[owner] = max(load.get(owner, 0.0), current)
            matches[name, how] += 1
            key = (name, layer, part_of(kind))
            entry = worst.setdefault(key, {"segments": 0, "ratio": -1.0})
            entry["segments"] += 1
            ratio = current / limit
            if ratio > entry["ratio"]:
                entry.update(ratio=ratio, current=current, size=size, limit=limit, kind=kind,
                             where=((x0 + x1) / 2 / units, (y0 + y1) / 2 / units))

    # A macro whose pins carry no current has no load in the solver's run, so
    # the grid around it would be judged on too little current
    for instance, master in sorted(net.macros.items()):
        if load.get(instance, 0.0) < NO_LOAD_MA:
            problems.append(f"{path}: macro {instance} ({master}) draws no current, its load is missing")


def cell_lefs(design, given):
    # The flow's views: the platform's LEF, else the kit's SRAM LEF, else a
    # hardened block's own view
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    paths = [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + list(given)
    for master in sorted({component[1] for component in design.components}):
        if master.startswith("sg13g2_"):
            continue
        for candidate in (f"{flow}/platforms/ihp-sg13g2/lef/{master}.lef",
                          f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef",
                          f"build/{master}/views/{master}.lef"):
            if os.path.exists(candidate):
                paths.append(candidate)
                break
    return paths


def check(level, ir, def_path, tech_lef, lefs=()):
    """Table of one level's grid against the LEF's limits: its text, whether it
    fails, and the worst ratio of each net, layer and part."""
    worst = {}
    matches = Counter()
    problems = []
    order = {}
    try:
        technology = Technology(tech_lef)
        order = {layer: index for index, layer in enumerate(technology.layers)}
        design = Design(def_path, technology)
        macros = {}
        for path in cell_lefs(design, lefs):
            read_macros(path, design.units, macros)
        supplies = sorted(name for name, net in design.nets.items() if net["use"] in ("POWER", "GROUND"))
        if not supplies:
            raise CheckError(f"{def_path}: no supply net")
        files = {os.path.basename(path)[:-len(".current.csv")]: path
                 for path in glob.glob(os.path.join(ir, "*.current.csv"))}
        for name in supplies:
            if name not in files:
                problems.append(f"{ir}: no {name}.current.csv")
        for name in sorted(files):
            if name not in supplies:
                problems.append(f"{files[name]}: {name} is no supply net of {def_path}")
                continue
            judge(files[name], name, Net(design, macros, name), technology, design.units, worst, matches, problems)
    except (CheckError, OSError) as error:
        problems.append(str(error))

    lines = [f"DC current density of {level}: {ir} on {def_path}",
             f"limits: DCCURRENTDENSITY AVERAGE of {tech_lef}, in mA per um of width and mA per cut",
             "",
             f"{'net':<5} {'layer':<10} {'part':<10} {'segments':>8} {'worst mA':>9} {'size':>10} "
             f"{'limit mA':>9} {'ratio':>7}  {'at um':<20} on"]
    failed = bool(problems)
    for (net, layer, part), entry in sorted(worst.items(), key=lambda item: (item[0][0], order.get(item[0][1], 0),
                                                                            item[0][2] != GRID, item[0][2])):
        where = f"{entry['where'][0]:.2f}, {entry['where'][1]:.2f}"
        over = entry["ratio"] > 1.0
        failed |= over
        lines.append(f"{net:<5} {layer:<10} {part:<10} {entry['segments']:>8} {entry['current']:>9.4f} "
                     f"{entry['size']:>10} {entry['limit']:>9.3f} {entry['ratio']:>7.4f}  {where:<20} "
                     f"{entry['kind']}{'  OVER' if over else ''}")
    lines.append("")
    for (net, how), count in sorted(matches.items()):
        lines.append(f"{net}: {count:>7} segments, {how}")
    for problem in problems[:20]:
        lines.append(f"error: {problem}")
    if len(problems) > 20:
        lines.append(f"error: {len(problems) - 20} more")
    lines.append(f"current density {'FAIL' if failed else 'PASS'}")
    return "\n".join(lines) + "\n", failed, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--ir", help="folder of NET.current.csv (default build/signoff/LEVEL/ir)")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default build/LEVEL/final/LEVEL.def)")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--lef", action="append", default=[], help="a further cell or macro LEF")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()
    ir = args.ir or f"build/signoff/{args.level}/ir"
    def_path = args.def_path or f"build/{args.level}/final/{args.level}.def"

    text, failed, _ = check(args.level, ir, def_path, args.tech_lef, args.lef)
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as file:
            file.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
