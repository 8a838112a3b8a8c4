#!/usr/bin/env python3
"""Starting area of the synthesized netlist by unit."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_s?dfrb")
GATE = re.compile(r"^sg13g2_s?lgcp")


class ReportError(Exception):
    pass


def read_areas(paths):
    """Return the area of every cell of the Liberty files."""
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, area in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas[name] = float(area)
    if not areas:
        raise ReportError("the Liberty files give no cell areas")
    return areas


def read_twins(path):
    """Return the scan twin of each plain flop from the layout settings."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+scan_twins\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise ReportError(f"{path} sets no scan_twins")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def read_netlist(path):
    """Return the instances of a flat netlist as (master, name, pins)."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\?[^()]*?)\s*\)", body)}
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        raise ReportError(f"{path} holds no standard cells")
    return instances


def unit_of(name):
    """Name the unit of a register from its hierarchical name."""
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "core top"
    return "u_transform" if parts[1] in ("g_fft", "g_dft") else parts[1]


def report(args):
    areas = read_areas(args.lib)
    twins = read_twins(args.settings)
    instances = read_netlist(args.netlist)

    # Give each logic cell the unit of the first register its output reaches
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
    owner = {}
    queue = collections.deque()
    for master, name, pins in instances:
        if FLOP.match(master) or GATE.match(master):
            queue.extend((net, unit_of(name)) for pin, net in pins.items() if pin not in OUTPUT_PINS)
    while queue:
        net, unit = queue.popleft()
        index = driver.get(net)
        if index is None or index in owner:
            continue
        master, name, pins = instances[index]
        if FLOP.match(master) or GATE.match(master):
            continue
        owner[index] = unit
        queue.extend((pin_net, unit) for pin, pin_net in pins.items() if pin not in OUTPUT_PINS)

    # Sum flops as their scan twins, and the logic
    table = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index, (master, name, pins) in enumerate(instances):
        if master.startswith("sg13g2_IOPad") or master not in areas:
            if not master.startswith("sg13g2_IOPad"):
                raise ReportError(f"no Liberty area for {master} of {name}")
            continue
        if FLOP.match(master):
            scan = twins.get(master, master)
            if scan not in areas:
                raise ReportError(f"no Liberty area for the scan twin {scan} of {master}")
            row = table[unit_of(name)]
            row[0] += 1
            row[1] += areas[scan]
        else:
            row = table[owner.get(index, "ports and ties")]
            row[2] += 1
            row[3] += areas[master]

    print(f"area_by_unit: {args.netlist}, flops counted as their scan twins, logic by the register it feeds")
    print(f"{'unit':16s} {'flops':>6s} {'flops mm2':>10s} {'logic':>7s} {'logic mm2':>10s} {'total mm2':>10s}")
    total = [0, 0.0, 0, 0.0]
    for unit, row in sorted(table.items(), key=lambda item: -(item[1][1] + item[1][3])):
        print(f"{unit:16s} {row[0]:6d} {row[1] / 1e6:10.3f} {row[2]:7d} {row[3] / 1e6:10.3f} {(row[1] + row[3]) / 1e6:10.3f}")
        total = [a + b for a, b in zip(total, row)]
    print(f"{'total':16s} {total[0]:6d} {total[1] / 1e6:10.3f} {total[2]:7d} {total[3] / 1e6:10.3f} {(total[1] + total[3]) / 1e6:10.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with the scan twins")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()
    try:
        report(args)
    except (ReportError, OSError) as error:
        print(f"area_by_unit: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
