# Static drop and electromigration of the I/O supply ring

import argparse
import math
import os
import re
import sys
import time
import tomllib

import numpy

from check_em import CheckError, EPSILON, number, place_rect, read_cell_lefs, read_def, read_tech_lef

SIDES = ("south", "east", "north", "west")
# The cells' ports are joined below Metal3, where their LEF shows nothing, so such a link is taken as ideal
INTERNAL_OHMS = 1e-6
ACTIVITY_PREFIX = 'set "::so::activity('
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
START = time.monotonic()


def progress(message):
    print(f"check_io_rails: [{time.monotonic() - START:6.1f} s] {message}", flush=True)


# Liberty

class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def each(self, name):
        return [group for group in self.groups if group.name == name]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = [(match.group(0), match.start()) for match in LIBERTY_TOKEN.finditer(text)]

    def where(position):
        offset = tokens[min(position, len(tokens) - 1)][1]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def word(position):
        if position >= len(tokens):
            raise CheckError(f"{path}: the file ends inside a group")
        return tokens[position][0]

    def unquote(value):
        return value[1:-1] if value.startswith('"') and value.endswith('"') else value

    # Read a group's statements
    def body(group, position):
        while word(position) != "}":
            name = word(position)
            position += 1
            if word(position) == ":":
                values = []
                position += 1
                while word(position) != ";":
                    values.append(unquote(word(position)))
                    position += 1
                group.attributes[name] = " ".join(values)
                position += 1
            elif word(position) == "(":
                args = []
                position += 1
                while word(position) != ")":
                    if word(position) != ",":
                        args.append(unquote(word(position)))
                    position += 1
                position += 1
                if word(position) == "{":
                    child = Group(name, args)
                    position = body(child, position + 1)
                    group.groups.append(child)
                elif word(position) == ";":
                    group.complex.setdefault(name, []).append(args)
                    position += 1
                else:
                    raise CheckError(f"{where(position)}: '{word(position)}' after {name} (...)")
            else:
                raise CheckError(f"{where(position)}: cannot read '{name} {word(position)}'")
        return position + 1

    tokens.append(("}", len(text)))
    root = Group("file", [])
    end = body(root, 0)
    libraries = root.each("library")
    if end != len(tokens) or len(root.groups) != 1 or len(libraries) != 1:
        raise CheckError(f"{path} does not hold exactly one library group")
    return libraries[0]


