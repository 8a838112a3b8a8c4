#!/usr/bin/env python3
"""Floorplan check of the placed design."""

import argparse
import re
import sys

from layout_text import def_statements, die_area, read_lef_masters

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FW": "MX90", "FS": "MX", "FE": "MY90"}
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


class CheckError(Exception):
    pass


def read_settings(paths):
    """Return the plain `set NAME VALUE` lines and the pad order of the settings, later files first."""
    settings = {}
    order = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            settings[match.group(1)] = match.group(2).strip("{}").split()
        for match in re.finditer(r"^set\s+pad_order\((\w+)\)\s+\{([^}]*)\}", text, re.M):
            order[match.group(1)] = match.group(2).split()
    for key in ("max_utilization", "keepout_fraction", "signal_layers", "macro_channel", "macro_halo",
                "macro_east_limit", "macro_column_slots", "sram_master", "clock_gate_master", "supply_pad_masters"):
        if key not in settings:
            raise CheckError(f"{' '.join(paths)} set no {key}")
    if sorted(order) != ["east", "north", "south", "west"]:
        raise CheckError(f"{' '.join(paths)} give the pad order of {sorted(order)}, not of four edges")
    return settings, order


def read_spec_pad_order(path):
    """Return the pad order table of the specification, each edge in its own direction."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^Pad order\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n)", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no section Pad order")
    order = {}
    rows = re.findall(r"\*\s+-\s+(West|North|East|South)\s*\n\s+-\s+[^\n]+\n\s+-\s+([^\n]+)", section.group(1))
    for edge, pads in rows:
        names = []
        for item in (part.strip() for part in pads.split(",")):
            span = re.fullmatch(r"``(\w+)\[(\d+)\]``\s+to\s+``(\w+)\[(\d+)\]``", item)
            if span and span.group(1) == span.group(3):
                first, last = int(span.group(2)), int(span.group(4))
                step = 1 if last >= first else -1
                names += [f"{span.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            elif re.fullmatch(r"``[\w\[\]]+``", item):
                names.append(item.strip("`"))
            elif item in ("VDD", "VSS", "IOVDD", "IOVSS"):
                names.append(item)
            elif item == "filler site":
                names.append("FILLER")
            else:
                raise CheckError(f"{path}: cannot read '{item}' in the pad order of the {edge} edge")
        order[edge.lower()] = names
    if sorted(order) != ["east", "north", "south", "west"]:
        raise CheckError(f"{path}: the pad order table gives the edges {sorted(order)}")
    return order


def read_netlist_cells(path):
    """Return the standard cells of a synthesized netlist by their names in DEF."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        name = name[1:] if name.startswith("\\") else name
        cells[name.replace("[", "\\[").replace("]", "\\]")] = master
    if not cells:
        raise CheckError(f"{path} holds no standard cells")
    return cells


