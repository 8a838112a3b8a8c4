# Electromigration of the supply grid

import argparse
import math
import os
import sys
import time

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUCKET = 8.0
# The current files print 0.1 nm and the DEF counts whole nm, so points match within 0.6 nm
EPSILON = 0.0006
START = time.monotonic()


class CheckError(Exception):
    pass


def progress(message):
    print(f"check_em: [{time.monotonic() - START:6.1f} s] {message}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                self.words.extend((word, line_number) for word in line.replace(";", " ; ").split())
        self.position = 0

    def __iter__(self):
        return self

    def __next__(self):
        if self.position >= len(self.words):
            raise StopIteration
        self.position += 1
        return self.words[self.position - 1]

    def take(self):
        if self.position >= len(self.words):
            raise CheckError(f"{self.path}: the file ends too early")
        return next(self)[0]

    def peek(self):
        return self.words[self.position][0] if self.position < len(self.words) else None

    def statement(self):
        words = []
        for word, line_number in self:
            if word == ";":
                return words, line_number
            words.append(word)
        raise CheckError(f"{self.path}: the file ends inside a statement")

    def block_end(self, name):
        # An END closes the block only when the block's name follows it
        if self.peek() == name:
            self.position += 1
            return True
        return False

    def skip(self, name):
        for word, _ in self:
            if word == "END" and self.block_end(name):
                return
        raise CheckError(f"{self.path}: no END {name}")


# Technology LEF

class Technology:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.current_unit = None

    def routing(self):
        return [name for name in self.order if self.layers[name]["type"] == "ROUTING"]

    def cut_between(self, lower, upper):
        routing = self.routing()
        if lower not in routing or upper not in routing:
            raise CheckError(f"no cut layers between {lower} and {upper}: not both are routing layers")
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        cuts = [name for name in self.order[low + 1:high] if self.layers[name]["type"] == "CUT"]
        if not cuts:
            raise CheckError(f"the LEF has no cut layer between {lower} and {upper}")
        return cuts


def read_layer(tokens, name, technology):
    layer = {"type": None, "limit": None, "resistance": None}
    for word, line_number in tokens:
        if word == "END" and tokens.block_end(name):
            technology.layers[name] = layer
            technology.order.append(name)
            return
        if word == "TYPE":
            layer["type"] = tokens.take()
        elif word == "RESISTANCE":
            # Ohms per square on a routing layer, ohms per cut on a cut layer
            words, line_number = tokens.statement()
            if words[:1] == ["RPERSQ"]:
                words = words[1:]
            if len(words) != 1:
                raise CheckError(f"{tokens.path}:{line_number}: layer {name} gives its resistance as "
                                 f"'{' '.join(words)}', a form this check does not read")
            layer["resistance"] = number(words[0], f"{tokens.path}:{line_number}")
        elif word == "DCCURRENTDENSITY":
            words, line_number = tokens.statement()
            if words[:1] != ["AVERAGE"]:
                continue
            if len(words) != 2:
                raise CheckError(f"{tokens.path}:{line_number}: layer {name} gives its average DC limit as "
                                 f"'{' '.join(words)}', a form this check does not read")
            layer["limit"] = number(words[1], f"{tokens.path}:{line_number}")
            if layer["limit"] <= 0:
                raise CheckError(f"{tokens.path}:{line_number}: layer {name} has the limit {words[1]}")
    raise CheckError(f"{tokens.path}: layer {name} has no END")


def read_rect(tokens):
    words, line_number = tokens.statement()
    if words[:1] == ["MASK"]:
        words = words[2:]
    if len(words) != 4:
        raise CheckError(f"{tokens.path}:{line_number}: cannot read the rectangle '{' '.join(words)}'")
    return normal(*(number(value, f"{tokens.path}:{line_number}") for value in words))


def read_lef_via(tokens, name):
    shapes = {}
    layer = None
    for word, line_number in tokens:
        if word == "END" and tokens.block_end(name):
            return shapes
        if word == "LAYER":
            layer = tokens.take()
            shapes.setdefault(layer, [])
        elif word == "RECT":
            shapes[layer].append(read_rect(tokens))
        elif word in ("POLYGON", "VIARULE"):
            raise CheckError(f"{tokens.path}:{line_number}: via {name} has a {word}, which this check does not read")
    raise CheckError(f"{tokens.path}: via {name} has no END")


def read_tech_lef(path):
    technology = Technology()
    tokens = Tokens(path)
    for word, _ in tokens:
        upper = word.upper()
        if upper == "UNITS":
            for inner, _ in tokens:
                if inner == "END" and tokens.block_end("UNITS"):
                    break
                if inner == "CURRENT":
                    words, _ = tokens.statement()
                    technology.current_unit = " ".join(words)
        elif upper == "LAYER":
            read_layer(tokens, tokens.take(), technology)
        elif upper == "VIA":
            name = tokens.take()
            technology.vias[name] = read_lef_via(tokens, name)
        elif upper in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            tokens.skip(tokens.take())
        elif upper in ("PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip(upper)
    if not technology.layers:
        raise CheckError(f"{path} defines no layers")
    if technology.current_unit and technology.current_unit.split()[0] != "MILLIAMPS":
        raise CheckError(f"{path} gives currents in {technology.current_unit}, not milliamperes")
    return technology


# Cell and macro LEFs

def read_macro(tokens, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": None}
    for word, line_number in tokens:
        if word == "END" and tokens.block_end(name):
            return macro
        if word == "CLASS":
            macro["class"] = " ".join(tokens.statement()[0])
        elif word in ("SIZE", "ORIGIN"):
            words, line_number = tokens.statement()
            values = [number(value, f"{tokens.path}:{line_number}") for value in words if value != "BY"]
            macro["size" if word == "SIZE" else "origin"] = tuple(values)
        elif word == "PIN":
            pin = tokens.take()
            macro["pins"][pin] = read_pin(tokens, pin, name)
        elif word == "OBS":
            for inner, _ in tokens:
                if inner == "END":
                    break
    raise CheckError(f"{tokens.path}: macro {name} has no END")


def read_pin(tokens, pin, macro):
    shapes = []
    layer = None
    for word, line_number in tokens:
        if word == "END" and tokens.block_end(pin):
            return shapes
        if word == "LAYER":
            layer = tokens.take()
        elif word == "RECT":
            shapes.append((layer, read_rect(tokens)))
        elif word in ("POLYGON", "VIA"):
            raise CheckError(f"{tokens.path}:{line_number}: pin {pin} of {macro} has a {word}, "
                             "which this check does not read")
    raise CheckError(f"{tokens.path}: pin {pin} of {macro} has no END")


def read_cell_lefs(paths):
    macros = {}
    for path in paths:
        tokens = Tokens(path)
        for word, _ in tokens:
            if word == "PROPERTYDEFINITIONS":
                tokens.skip(word)
            elif word == "MACRO":
                name = tokens.take()
                macros[name] = read_macro(tokens, name)
    return macros


# Geometry

def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_point(orient, x, y, width, height):
    # Map a macro point into the placed outline
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "FW":
        return y, x
    return height - y, width - x


def place_rect(rect, orient, origin, size, location):
    x0, y0 = place_point(orient, rect[0] + origin[0], rect[1] + origin[1], *size)
    x1, y1 = place_point(orient, rect[2] + origin[0], rect[3] + origin[1], *size)
    return (min(x0, x1) + location[0], min(y0, y1) + location[1],
            max(x0, x1) + location[0], max(y0, y1) + location[1])


class ShapeIndex:
    def __init__(self):
        self.rects = []
        self.owners = []
        self.buckets = {}

    def add(self, rect, owner):
        position = len(self.rects)
        self.rects.append(rect)
        self.owners.append(owner)
        for ix in range(math.floor(rect[0] / BUCKET), math.floor(rect[2] / BUCKET) + 1):
            for iy in range(math.floor(rect[1] / BUCKET), math.floor(rect[3] / BUCKET) + 1):
                self.buckets.setdefault((ix, iy), []).append(position)

    def near(self, x0, y0, x1, y1):
        found = set()
        for ix in range(math.floor((x0 - EPSILON) / BUCKET), math.floor((x1 + EPSILON) / BUCKET) + 1):
            for iy in range(math.floor((y0 - EPSILON) / BUCKET), math.floor((y1 + EPSILON) / BUCKET) + 1):
                found.update(self.buckets.get((ix, iy), ()))
        return found


# Routed DEF

def def_statements(path, wanted):
    section = None
    words = []
    start = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section is None:
                head = line.split(None, 1)
                if head and head[0] in wanted:
                    section = head[0]
                    yield section, [head[0]] + line.split()[1:], line_number
                    if section == "UNITS":
                        section = None
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section and not words:
                section = None
                continue
            if not words:
                start = line_number
            words.extend(line.split())
            if words and words[-1] == ";":
                yield section, words[:-1], start
                words = []
    if section is not None:
        raise CheckError(f"{path}: the file ends inside the {section} section")


def def_via(words, units, technology, where):
    name = words[1]
    shapes = {}
    rule = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{where}: cannot read '{words[index]}' in via {name}")
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            values = [int(value) / units for value in words[index + 3:index + 11] if value not in "()"]
            shapes.setdefault(layer, []).append(normal(*values))
            index += 11
        elif key == "POLYGON":
            raise CheckError(f"{where}: via {name} has a polygon, which this check does not read")
        elif key == "PATTERN":
            raise CheckError(f"{where}: via {name} has a cut pattern, which this check does not read")
        else:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            rule[key] = words[index + 2:end]
            index = end
    if "VIARULE" in rule:
        bottom, cut, top = rule["LAYERS"]
        cut_width, cut_height = (int(value) / units for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) / units for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) / units for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) / units for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        array_width = columns * cut_width + (columns - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        left, low = origin_x - array_width / 2, origin_y - array_height / 2
        cuts = []
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_width + space_x)
                y = low + row * (cut_height + space_y)
                cuts.append((x, y, x + cut_width, y + cut_height))
        shapes[cut] = cuts
        shapes[bottom] = [(left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                           left + array_width + bottom_x + offsets[0], low + array_height + bottom_y + offsets[1])]
        shapes[top] = [(left - top_x + offsets[2], low - top_y + offsets[3],
                        left + array_width + top_x + offsets[2], low + array_height + top_y + offsets[3])]
    for layer in shapes:
        if layer not in technology.layers:
            raise CheckError(f"{where}: via {name} is on layer {layer}, which the technology LEF lacks")
    return name, shapes


def connections(words, where):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        part = words[index + 1:end]
        if len(part) < 2:
            raise CheckError(f"{where}: cannot read the connection ( {' '.join(part)} )")
        pins.append((part[0], part[1]))
        index = end + 1
    return pins, index


def read_routes(words, index, units, where):
    wires = []
    vias = []
    layer = width = last = None
    shape = "WIRE"
    while index < len(words):
        word = words[index]
        if word in ("+", "NEW"):
            key = words[index + 1]
            if word == "NEW" or key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                start = index + 1 if word == "NEW" else index + 2 + (key == "SHIELD")
                layer, width = words[start], int(words[start + 1]) / units
                last = None
                shape = "WIRE"
                index = start + 2
            elif key == "SHAPE":
                shape = words[index + 2]
                index += 3
            elif key in ("STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                         "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                index += 3
            elif key == "PROPERTY":
                index += 4
            elif key == "RECT":
                values = [int(value) / units for value in words[index + 3:index + 11] if value not in "()"]
                wires.append((words[index + 2], normal(*values), "RECT"))
                index += 11
            else:
                raise CheckError(f"{where}: cannot read '+ {key}' in a special net")
            continue
        if word == "(":
            end = words.index(")", index)
            part = words[index + 1:end]
            x = last[0] if part[0] == "*" else int(part[0]) / units
            y = last[1] if part[1] == "*" else int(part[1]) / units
            point = (x, y, int(part[2]) / units if len(part) > 2 else 0.0)
            if last is not None:
                wires.append((layer, segment_rect(last, point, width, where), shape))
            last = point
            index = end + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if last is None:
            raise CheckError(f"{where}: via {word} comes before any point of its route")
        columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
        if index + 1 < len(words) and words[index + 1] == "DO":
            columns, rows = int(words[index + 2]), int(words[index + 4])
            step_x, step_y = int(words[index + 6]) / units, int(words[index + 7]) / units
            index += 7
        for column in range(columns):
            for row in range(rows):
                vias.append((word, last[0] + column * step_x, last[1] + row * step_y))
        index += 1
    return wires, vias


def segment_rect(first, second, width, where):
    # A special wire ends flush at its points unless the route gives an extension
    half = width / 2
    if first[1] == second[1]:
        low, high = sorted(((first[0], first[2]), (second[0], second[2])))
        return (low[0] - low[1], first[1] - half, high[0] + high[1], first[1] + half)
    if first[0] == second[0]:
        low, high = sorted(((first[1], first[2]), (second[1], second[2])))
        return (first[0] - half, low[0] - low[1], first[0] + half, high[0] + high[1])
    raise CheckError(f"{where}: a special wire runs off the axes from {first[:2]} to {second[:2]}")


class Layout:
    def __init__(self):
        self.units = None
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path, nets, technology):
    layout = Layout()
    wanted = ("UNITS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    for section, words, line_number in def_statements(path, wanted):
        where = f"{path}:{line_number}"
        if words[0] in wanted:
            if section == "UNITS":
                layout.units = int(words[3])
            continue
        if layout.units is None:
            raise CheckError(f"{where}: the DEF gives no UNITS before its {section}")
        if words[0] != "-":
            raise CheckError(f"{where}: cannot read a {section} statement beginning '{' '.join(words[:4])}'")
        if section == "VIAS":
            name, shapes = def_via(words, layout.units, technology, where)
            layout.vias[name] = shapes
        elif section == "COMPONENTS":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (int(words[index + 2]) / layout.units, int(words[index + 3]) / layout.units)
                    orient = words[index + 5]
                    if orient not in ORIENTATIONS:
                        raise CheckError(f"{where}: component {words[1]} has the orientation {orient}")
                    layout.components[words[1]] = (words[2], location, orient)
                    break
        elif section == "PINS":
            read_def_pin(words, layout, nets, where)
        elif section == "SPECIALNETS" and words[1] in nets:
            pins, index = connections(words, where)
            wires, vias = read_routes(words, index, layout.units, where)
            layout.nets[words[1]] = {"pins": pins, "wires": wires, "vias": vias}
    if layout.units is None:
        raise CheckError(f"{path} has no UNITS line")
    return layout


def read_def_pin(words, layout, nets, where):
    if "NET" not in words or words[words.index("NET") + 1] not in nets:
        return
    net = words[words.index("NET") + 1]
    ports = []
    port = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT" or (word == "LAYER" and port is None):
            port = {"rects": [], "location": None}
            ports.append(port)
        if word == "LAYER":
            if words[index + 2] != "(":
                raise CheckError(f"{where}: pin {words[1]} has a layer option, {words[index + 2]}, "
                                 "which this check does not read")
            values = [int(value) / layout.units for value in words[index + 2:index + 10] if value not in "()"]
            port["rects"].append((words[index + 1], normal(*values)))
            index += 10
            continue
        if word == "POLYGON":
            raise CheckError(f"{where}: pin {words[1]} has a polygon, which this check does not read")
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(words[index + 2]) / layout.units, int(words[index + 3]) / layout.units)
            if port is None:
                raise CheckError(f"{where}: pin {words[1]} is placed before it has a shape")
            port["location"] = (location, words[index + 5])
            index += 6
            continue
        index += 1
    layout.pins.setdefault(net, []).extend((words[1], port) for port in ports)


# Supply net geometry

class NetGeometry:
    def __init__(self):
        self.wires = {}
        self.cuts = {}
        self.owners = []
        self.via_cuts = []
        self.pin_count = 0

    def owner(self, text):
        self.owners.append(text)
        return len(self.owners) - 1

    def wire(self, layer, rect, owner):
        self.wires.setdefault(layer, ShapeIndex()).add(rect, owner)


def via_shapes(name, layout, technology, where):
    if name in layout.vias:
        return layout.vias[name]
    if name in technology.vias:
        return technology.vias[name]
    raise CheckError(f"{where}: via {name} is in neither the DEF's VIAS nor the technology LEF")


def build_geometry(net, layout, technology, macros, def_path):
    if net not in layout.nets:
        raise CheckError(f"{def_path} has no special net {net}")
    geometry = NetGeometry()
    routes = layout.nets[net]

    # Add the special wires
    for layer, rect, shape in routes["wires"]:
        if layer not in technology.layers:
            raise CheckError(f"{def_path}: net {net} has a wire on {layer}, which the technology LEF lacks")
        owner = geometry.owner(f"{shape} {layer} of {net}")
        geometry.wire(layer, rect, owner)

    # Add the vias and their cuts
    for name, x, y in routes["vias"]:
        shapes = via_shapes(name, layout, technology, def_path)
        owner = geometry.owner(f"via {name} at ({x:.3f}, {y:.3f})")
        for layer, rects in shapes.items():
            placed = [(rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y) for rect in rects]
            if technology.layers[layer]["type"] == "CUT":
                box = (min(rect[0] for rect in placed), min(rect[1] for rect in placed),
                       max(rect[2] for rect in placed), max(rect[3] for rect in placed))
                array = len(geometry.via_cuts)
                geometry.via_cuts.append((layer, box, len(placed), owner, (x, y), name))
                geometry.cuts.setdefault(layer, ShapeIndex()).add(box, array)
            else:
                for rect in placed:
                    geometry.wire(layer, rect, owner)

    # Add the pins of the net's ports
    for name, port in layout.pins.get(net, []):
        if port["location"] is None:
            raise CheckError(f"{def_path}: pin {name} of {net} is not placed")
        location, orient = port["location"]
        for layer, rect in port["rects"]:
            placed = place_rect(rect, orient, (0.0, 0.0), (0.0, 0.0), location)
            geometry.wire(layer, placed, geometry.owner(f"port {name} on {layer}"))

    # Add the pins of the cells and macros
    every = {pin for component, pin in routes["pins"] if component == "*"}
    named = {}
    for component, pin in routes["pins"]:
        if component not in ("*", "PIN"):
            named.setdefault(component, set()).add(pin)
    missing = set()
    count = 0
    for component, (master, location, orient) in layout.components.items():
        if master not in macros:
            missing.add(master)
            continue
        macro = macros[master]
        pins = (every | named.get(component, set())) & set(macro["pins"])
        if not pins:
            continue
        if macro["size"] is None:
            raise CheckError(f"macro {master} has no SIZE")
        for pin in sorted(pins):
            owner = geometry.owner(f"pin {pin} of {component} ({master})")
            for layer, rect in macro["pins"][pin]:
                geometry.wire(layer, place_rect(rect, orient, macro["origin"], macro["size"], location), owner)
            count += 1
    if missing:
        raise CheckError(f"the LEFs lack the masters {', '.join(sorted(missing)[:8])} of the DEF")
    for component in named:
        if component not in layout.components:
            raise CheckError(f"{def_path}: net {net} connects to component {component}, which is not in COMPONENTS")
    geometry.pin_count = count
    return geometry


# Wire widths

def covering_width(index, first, second):
    (x0, y0), (x1, y1) = first, second
    dx, dy = x1 - x0, y1 - y0
    near = index.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if abs(dx) <= EPSILON and abs(dy) <= EPSILON:
        best = None
        for shape in near:
            rect = index.rects[shape]
            if contains(rect, x0, y0):
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                if best is None or width > best[0]:
                    best = (width, index.owners[shape])
        return best

    # Clip the segment to each shape
    along_x = abs(dx) >= abs(dy)
    left, right = min(x0, x1) - EPSILON, max(x0, x1) + EPSILON
    bottom, top = min(y0, y1) - EPSILON, max(y0, y1) + EPSILON
    pieces = []
    for shape in near:
        rect = index.rects[shape]
        if rect[0] > right or rect[2] < left or rect[1] > top or rect[3] < bottom:
            continue
        low, high = 0.0, 1.0
        for start, delta, lower, upper in ((x0, dx, rect[0], rect[2]), (y0, dy, rect[1], rect[3])):
            if abs(delta) <= 1e-12:
                continue
            t0 = (lower - EPSILON - start) / delta
            t1 = (upper + EPSILON - start) / delta
            if t0 > t1:
                t0, t1 = t1, t0
            low, high = max(low, t0), min(high, t1)
        if high > low:
            width, height = rect[2] - rect[0], rect[3] - rect[1]
            across, length = (height, width) if along_x else (width, height)
            pieces.append((low, high, length >= across, across, index.owners[shape]))
    if not pieces:
        return None

    # Take the widest shape along each stretch, then the narrowest stretch.
    # A shape that the segment crosses, such as a cell pin's leg under a rail, counts only
    # where no shape runs along the segment, or it would widen the rail to the leg's length.
    if len(pieces) == 1:
        piece = pieces[0]
        return (piece[3], piece[4]) if piece[0] <= 1e-9 and piece[1] >= 1 - 1e-9 else None
    edges = sorted({0.0, 1.0} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    narrowest = None
    for left, right in zip(edges, edges[1:]):
        if right - left <= 1e-9:
            continue
        middle = (left + right) / 2
        widest = None
        for piece in pieces:
            if piece[0] <= middle <= piece[1] and (widest is None or piece[2:4] > widest[:2]):
                widest = (piece[2], piece[3], piece[4])
        if widest is None:
            return None
        if narrowest is None or widest[1] < narrowest[0]:
            narrowest = widest[1:]
    return narrowest


def contains(rect, x, y):
    return rect[0] - EPSILON <= x <= rect[2] + EPSILON and rect[1] - EPSILON <= y <= rect[3] + EPSILON


def find_via(index, first, second):
    # The solver sets a via's node on one layer at a cut and on the other at that wire's
    # nearest node, which can lie past the array. So take the array nearest the row's middle,
    # within half the row's length of it, both measured along x plus along y.
    (x0, y0), (x1, y1) = first, second
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    best = None
    reach = (abs(x0 - x1) + abs(y0 - y1)) / 2 + EPSILON
    for shape in index.near(middle[0] - reach, middle[1] - reach, middle[0] + reach, middle[1] + reach):
        rect = index.rects[shape]
        distance = max(rect[0] - middle[0], middle[0] - rect[2], 0.0) + max(rect[1] - middle[1], middle[1] - rect[3], 0.0)
        if best is None or distance < best[0]:
            best = (distance, index.owners[shape])
    if best is None or best[0] > reach:
        return None
    return best[1]


# Current files

def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header == [""]:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: the header is '{','.join(header)}', not the current file's")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise CheckError(f"{path}:{line_number}: {len(fields)} fields in '{line.strip()}'")
            try:
                values = (float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5]), float(fields[6]))
            except ValueError:
                raise CheckError(f"{path}:{line_number}: cannot read the numbers of '{line.strip()}'") from None
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{line_number}: a value is not finite in '{line.strip()}'")
            yield line_number, fields[0], (values[0], values[1]), fields[3], (values[2], values[3]), values[4]