class Power:
    def __init__(self, path, supply_pin):
        self.library = read_liberty(path)
        self.path = path
        self.supply_pin = supply_pin
        library = self.library
        if library.complex.get("capacitive_load_unit") != [["1", "pf"]]:
            raise CheckError(f"{path}: capacitive_load_unit is "
                             f"{library.complex.get('capacitive_load_unit')}, not (1, pf)")
        for name, expected in (("voltage_unit", "1V"), ("leakage_power_unit", "1pW")):
            if library.attributes.get(name) != expected:
                raise CheckError(f"{path}: {name} is {library.attributes.get(name)}, not {expected}")
        self.voltages = {args[0]: number(args[1], path) for args in library.complex.get("voltage_map", [])
                         if len(args) == 2}
        self.templates = {group.args[0]: group for group in library.each("power_lut_template")}
        self.cells = {group.args[0]: group for group in library.each("cell")}
        if not self.cells:
            raise CheckError(f"{path} has no cells")

    def volts(self, cell_name):
        cell = self.cells[cell_name]
        pins = [group for group in cell.each("pg_pin") if group.args == [self.supply_pin]]
        if len(pins) != 1:
            raise CheckError(f"{self.path}: cell {cell_name} has no pg_pin {self.supply_pin}")
        name = pins[0].attributes.get("voltage_name")
        if name not in self.voltages:
            raise CheckError(f"{self.path}: no voltage_map for {name}, the voltage of {self.supply_pin}")
        return self.voltages[name]

    def energy(self, table, load, where):
        # Take the largest energy over the input slews, which this check does not know. On a pad pin
        # interpolate at the board load, elsewhere take the table's largest.
        template = self.templates.get(table.args[0]) if table.args else None
        if template is None:
            raise CheckError(f"{where}: table {table.name} names no power_lut_template of the library")
        variables = []
        indices = []
        for axis in ("1", "2", "3"):
            name = template.attributes.get(f"variable_{axis}")
            if name is None:
                continue
            index = table.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index:
                raise CheckError(f"{where}: table {table.name} has no index_{axis}")
            variables.append(name)
            indices.append([number(value, where) for value in index[0][0].replace(",", " ").split()])
        rows = [[number(value, where) for value in row.replace(",", " ").split()]
                for row in (table.complex.get("values") or [[]])[0]]
        shape = (len(indices[0]), len(indices[1])) if len(indices) == 2 else (1, len(indices[0])) if indices else None
        if shape is None or len(variables) > 2 or len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise CheckError(f"{where}: table {table.name} does not match its indices")
        values = numpy.array(rows, dtype=float)
        if not numpy.all(numpy.isfinite(values)):
            raise CheckError(f"{where}: table {table.name} has a value that is not finite")
        if load is None or "total_output_net_capacitance" not in variables:
            return float(values.max())
        axis = variables.index("total_output_net_capacitance")
        loads = indices[axis]
        if not loads[0] - 1e-9 <= load <= loads[-1] + 1e-9:
            raise CheckError(f"{where}: the load {load:g} pF lies outside the table's {loads[0]:g} to {loads[-1]:g} pF")
        lines = values if axis == len(variables) - 1 else values.T
        return max(float(numpy.interp(load, loads, line)) for line in lines)

    def current(self, cell_name, rate, load_pf, volts):
        # rate(pin) gives the pin's transitions per second
        cell = self.cells[cell_name]
        where = f"{self.path}: cell {cell_name}"
        amperes = 0.0
        leakage = [group for group in cell.each("leakage_power")
                   if group.attributes.get("related_pg_pin") == self.supply_pin and "when" not in group.attributes]
        if not leakage:
            raise CheckError(f"{where} gives no leakage_power of {self.supply_pin} without a condition")
        amperes += max(number(group.attributes.get("value", ""), where) for group in leakage) * 1e-12 / volts
        for pin in cell.each("pin"):
            pad = pin.attributes.get("is_pad") == "true"
            output = pad and pin.attributes.get("direction") in ("output", "inout")
            groups = [group for group in pin.each("internal_power")
                      if group.attributes.get("related_pg_pin") == self.supply_pin]
            if not groups and not output:
                continue
            transitions = rate(pin.args[0])

            # Each rising edge of the pad draws C * V from the supply, which returns on the falling edge
            if output:
                amperes += load_pf * 1e-12 * volts * transitions / 2
            # Take the largest of groups with conditions, since one holds at a time
            joules = 0.0
            for kind in ("rise_power", "fall_power"):
                tables = [table for group in groups for table in group.each(kind)]
                if groups and not tables:
                    raise CheckError(f"{where}, pin {pin.args[0]}: internal_power without {kind}")
                if tables:
                    joules += max(self.energy(table, load_pf if pad else None, f"{where}, pin {pin.args[0]}")
                                  for table in tables) * 1e-12
            amperes += max(joules, 0.0) * transitions / 2 / volts
        return amperes


# Activity of the sign-off run's workload