def read_net(statement, layout):
    """Note a net's pins and, for signal nets, the boxes of its wires."""
    parts = statement.split(None, 2)
    if len(parts) < 2:
        return
    net = parts[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    layout["nets"].setdefault(net, []).extend(pins)
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    if use and use.group(1) in ("POWER", "GROUND"):
        return
    for layer, points in re.findall(
            r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(?:\d+\s+)?(?:\+\s*SHAPE\s+\w+\s+)?"
            r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", statement):
        x = y = None
        xs, ys = [], []
        for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
            x = x if px == "*" else float(px) / layout["units"]
            y = y if py == "*" else float(py) / layout["units"]
            xs.append(x)
            ys.append(y)
        # A record of one point is a via or a patch, which lands on its layer but runs on none
        kind = "wire" if len(xs) > 1 else "via"
        layout["wires"].append((net, layer, (min(xs), min(ys), max(xs), max(ys)), kind))


def read_def(path):
    layout = {"components": {}, "nets": {}, "rows": [], "die": None, "units": None, "wires": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = die_area(line)
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        layout["components"][name] = (master, float(x), float(y), orient)
                    elif re.match(r"-\s+(\S+)\s+(\S+)", statement):
                        unplaced = statement.split()[1]
                        layout["components"][unplaced] = (statement.split()[2], None, None, None)
            elif words[0] in ("NETS", "SPECIALNETS"):
                for statement in def_statements(handle, words[0]):
                    read_net(statement, layout)
    for key in ("units", "die"):
        if layout[key] is None:
            raise CheckError(f"{path} has no {key.upper()}")
    if not layout["components"] or not layout["rows"]:
        raise CheckError(f"{path} has no components or no rows")
    return layout


def check(args):
    failures = []

    def fail(message):
        failures.append(message)
        print(f"check_floorplan: FAIL {message}")

    settings, pad_order = read_settings(args.settings)
    spec_order = read_spec_pad_order(args.spec)
    for edge in ("west", "north", "east", "south"):
        if pad_order[edge] != spec_order[edge]:
            fail(f"the settings' pad order of the {edge} edge differs from the specification's")
    print(f"check_floorplan: pad order of {args.spec} read, {sum(map(len, spec_order.values()))} sites")
    masters = read_lef_masters(args.lef)
    print(f"check_floorplan: reading {args.def_file}")
    layout = read_def(args.def_file)
    units = layout["units"]
    components = layout["components"]

    unplaced = [name for name, item in components.items() if item[1] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    def box(name):
        master, x, y, orient = components[name]
        if master not in masters or masters[master]["size"] is None:
            raise CheckError(f"no LEF gives the size of {master}")
        width, height = masters[master]["size"]
        if ORIENTATIONS.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (x / units, y / units, x / units + width, y / units + height)

    # Core: the rows' outline
    row_boxes = []
    for row in layout["rows"]:
        site, x, y = row[2], float(row[3]), float(row[4])
        if site not in masters or masters[site]["size"] is None:
            raise CheckError(f"no LEF gives the size of site {site}")
        site_width, site_height = masters[site]["size"]
        count_x = int(row[row.index("DO") + 1])
        width = count_x * site_width
        row_boxes.append((x / units, y / units, x / units + width, y / units + site_height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    side = core[2] - core[0]
    print(f"check_floorplan: core ({core[0]:.2f} {core[1]:.2f}) to ({core[2]:.2f} {core[3]:.2f}), S = {side:.2f} um")
    if abs((core[3] - core[1]) - side) > 1.0:
        fail(f"the core is not square: {side:.2f} by {core[3] - core[1]:.2f} um")

    # Keep-out: the northeast square of side S/5
    fraction = float(settings["keepout_fraction"][0])
    keepout = (core[2] - fraction * side, core[3] - fraction * side, core[2], core[3])

    def overlaps(first, second):
        return first[0] < second[2] - 1e-3 and second[0] < first[2] - 1e-3 and \
            first[1] < second[3] - 1e-3 and second[1] < first[3] - 1e-3

    # Utilization: cells and macros over the core less the keep-out
    cell_area = 0.0
    macro_area = 0.0
    counts = {"scan": 0, "plain": 0, "gates": 0}
    for name, (master, x, y, orient) in components.items():
        info = masters.get(master)
        if info is None:
            raise CheckError(f"no LEF describes {master} of {name}")
        if info["class"] == "CORE":
            cell_area += info["size"][0] * info["size"][1]
        elif info["class"] == "BLOCK":
            macro_area += info["size"][0] * info["size"][1]
        if PLAIN_FLOP.match(master):
            counts["plain"] += 1
        elif SCAN_FLOP.match(master):
            counts["scan"] += 1
        elif master == settings["clock_gate_master"][0]:
            counts["gates"] += 1
        if x is not None and info["class"] in ("CORE", "BLOCK") and overlaps(box(name), keepout):
            fail(f"{name} ({master}) lies in the keep-out")
    # Starting utilization: the synthesized cells, each flop as its scan flop
    start_area = 0.0
    removed = 0
    for name, netlist_master in read_netlist_cells(args.netlist).items():
        placed_master = components[name][0] if name in components else None
        if placed_master is None:
            removed += 1
        if PLAIN_FLOP.match(netlist_master) and not (placed_master and SCAN_FLOP.match(placed_master)):
            fail(f"flop {name} is not a scan flop in the placed design")
            continue
        master = placed_master if PLAIN_FLOP.match(netlist_master) else netlist_master
        info = masters.get(master)
        if info is None or info["size"] is None:
            raise CheckError(f"no LEF gives the size of {master} of {name}")
        if info["class"] == "CORE":
            start_area += info["size"][0] * info["size"][1]
    print(f"check_floorplan: {removed} synthesized cells, buffers and ties, were taken out by placement repair")
    usable = side * side * (1 - fraction * fraction)
    utilization = (start_area + macro_area) / usable
    final = (cell_area + macro_area) / usable
    limit = float(settings["max_utilization"][0])
    print(f"check_floorplan: starting cells {start_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"starting utilization {100 * utilization:.1f}% of the core less the keep-out (limit {100 * limit:.0f}%)")
    if args.routed:
        print(f"check_floorplan: cells of the routed layout {cell_area:.0f} um2, fill cells included")
    else:
        print(f"check_floorplan: placed cells {cell_area:.0f} um2, utilization after placement repair {100 * final:.1f}%")
    if utilization > limit:
        fail(f"starting utilization {100 * utilization:.1f}% is over {100 * limit:.0f}%")

    for row, row_box in zip(layout["rows"], row_boxes):
        if overlaps(row_box, keepout):
            fail(f"row {row[1]} reaches into the keep-out")
            break
    for net, layer, wire_box, _ in layout["wires"]:
        if overlaps(wire_box, keepout):
            fail(f"net {net} runs through the keep-out on {layer}")
            break
    print(f"check_floorplan: {len(layout['wires'])} signal wire segments and vias looked at for the keep-out")

    # Scan flops and clock gates
    print(f"check_floorplan: {counts['scan']} scan flops, {counts['plain']} plain flops, {counts['gates']} clock gates")
    if counts["plain"]:
        fail(f"{counts['plain']} flops are not scan flops")
    if not counts["scan"]:
        fail("no scan flop")
    if not counts["gates"]:
        fail("no clock gate")

    # Routing layers
    layers = settings["signal_layers"]
    if layers != ["Metal2", "Metal5"]:
        fail(f"signal layers are {'-'.join(layers)}, not Metal2-Metal5")
    else:
        print("check_floorplan: signal layers Metal2 to Metal5")

    check_pads(layout, masters, settings, spec_order, box, fail)
    check_macros(layout, settings, core, box, fail)

    # Signal wires, where the DEF has any
    low, high = (int(layer[-1]) for layer in layers)
    wire_layers = {layer for _, layer, _, kind in layout["wires"] if kind == "wire"}
    for layer in sorted(wire_layers):
        if not re.match(r"Metal\d$", layer) or not low <= int(layer[-1]) <= high:
            fail(f"signal wires on {layer}")
    return failures


def check_pads(layout, masters, settings, pad_order, box, fail):
    components = layout["components"]
    supply = dict(zip(settings["supply_pad_masters"][1::2], settings["supply_pad_masters"][0::2]))
    port_of_pad = {}
    for net, pins in layout["nets"].items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        for inst, pin in pins:
            if inst != "PIN" and pin == "pad" and ports:
                port_of_pad[inst] = ports[0].replace("\\", "")
    die = layout["die"]
    die_x0, die_y0 = die[0] / layout["units"], die[1] / layout["units"]
    die_x1, die_y1 = die[2] / layout["units"], die[3] / layout["units"]
    edges = {"west": [], "north": [], "east": [], "south": []}
    pads = 0
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("sg13g2_IOPad") or x is None:
            continue
        pads += 1
        x0, y0, x1, y1 = box(name)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": centre_x - die_x0, "east": die_x1 - centre_x,
                     "south": centre_y - die_y0, "north": die_y1 - centre_y}
        edge = min(distances, key=distances.get)
        label = supply.get(master) or port_of_pad.get(name)
        if label is None:
            fail(f"pad {name} ({master}) reaches no port")
            continue
        position = {"west": centre_y, "east": -centre_y, "north": centre_x, "south": centre_x}[edge]
        edges[edge].append((position, label, name))
    expected_pads = sum(len([n for n in names if n != "FILLER"]) for names in pad_order.values())
    print(f"check_floorplan: {pads} pads placed, {expected_pads} in the pad order")
    if pads != expected_pads:
        fail(f"{pads} pads placed, the pad order has {expected_pads}")
    for edge, names in pad_order.items():
        expected = [name for name in names if name != "FILLER"]
        found = [label for _, label, _ in sorted(edges[edge])]
        if found != expected:
            for index, (want, have) in enumerate(zip(expected, found)):
                if want != have:
                    fail(f"{edge} edge, pad {index + 1}: {have} where the order has {want}")
                    break
            else:
                fail(f"{edge} edge holds {len(found)} pads, the order {len(expected)}")
        else:
            print(f"check_floorplan: {edge} edge in order, {len(found)} pads")


def check_macros(layout, settings, core, box, fail):
    components = layout["components"]
    sram = settings["sram_master"][0]
    side = core[2] - core[0]
    macros = [(box(name), ORIENTATIONS[orient], name)
              for name, (master, x, y, orient) in components.items() if master == sram and x is not None]
    print(f"check_floorplan: {len(macros)} macros")
    slots = [int(slot) for slot in settings["macro_column_slots"]]
    if len(macros) != 2 * len(slots):
        fail(f"{len(macros)} macros of {sram}, not {2 * len(slots)}")
        return
    columns = {}
    for macro_box, orient, name in macros:
        columns.setdefault(round(macro_box[0], 2), []).append((macro_box, orient, name))
        if orient not in ("R90", "R270"):
            fail(f"{name} stands {orient}, not R90 or R270")
    if len(columns) != len(slots) or any(len(column) != 2 for column in columns.values()):
        fail(f"macros stand in {len(columns)} columns of {[len(c) for c in columns.values()]}, "
             f"not {len(slots)} of two")
        return
    ordered = dict(zip(slots, (columns[x] for x in sorted(columns))))
    orients = [{orient for _, orient, _ in column} for column in ordered.values()]
    expected = [{"R90" if slot % 2 == 0 else "R270"} for slot in slots]
    if orients != expected:
        fail(f"column orientations {orients}, not {expected}: the pin edges do not face their channels")
    channel = float(settings["macro_channel"][0])
    for west, east in ((0, 1), (2, 3)):
        if west not in ordered or east not in ordered:
            continue
        gap = ordered[east][0][0][0] - ordered[west][0][0][2]
        if not 0.8 * channel <= gap <= 1.2 * channel:
            fail(f"channel between column slots {west} and {east} is {gap:.1f} um, not about {channel:.0f}")
    if abs(ordered[slots[0]][0][0][0] - core[0]) > 0.5:
        fail(f"the west column stands at x = {ordered[slots[0]][0][0][0]:.2f}, not at the core edge {core[0]:.2f}")
    limit = core[0] + float(settings["macro_east_limit"][0]) * side
    halo = float(settings["macro_halo"][0])
    east_edge = max(macro_box[2] for macro_box, _, _ in ordered[slots[-1]])
    if east_edge + halo > limit + 1e-3:
        fail(f"the east column and its halo end at x = {east_edge + halo:.2f}, east of 0.8 S ({limit:.2f})")
    else:
        print(f"check_floorplan: macro columns at x = {', '.join(f'{x:.2f}' for x in sorted(columns))}, "
              f"east column and halo end {limit - east_edge - halo:.1f} um west of 0.8 S")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", action="append", required=True, help="settings files, later ones read over earlier")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF holds the routes and fill cells")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: ERROR cannot check: {error}")
        return 2
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