# Check of one net

def check_net(net, path, geometry, technology):
    layers = {}
    unmatched = []
    via_current = {}
    via_rows = {}
    rows = 0
    for line_number, first_layer, first, second_layer, second, current in read_currents(path):
        rows += 1
        if rows % 100000 == 0:
            progress(f"{net}: {rows} rows")
        current = abs(current)
        for layer in (first_layer, second_layer):
            if layer not in technology.layers:
                raise CheckError(f"{path}:{line_number}: layer {layer} is not in the technology LEF")
        if first_layer == second_layer:
            limit = technology.layers[first_layer]["limit"]
            if limit is None:
                raise CheckError(f"{path}:{line_number}: layer {first_layer} has no DCCURRENTDENSITY AVERAGE")
            index = geometry.wires.get(first_layer)
            found = covering_width(index, first, second) if index else None
            if found is None or found[0] <= 0:
                unmatched.append((line_number, first_layer, first, second))
                continue
            width, owner = found
            record(layers, first_layer, "segments", current * 1000 / width / limit,
                   (first, second, current, width, geometry.owners[owner]))
            continue

        # Count a row between two layers as a via, also where its two ends sit apart
        low, high = sorted((first_layer, second_layer), key=technology.order.index)
        for cut in technology.cut_between(low, high):
            if technology.layers[cut]["limit"] is None:
                raise CheckError(f"{path}:{line_number}: cut layer {cut} has no DCCURRENTDENSITY AVERAGE")
            index = geometry.cuts.get(cut)
            array = find_via(index, first, second) if index else None
            if array is None:
                unmatched.append((line_number, cut, first, second))
                continue
            via_current[array] = via_current.get(array, 0.0) + current
            via_rows[array] = via_rows.get(array, 0) + 1
    if rows == 0:
        raise CheckError(f"{path} has a header and no rows")

    # Share each via's current evenly among its cuts
    for array, current in via_current.items():
        cut, box, cuts, owner, centre, name = geometry.via_cuts[array]
        record(layers, cut, "vias", current * 1000 / cuts / technology.layers[cut]["limit"],
               (centre, name, cuts, current, via_rows[array]))
    for cut, box, cuts, owner, centre, name in geometry.via_cuts:
        entry = layers.setdefault(cut, new_entry("vias"))
        entry["arrays"] += 1
    return rows, layers, unmatched