def read_activity(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    activity = {}
    trailer = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue

            # The entries end where the Tcl that applies them begins
            if not line.startswith(ACTIVITY_PREFIX):
                trailer = trailer or line_number
                continue
            where = f"{path}:{line_number}"
            if trailer:
                raise CheckError(f"{where}: an activity entry after the code at line {trailer}")
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise CheckError(f"{where}: cannot read the activity entry '{line[:100]}'")
            density, duty = number(match.group(2), where), number(match.group(3), where)
            if not math.isfinite(density) or density < 0 or not 0 <= duty <= 1:
                raise CheckError(f"{where}: density {match.group(2)} or duty {match.group(3)} is out of range")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = density
    if not activity:
        raise CheckError(f"{path} has no activity entries")
    if trailer is None:
        raise CheckError(f"{path} ends without the code after its entries, so it may be cut short")
    return activity


# Cut table of the I/O cells

def read_cuts(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    cuts = {"layers": None, "cells": {}}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["layers"] and line_number == 1:
                cuts["layers"] = set(words[1:])
            elif words[:1] == ["cell"] and len(words) == 2:
                cuts["cells"][words[1]] = {}
            elif words[:1] == ["cut"] and len(words) == 5 and words[1] in cuts["cells"] and words[2] in cuts["layers"]:
                point = (number(words[3], f"{path}:{line_number}"), number(words[4], f"{path}:{line_number}"))
                cuts["cells"][words[1]].setdefault(words[2], []).append(point)
            else:
                raise CheckError(f"{path}:{line_number}: cannot read '{line.strip()[:80]}'")
    if cuts["layers"] is None or not cuts["cells"]:
        raise CheckError(f"{path} has no layers line or no cells")
    return cuts


# Ring geometry

def to_ring(side, rect, frame):
    # Give (s0, s1, d0, d1), along the side and in from the outer edge
    low_x, low_y, high_x, high_y = frame
    x0, y0, x1, y1 = rect
    if side == "south":
        return x0, x1, y0 - low_y, y1 - low_y
    if side == "east":
        return y0, y1, high_x - x1, high_x - x0
    if side == "north":
        return -x1, -x0, high_y - y1, high_y - y0
    return -y1, -y0, x0 - low_x, x1 - low_x


def from_ring(side, s, d, frame):
    low_x, low_y, high_x, high_y = frame
    if side == "south":
        return s, low_y + d
    if side == "east":
        return high_x - d, s
    if side == "north":
        return -s, high_y - d
    return low_x + d, -s


def key(s):
    return round(s, 4)


class Rail:
    def __init__(self, net, technology):
        self.net = net
        self.technology = technology
        self.pieces = {side: {} for side in SIDES}
        self.bands = {}
        self.junctions = {side: {} for side in SIDES}
        self.nodes = {}
        self.names = []
        self.edges = []
        self.sources = {}
        self.faults = []
        self.corner_links = {}

    def node(self, name, label):
        if name not in self.nodes:
            self.nodes[name] = len(self.names)
            self.names.append((name, label))
        return self.nodes[name]

    def junction(self, side, s, label):
        self.junctions[side].setdefault(key(s), label)

    def band_of(self, side, layer, d0, d1):
        for band, (low, high) in enumerate(self.bands.get((side, layer), [])):
            if d0 < high - EPSILON and d1 > low + EPSILON:
                return band
        return None

    def covers(self, side, layer, band, s):
        return any(piece[0] - EPSILON <= s <= piece[1] + EPSILON
                   for piece in self.pieces[side].get(layer, []) if piece[4] == band)

    def point(self, side, layer, band, s):
        if not self.covers(side, layer, band, s):
            raise CheckError(f"{self.net}: no {layer} shape at {s:.3f} on the {side} side")
        return self.node(("band", side, layer, band, key(s)), self.junctions[side].get(key(s), side))


def io_cells(layout, macros, pins):
    every = {pin for component, pin in pins if component == "*"}
    named = {}
    for component, pin in pins:
        if component not in ("*", "PIN"):
            named.setdefault(component, set()).add(pin)
    cells = {}
    for component, (master, location, orient) in layout.components.items():
        macro = macros.get(master)
        if macro is None:
            continue
        pins_here = (every | named.get(component, set())) & set(macro["pins"])
        if not pins_here:
            continue
        if macro["size"] is None:
            raise CheckError(f"macro {master} has no SIZE")
        box = place_rect((0.0, 0.0) + tuple(macro["size"]), orient, (0.0, 0.0), macro["size"], location)
        cells[component] = {"master": master, "orient": orient, "location": location, "box": box,
                            "pins": sorted(pins_here)}
    return cells


def assign_sides(cells):
    boxes = [cell["box"] for cell in cells.values()]
    frame = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    for name, cell in cells.items():
        box = cell["box"]
        touching = [side for side, edge, value in (("south", box[1], frame[1]), ("north", box[3], frame[3]),
                                                    ("west", box[0], frame[0]), ("east", box[2], frame[2]))
                    if abs(edge - value) <= EPSILON]
        if not touching or len(touching) > 2:
            raise CheckError(f"I/O cell {name} ({cell['master']}) at {box[:2]} is not on the ring")
        cell["sides"] = touching
    return frame


def build_rail(net, layout, macros, technology, cuts, frame, cells, def_path):
    rail = Rail(net, technology)
    routing = technology.routing()
    ports = []
    corners = []
    for name, cell in sorted(cells.items()):
        macro = macros[cell["master"]]
        shapes = [(layer, place_rect(rect, cell["orient"], macro["origin"], macro["size"], cell["location"]))
                  for pin in cell["pins"] for layer, rect in macro["pins"][pin]]
        for layer, _ in shapes:
            if layer not in routing:
                raise CheckError(f"{cell['master']} has a {net} shape on {layer}, which is not a routing layer")
        if len(cell["sides"]) == 2:
            corners.append((name, cell, shapes))
            continue
        side = cell["sides"][0]
        cell["side"] = side
        low, high, _, _ = to_ring(side, cell["box"], frame)
        cell["span"] = (low, high)
        for layer, placed in shapes:
            s0, s1, d0, d1 = to_ring(side, placed, frame)
            if d0 <= EPSILON:
                ports.append((name, layer, placed, (s0, s1, d0, d1)))
            else:
                rail.pieces[side].setdefault(layer, []).append([s0, s1, d0, d1, None, name])

    # Corner cells show only stubs at their two inner edges
    stubs = []
    for name, cell, shapes in corners:
        box = cell["box"]
        across = "south" if "south" in cell["sides"] else "north"
        along = "west" if "west" in cell["sides"] else "east"
        edge_x = box[2] if along == "west" else box[0]
        edge_y = box[3] if across == "south" else box[1]
        for layer, placed in shapes:
            on_x = abs(placed[0] - edge_x) <= EPSILON or abs(placed[2] - edge_x) <= EPSILON
            on_y = abs(placed[1] - edge_y) <= EPSILON or abs(placed[3] - edge_y) <= EPSILON
            if on_x == on_y:
                raise CheckError(f"corner {name}: a {net} shape on {layer} at {placed} is not at one inner edge")
            side = across if on_x else along
            s0, s1, d0, d1 = to_ring(side, placed, frame)
            edge_s = to_ring(side, (edge_x, edge_y, edge_x, edge_y), frame)[0]
            end = s0 if abs(s1 - edge_s) < abs(s0 - edge_s) else s1
            rail.pieces[side].setdefault(layer, []).append([s0, s1, d0, d1, None, name])
            stubs.append((name, side, layer, end, d0, d1))

    # Group each side's shapes on a layer into bands that overlap across the ring
    for side in SIDES:
        for layer, pieces in rail.pieces[side].items():
            pieces.sort(key=lambda piece: piece[2])
            bands = []
            for piece in pieces:
                if bands and piece[2] < bands[-1][1] - EPSILON:
                    bands[-1][1] = max(bands[-1][1], piece[3])
                else:
                    bands.append([piece[2], piece[3]])
                piece[4] = len(bands) - 1
            rail.bands[(side, layer)] = [tuple(band) for band in bands]

    # Join each pair of stubs through its corner as an L of the narrower stub's width
    for name, cell, _ in corners:
        mine = [stub for stub in stubs if stub[0] == name]
        linked = 0
        for first in mine:
            for second in mine:
                if (first[1] not in ("south", "north") or second[1] not in ("west", "east") or first[2] != second[2]
                        or abs(first[4] - second[4]) > EPSILON or abs(first[5] - second[5]) > EPSILON):
                    continue
                layer = first[2]
                points = []
                for _, side, _, end, d0, d1 in (first, second):
                    rail.junction(side, end, f"corner {name}")
                    points.append(from_ring(side, end, (d0 + d1) / 2, frame))
                length = abs(points[0][0] - points[1][0]) + abs(points[0][1] - points[1][1])
                width = min(first[5] - first[4], second[5] - second[4])
                ends = [rail.point(side, layer, rail.band_of(side, layer, d0, d1), end)
                        for _, side, _, end, d0, d1 in (first, second)]
                rail.edges.append((ends[0], ends[1], resistance(technology, layer) * length / width,
                                   ("corner", layer, width, f"corner {name}")))
                linked += 1
        unpaired = len(mine) - 2 * linked
        if unpaired:
            raise CheckError(f"corner {name}: {unpaired} {net} stubs have no partner at the other inner edge")
        rail.corner_links[name] = linked

    # Join the layers of each band through the cells' own cuts
    for name, cell in sorted(cells.items()):
        if "side" not in cell:
            continue
        add_vias(rail, name, cell, macros[cell["master"]], cuts, frame)

    # Feed from the pads whose pin reaches their outer edge, where the bond pad sits
    def_pins = [(layer, place_rect(rect, port["location"][1], (0.0, 0.0), (0.0, 0.0), port["location"][0]))
                for _, port in layout.pins.get(net, []) if port["location"] for layer, rect in port["rects"]]
    for name in sorted({port[0] for port in ports}):
        add_source(rail, name, cells[name], [port for port in ports if port[0] == name], def_pins)
    if not rail.sources:
        raise CheckError(f"{def_path}: no pad of {net} found, since no I/O cell's {net} pin reaches its outer edge")
    return rail


def resistance(technology, layer):
    value = technology.layers[layer]["resistance"]
    if value is None or value <= 0:
        raise CheckError(f"layer {layer} has no resistance in the technology LEF")
    return value


def limit(technology, layer):
    value = technology.layers[layer]["limit"]
    if value is None:
        raise CheckError(f"layer {layer} has no DCCURRENTDENSITY AVERAGE in the technology LEF")
    return value


def add_vias(rail, name, cell, macro, cuts, frame):
    technology = rail.technology
    routing = technology.routing()
    if cell["master"] not in cuts["cells"]:
        raise CheckError(f"the cut table has no cell {cell['master']}")
    side = cell["side"]
    # Leave out the port at the outer edge, which the source's feed stands for
    shapes = [(layer, rect) for pin in cell["pins"] for layer, rect in macro["pins"][pin]
              if to_ring(side, place_rect(rect, cell["orient"], macro["origin"], macro["size"], cell["location"]),
                         frame)[2] > EPSILON]
    for lower, upper in zip(routing, routing[1:]):
        cut_layers = technology.cut_between(lower, upper)
        if len(cut_layers) != 1:
            raise CheckError(f"{len(cut_layers)} cut layers between {lower} and {upper}")
        cut = cut_layers[0]
        pairs = [(first, second) for first in shapes if first[0] == lower for second in shapes if second[0] == upper]
        if not pairs:
            continue
        if cut not in cuts["layers"]:
            raise CheckError(f"the cut table does not hold {cut}, which joins {lower} and {upper} in {cell['master']}")
        centres = cuts["cells"][cell["master"]].get(cut, [])
        taken = set()
        groups = {}
        for (_, first), (_, second) in pairs:
            box = (max(first[0], second[0]), max(first[1], second[1]),
                   min(first[2], second[2]), min(first[3], second[3]))
            if box[2] - box[0] <= EPSILON or box[3] - box[1] <= EPSILON:
                continue
            inside = {index for index, (x, y) in enumerate(centres)
                      if box[0] <= x <= box[2] and box[1] <= y <= box[3] and index not in taken}
            if not inside:
                continue
            taken |= inside
            placed = place_rect(box, cell["orient"], macro["origin"], macro["size"], cell["location"])
            s0, s1, d0, d1 = to_ring(side, placed, frame)
            bands = (rail.band_of(side, lower, d0, d1), rail.band_of(side, upper, d0, d1))
            group = groups.setdefault((bands, key((s0 + s1) / 2)), [0, (s0 + s1) / 2])
            group[0] += len(inside)
        for ((lower_band, upper_band), _), (count, s) in groups.items():
            rail.junction(side, s, name)
            first = rail.point(side, lower, lower_band, s)
            second = rail.point(side, upper, upper_band, s)
            rail.edges.append((first, second, resistance(technology, cut) / count, ("via", cut, count, name)))


def add_source(rail, name, cell, ports, def_pins):
    technology = rail.technology
    side = cell["side"]
    centre = sum(cell["span"]) / 2
    bonded = any(layer == pin_layer and placed[0] <= pin[2] + EPSILON and pin[0] <= placed[2] + EPSILON
                 and placed[1] <= pin[3] + EPSILON and pin[1] <= placed[3] + EPSILON
                 for _, layer, placed, _ in ports for pin_layer, pin in def_pins)
    if not bonded:
        rail.faults.append(f"{rail.net}: pad {name} ({cell['master']}) touches no pin of {rail.net}, "
                           "so it is not counted as a source")
        return

    # Feed on the highest layer that both the port and a band at the pad's centre have
    order = technology.routing()
    for _, layer, _, ring in sorted(ports, key=lambda port: -order.index(port[1])):
        here = [(piece[2], piece[4]) for piece in rail.pieces[side].get(layer, [])
                if piece[0] - EPSILON <= centre <= piece[1] + EPSILON]
        if not here:
            continue
        start, band = min(here)
        width = ring[1] - ring[0]
        gap = max(start - ring[3], 0.0)
        rail.junction(side, centre, name)
        source = rail.node(("source", name), name)
        rail.sources[source] = name
        rail.edges.append((source, rail.point(side, layer, band, centre),
                           resistance(technology, layer) * gap / width + INTERNAL_OHMS,
                           ("feed", layer, width, name)))
        return
    raise CheckError(f"pad {name}: its port at the outer edge shares no layer with a band at its centre")


def add_cell_nodes(rail, cells):
    # Join the lowest layer of each group of bands at the pad's centre
    order = rail.technology.routing()
    for name, cell in sorted(cells.items()):
        if "side" not in cell:
            continue
        side = cell["side"]
        centre = sum(cell["span"]) / 2
        rail.junction(side, centre, name)
        present = []
        for layer, pieces in rail.pieces[side].items():
            for band in {piece[4] for piece in pieces if piece[0] - EPSILON <= centre <= piece[1] + EPSILON}:
                present.append((order.index(layer), layer, band, rail.bands[(side, layer)][band]))
        present.sort()
        joined = []
        for _, layer, band, (low, high) in present:
            if any(low < other[1] - EPSILON and high > other[0] + EPSILON for other in joined):
                continue
            joined.append((low, high))
            rail.edges.append((rail.node(("cell", name), name), rail.point(side, layer, band, centre),
                               INTERNAL_OHMS, ("internal", layer, None, name)))
        cell["node"] = rail.nodes.get(("cell", name))


def add_wires(rail):
    # Chain each band from junction to junction, in series over the cells between
    technology = rail.technology
    for side in SIDES:
        stops = sorted(rail.junctions[side])
        covered = [False] * max(len(stops) - 1, 0)
        for layer, pieces in rail.pieces[side].items():
            ohms_per_square = resistance(technology, layer)
            for band in range(len(rail.bands[(side, layer)])):
                mine = sorted((piece for piece in pieces if piece[4] == band), key=lambda piece: piece[0])
                for index, (start, stop) in enumerate(zip(stops, stops[1:])):
                    near = [piece for piece in mine if piece[0] < stop - EPSILON and piece[1] > start + EPSILON]
                    if not near:
                        continue
                    edges = sorted({start, stop} | {value for piece in near for value in piece[:2]
                                                     if start < value < stop})
                    ohms = 0.0
                    narrowest = None
                    for low, high in zip(edges, edges[1:]):
                        if high - low <= EPSILON:
                            continue
                        spans = sorted((piece[2], piece[3]) for piece in near
                                       if piece[0] <= low + EPSILON and piece[1] >= high - EPSILON)
                        width = 0.0
                        reach = None
                        for d0, d1 in spans:
                            if reach is None or d0 > reach:
                                width += d1 - d0
                                reach = d1
                            elif d1 > reach:
                                width += d1 - reach
                                reach = d1
                        if width <= EPSILON:
                            ohms = None
                            break
                        ohms += ohms_per_square * (high - low) / width
                        narrowest = width if narrowest is None else min(narrowest, width)
                    if ohms is None or narrowest is None:
                        continue
                    first = rail.point(side, layer, band, start)
                    second = rail.point(side, layer, band, stop)
                    label = f"{rail.junctions[side][start]} to {rail.junctions[side][stop]}"
                    rail.edges.append((first, second, ohms, ("wire", layer, narrowest, label)))
                    covered[index] = True
        for index, done in enumerate(covered):
            if not done:
                rail.faults.append(f"{rail.net}: the ring is open on the {side} side between "
                                   f"{rail.junctions[side][stops[index]]} and {rail.junctions[side][stops[index + 1]]}")


# Solution

def solve(rail, loads):
    # Find the nodes that a pad reaches
    count = len(rail.names)
    neighbours = [[] for _ in range(count)]
    for first, second, _, _ in rail.edges:
        neighbours[first].append(second)
        neighbours[second].append(first)
    reached = set(rail.sources)
    queue = list(rail.sources)
    while queue:
        current = queue.pop()
        for other in neighbours[current]:
            if other not in reached:
                reached.add(other)
                queue.append(other)
    for node in range(count):
        if node not in reached and numpy.any(loads[node] > 0):
            rail.faults.append(f"{rail.net}: {rail.names[node][1]} draws current "
                               f"but has no path to a pad of {rail.net}")

    # Solve for the drop with the pads held at zero
    free = [node for node in range(count) if node in reached and node not in rail.sources]
    position = {node: index for index, node in enumerate(free)}
    matrix = numpy.zeros((len(free), len(free)))
    for first, second, ohms, _ in rail.edges:
        if ohms <= 0:
            raise CheckError(f"{rail.net}: an edge of {ohms} ohms")
        conductance = 1.0 / ohms
        for one, other in ((first, second), (second, first)):
            if one in position:
                matrix[position[one], position[one]] += conductance
                if other in position:
                    matrix[position[one], position[other]] -= conductance
    drops = numpy.zeros((count, loads.shape[1]))
    if free:
        drops[free] = numpy.linalg.solve(matrix, loads[free])
    currents = numpy.array([(drops[first] - drops[second]) / ohms for first, second, ohms, _ in rail.edges])

    # Compare what the pads supply with what is drawn
    drawn = loads[[node for node in reached if node not in rail.sources]].sum(axis=0)
    supplied = numpy.zeros(loads.shape[1])
    for index, (first, second, _, _) in enumerate(rail.edges):
        if first in rail.sources:
            supplied -= currents[index]
        if second in rail.sources:
            supplied += currents[index]
    if not numpy.allclose(drawn, supplied, rtol=1e-6, atol=1e-12):
        raise CheckError(f"{rail.net}: the pads supply {supplied} A against {drawn} A drawn")
    return drops, currents


# Report

class Report:
    def __init__(self):
        self.lines = []

    def say(self, line=""):
        self.lines.append(line)
        print(f"check_io_rails: {line}" if line else "check_io_rails:", flush=True)


def density(technology, layer, size, amperes):
    return amperes * 1000 / size / limit(technology, layer)


def main():
    parser = argparse.ArgumentParser(description="Static drop and DC electromigration of the I/O supply ring")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", required=True, help="I/O cell LEF, repeated")
    parser.add_argument("--liberty", required=True, help="the I/O cells' Liberty at the rail's nominal voltage")
    parser.add_argument("--cuts", required=True, help="cut table of the I/O cells")
    parser.add_argument("--activity", required=True, help="the sign-off run's activity/activity.tcl")
    parser.add_argument("--limits", required=True, help="locked limits, for [limits] ir_drop_pct")
    parser.add_argument("--supply", default="IOVDD")
    parser.add_argument("--ground", default="IOVSS")
    parser.add_argument("--load-pf", type=float, default=10.0, help="board load of each output")
    parser.add_argument("--worst-mhz", type=float, default=25.0, help="toggle rate of every output in the worst case")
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
        report.say("RESULT PASS: every I/O rail within its drop limit and every segment and via within its DC limit")
    elif verdict == 1:
        report.say("RESULT FAIL: an I/O rail is open, over its drop limit or over a DC limit")
    else:
        report.say("RESULT FAIL: the check could not run to its end")
    if args.report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write("\n".join(report.lines) + "\n")
        except OSError as error:
            print(f"check_io_rails: ERROR cannot write {args.report}: {error}")
            return 2
    return verdict


def run(args, report):
    inputs = [args.def_file, args.lef, args.liberty, args.cuts, args.activity, args.limits] + args.cell_lef
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    if args.load_pf <= 0 or args.worst_mhz <= 0:
        raise CheckError("the load and the worst-case rate must be positive")

    # Read the drop limit
    with open(args.limits, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{args.limits}: {error}") from None
    drop_limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(drop_limit, (int, float)) or drop_limit <= 0:
        raise CheckError(f"{args.limits} gives no [limits] ir_drop_pct")

    # Read the kit
    technology = read_tech_lef(args.lef)
    macros = read_cell_lefs(args.cell_lef)
    cuts = read_cuts(args.cuts)
    progress(f"read {args.lef}, {len(macros)} I/O cells, the cut table of {len(cuts['cells'])} cells")
    layout = read_def(args.def_file, {args.supply, args.ground}, technology)
    progress(f"read {args.def_file}: {len(layout.components)} components")
    activity = read_activity(args.activity)
    progress(f"read {len(activity)} activity entries of {args.activity}")

    # Head the report
    report.say(f"Static drop and DC electromigration of {args.supply} and {args.ground}, an estimate")
    report.say(f"layout {args.def_file}")
    report.say(f"activity {args.activity}")
    report.say(f"pads' own current {args.liberty}")
    report.say(f"cuts {args.cuts}")
    report.say("model: the rail pins of every I/O cell on each layer, placed by the DEF; layers joined by the "
               "cells' own cuts; a corner's stubs joined as an L; pads' ports joined inside the cell without "
               "resistance; feed from the bond pad on the port's top layer; ideal supply at the bond pads")
    report.say("left out: the pads' peak switching current, simultaneous switching noise, inductance, "
               "bond wires and package, the cells' wiring below Metal3, the pads' VDD current")
    report.say(f"limits: drop {drop_limit:g}% of the rail's voltage ({args.limits}); "
               f"DCCURRENTDENSITY AVERAGE of {args.lef} in mA/um or mA/cut")
    verdict = 0
    power = None
    currents = {}
    for net in (args.supply, args.ground):
        if net not in layout.nets:
            raise CheckError(f"{args.def_file} has no special net {net}")
        cells = io_cells(layout, macros, layout.nets[net]["pins"])
        if not cells:
            raise CheckError(f"no I/O cell of the LEFs connects to {net}")
        frame = assign_sides(cells)

        # Read the pads' own current from the supply pin's Liberty power
        if power is None:
            pins = {pin for cell in cells.values() for pin in cell["pins"]}
            if len(pins) != 1:
                raise CheckError(f"{net} joins the I/O cells' pins {sorted(pins)}, not one pin")
            power = Power(args.liberty, pins.pop())
            progress(f"read {args.liberty}, {len(power.cells)} cells")
        pads = {name: cell for name, cell in cells.items() if cell["master"] in power.cells}
        for name, cell in cells.items():
            if name not in pads and macros[cell["master"]]["class"] != "PAD SPACER":
                raise CheckError(f"{name} ({cell['master']}, class {macros[cell['master']]['class']}) "
                                 f"has no cell in {args.liberty}")
        for name, cell in pads.items():
            if name not in currents:
                currents[name] = pad_current(power, name, cell["master"], activity, args)

        # Build and solve the rail's network
        rail = build_rail(net, layout, macros, technology, cuts, frame, cells, args.def_file)
        add_cell_nodes(rail, pads)
        add_wires(rail)
        corners = [name for name, cell in cells.items() if len(cell["sides"]) == 2]
        if len(corners) != 4:
            rail.faults.append(f"{net}: {len(corners)} corner cells, so the ring is not closed")
        for name in corners:
            if rail.corner_links.get(name, 0) == 0:
                rail.faults.append(f"{net}: corner {name} joins no band of its two sides")
        progress(f"{net}: {len(rail.names)} nodes, {len(rail.edges)} resistors, {len(rail.sources)} pads")
        loads = numpy.zeros((len(rail.names), 2))
        for name, cell in pads.items():
            loads[cell["node"]] += currents[name][1:]
        drops, flows = solve(rail, loads)
        progress(f"{net}: solved")

        # Report the rail
        volts = {currents[name][0] for name in pads}
        if len(volts) != 1:
            raise CheckError(f"the pads of {net} give {power.supply_pin} at {sorted(volts)} V")
        masters = sorted({cells[name]["master"] for name in rail.sources.values()})
        idle = sorted({cell["master"] for name, cell in cells.items() if name not in pads})
        report.say()
        report.say(f"{net}: {len(rail.sources)} pads ({', '.join(masters)}), {len(cells)} I/O cells, "
                   f"{len(rail.names)} nodes, {len(rail.edges)} resistors, at {min(volts):g} V")
        report.say(f"  spacer cells, which draw nothing: {', '.join(idle) or 'none'}")
        for fault in rail.faults:
            report.say(f"  FAIL {fault}")
            verdict = 1
        scenarios = ("workload", f"worst case, every output at {args.worst_mhz:g} MHz or its workload rate if higher")
        for column, scenario in enumerate(scenarios):
            passed = report_scenario(report, rail, technology, drops[:, column], flows[:, column],
                                     loads[:, column].sum(), scenario, min(volts), drop_limit)
            if not passed:
                verdict = 1
    return verdict


def pad_current(power, name, master, activity, args):
    outputs = {pin.args[0] for pin in power.cells[master].each("pin")
               if pin.attributes.get("is_pad") == "true" and pin.attributes.get("direction") in ("output", "inout")}

    def rate(pin, worst):
        entry = f"{name}.{pin}".replace("\\", "")
        if entry not in activity:
            raise CheckError(f"{args.activity} has no activity of {name}/{pin}")
        if worst and pin in outputs:
            return max(activity[entry], 2e6 * args.worst_mhz)
        return activity[entry]

    volts = power.volts(master)
    return (volts,) + tuple(power.current(master, lambda pin: rate(pin, worst), args.load_pf, volts)
                            for worst in (False, True))


def report_scenario(report, rail, technology, drops, flows, drawn, scenario, volts, drop_limit):
    passed = True
    supplied = []
    for node, name in sorted(rail.sources.items(), key=lambda item: item[1]):
        amperes = sum(flows[index] for index, edge in enumerate(rail.edges) if edge[1] == node)
        amperes -= sum(flows[index] for index, edge in enumerate(rail.edges) if edge[0] == node)
        supplied.append(f"{name} {amperes * 1000:.2f}")
    report.say(f"  {scenario}: {drawn * 1000:.2f} mA drawn, supplied by the pads (mA) {', '.join(supplied)}")

    # Worst static drop
    worst = int(numpy.argmax(drops))
    millivolts = drops[worst] * 1000
    percent = millivolts / (volts * 1000) * 100
    over = percent > drop_limit
    passed = passed and not over
    report.say(f"    {'FAIL ' if over else ''}drop {millivolts:.3f} mV, {percent:.4f}% of {volts:g} V "
               f"(at most {drop_limit:g}%), at {rail.names[worst][1]}")

    # Worst current density of each kind of resistor
    for kinds, title in ((("wire", "corner"), "rail"), (("via",), "via"), (("feed",), "feed")):
        found = None
        for index, (_, _, _, (kind, layer, size, label)) in enumerate(rail.edges):
            if kind in kinds:
                ratio = density(technology, layer, size, abs(flows[index]))
                if found is None or ratio > found[0]:
                    found = (ratio, kind, layer, size, abs(flows[index]), label)
        if found is None:
            report.say(f"    FAIL the network has no {title}")
            passed = False
            continue
        ratio, kind, layer, size, amperes, label = found
        unit, per = ("cuts", "cut") if kind == "via" else ("um", "um")
        report.say(f"    {'FAIL ' if ratio > 1 else ''}{title} ratio {ratio:.4f}: {amperes * 1000:.3f} mA in "
                   f"{size:g} {unit} of {layer} against {limit(technology, layer):g} mA/{per}, {kind} at {label}")
        passed = passed and ratio <= 1
    return passed


if __name__ == "__main__":
    sys.exit(main())