def new_entry(kind):
    return {"kind": kind, "count": 0, "over": [], "worst": None, "arrays": 0, "rows": 0}


def record(layers, layer, kind, ratio, detail):
    entry = layers.setdefault(layer, new_entry(kind))
    entry["count"] += 1
    entry["rows"] += detail[4] if kind == "vias" else 1
    if ratio > 1.0:
        entry["over"].append((ratio, detail))
    if entry["worst"] is None or ratio > entry["worst"][0]:
        entry["worst"] = (ratio, detail)


# Report

class Report:
    def __init__(self):
        self.lines = []

    def say(self, line=""):
        self.lines.append(line)
        print(f"check_em: {line}" if line else "check_em:", flush=True)


def describe(layer, ratio, detail, technology, kind):
    limit = technology.layers[layer]["limit"]
    if kind == "segments":
        first, second, current, width, owner = detail
        return (f"ratio {ratio:.3f}: {current * 1000:.4f} mA in {width:.3f} um against {limit:g} mA/um, "
                f"({first[0]:.3f}, {first[1]:.3f})-({second[0]:.3f}, {second[1]:.3f}), {owner}")
    centre, name, cuts, current, rows = detail
    return (f"ratio {ratio:.3f}: {current * 1000:.4f} mA over {cuts} cuts against {limit:g} mA/cut, "
            f"{name} at ({centre[0]:.3f}, {centre[1]:.3f}), {rows} rows")


def solver_rows(path):
    # The solver writes one resistor per row, and its log beside the file gives their number.
    # Compare the two, since a file cut off at a line's end reads as a whole one.
    log = path[:-len(".current.csv")] + ".log"
    if not os.path.isfile(log):
        raise CheckError(f"{log} does not exist, so the rows of {path} cannot be counted against it")
    with open(log) as handle:
        for line in handle:
            if line.startswith("Number of resistors"):
                return int(line.split(":")[1])
    raise CheckError(f"{log} gives no number of resistors")


def main():
    parser = argparse.ArgumentParser(description="DC electromigration check of the supply nets")
    parser.add_argument("--current-dir", required=True, help="folder of NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append",
                        help="cell and macro LEF, repeated (default: every other LEF beside the technology LEF)")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--report", help="text report")
    args = parser.parse_args()
    report = Report()
    try:
        verdict = run(args, report)
    except CheckError as error:
        report.say(f"ERROR cannot check: {error}")
        verdict = 2
    except Exception as error:
        report.say(f"ERROR cannot check: {type(error).__name__}: {error}")
        verdict = 2
    if verdict == 0:
        report.say("RESULT PASS: every supply segment and via within its DC limit")
    elif verdict == 1:
        report.say("RESULT FAIL: supply segments or vias above their DC limit")
    else:
        report.say("RESULT FAIL: the check could not run to its end")
    if args.report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write("\n".join(report.lines) + "\n")
        except OSError as error:
            print(f"check_em: ERROR cannot write {args.report}: {error}")
            return 2
    return verdict


def run(args, report):
    nets = [net for net in args.nets.split(",") if net]
    if not nets:
        raise CheckError("no nets to check")
    paths = {net: os.path.join(args.current_dir, f"{net}.current.csv") for net in nets}
    for path in [args.def_file, args.lef] + list(paths.values()):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")

    # Read the layer limits
    technology = read_tech_lef(args.lef)
    limits = ", ".join(f"{name} {layer['limit']:g}" for name, layer in technology.layers.items()
                       if layer["limit"] is not None)
    progress(f"read {args.lef}")

    # Read the cell and macro views
    cell_lefs = args.cell_lef
    if not cell_lefs:
        folder = os.path.dirname(os.path.abspath(args.lef))
        cell_lefs = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                           if name.endswith(".lef") and os.path.join(folder, name) != os.path.abspath(args.lef))
    macros = read_cell_lefs(cell_lefs)
    progress(f"read {len(macros)} macros from {len(cell_lefs)} LEF files")

    # Read the layout
    layout = read_def(args.def_file, set(nets), technology)
    progress(f"read {args.def_file}: {len(layout.components)} components, {len(layout.vias)} vias defined")

    # Head the report
    report.say(f"DC electromigration of {', '.join(nets)}")
    report.say(f"layout {args.def_file}")
    report.say(f"currents {args.current_dir}")
    report.say(f"limits of {args.lef}, DCCURRENTDENSITY AVERAGE in mA/um of width or mA/cut: {limits}")
    report.say("ratio = current / width / limit for a segment, current / cuts / limit for a via array")
    verdict = 0
    for net in nets:
        expected = solver_rows(paths[net])

        # Gather the net's shapes
        geometry = build_geometry(net, layout, technology, macros, args.def_file)
        wires = sum(len(index.rects) for index in geometry.wires.values())
        progress(f"{net}: {wires} wire and pin shapes, {len(geometry.via_cuts)} via arrays, "
                 f"{geometry.pin_count} cell and macro pins")

        # Compare each row with its limit
        rows, layers, unmatched = check_net(net, paths[net], geometry, technology)
        progress(f"{net}: {rows} rows checked")

        # Report the net layer by layer
        report.say()
        report.say(f"{net}: {rows} rows of {paths[net]}, the solver's log {expected} resistors")
        if expected != rows:
            report.say(f"  ERROR the file of {net} lacks rows or has rows too many")
            verdict = 2
        for layer in technology.order:
            if layer not in layers:
                continue
            entry = layers[layer]
            if entry["kind"] == "segments":
                counted = f"{entry['count']} segments"
            else:
                counted = f"{entry['count']} of {entry['arrays']} via arrays ({entry['rows']} rows)"
            if entry["worst"] is None:
                report.say(f"  {layer:<10} {counted}, none with current")
                continue
            report.say(f"  {layer:<10} {counted}, over the limit {len(entry['over'])}, worst "
                       + describe(layer, *entry["worst"], technology, entry["kind"]))
            for ratio, detail in sorted(entry["over"], key=lambda item: -item[0])[:20]:
                report.say(f"    over {describe(layer, ratio, detail, technology, entry['kind'])}")
            if entry["over"]:
                verdict = max(verdict, 1)
        if unmatched:
            for line_number, layer, first, second in unmatched[:10]:
                report.say(f"  no shape under {paths[net]}:{line_number}: {layer} ({first[0]:.4f}, {first[1]:.4f})-"
                           f"({second[0]:.4f}, {second[1]:.4f})")
            report.say(f"  ERROR {len(unmatched)} rows of {net} have no shape of the layout under them")
            verdict = 2
    return verdict


if __name__ == "__main__":
    sys.exit(main())
