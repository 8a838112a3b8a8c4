#!/usr/bin/env python3
"""Pinout and board timing sheet of the signed-off chip."""

import argparse
import csv
import hashlib
import math
import os
import re
import sys

from layout_text import def_statements, die_area, read_lef_masters
import textwrap

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SIDES = ("west", "north", "east", "south")
RAILS = ("VDD", "VSS", "IOVDD", "IOVSS")

SAMPLE_INPUTS = [f"smp_in_{lane}[{bit}]" for lane in "iq" for bit in range(15, -1, -1)] + ["smp_in_valid", "smp_in_sweep"]
SAMPLE_OUTPUTS = [f"smp_out_{lane}[{bit}]" for lane in "iq" for bit in range(15, -1, -1)] + ["smp_out_valid", "smp_out_sweep"]
CONTROL_PINS = ["core_clk", "rst_n", "test_mode", "scan_en", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq"]
INPUT_BUSES = {"smp_in_i": "``smp_in_i[15:0]``", "smp_in_q": "``smp_in_q[15:0]``",
               "control": "``smp_in_valid``, ``smp_in_sweep``"}
CHECKS = ("input_setup", "input_hold", "output_setup", "output_hold", "miso_valid")


class DataError(Exception):
    pass


def say(message):
    print(f"board_sheet: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bus_of(pin):
    if pin.startswith("smp_in_i["):
        return "smp_in_i"
    if pin.startswith("smp_in_q["):
        return "smp_in_q"
    return "control"


def read_corner(path, corner, run_files):
    """Return the rows of one corner's timing file, checked against the run's files."""
    if not os.path.isfile(path):
        raise DataError(f"no timing file for corner {corner} ({path})")
    sources = {}
    rows = []
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    body = []
    for line in lines:
        if line.startswith("#"):
            words = line[1:].split()
            if words and words[0] in ("netlist", "parasitics") and len(words) == 3:
                sources[words[0]] = (words[1], words[2])
            elif words[:1] == ["corner"] and len(words) == 2:
                sources["corner"] = words[1]
            else:
                raise DataError(f"{path}: unparsed line '{line}'")
        else:
            body.append(line)
    if sources.get("corner") != corner:
        raise DataError(f"{path} holds corner {sources.get('corner')}, not {corner}")
    for kind in ("netlist", "parasitics"):
        if kind not in sources:
            raise DataError(f"{path} names no {kind}")
        expected = run_files[kind](corner)
        if os.path.realpath(sources[kind][0]) != os.path.realpath(expected):
            raise DataError(f"{path} was timed on {sources[kind][0]}, not on the run's {expected}")
        if sources[kind][1] != sha256(expected):
            raise DataError(f"{path} was timed on another version of {expected}")
    reader = csv.DictReader(body)
    columns = ["corner", "pin", "check", "value_ns", "slack_ns", "startpoint", "endpoint"]
    if reader.fieldnames != columns:
        raise DataError(f"{path}: columns {reader.fieldnames}, not {columns}")
    for number, row in enumerate(reader, start=1):
        if None in row or None in row.values():
            raise DataError(f"{path}: data row {number} has {len(row)} fields")
        if row["corner"] != corner or row["check"] not in CHECKS:
            raise DataError(f"{path}: unparsed data row {number}: {row}")
        try:
            row["value_ns"] = float(row["value_ns"])
            row["slack_ns"] = float(row["slack_ns"])
        except ValueError:
            raise DataError(f"{path}: data row {number} holds no numbers: {row}") from None
        if not (math.isfinite(row["value_ns"]) and math.isfinite(row["slack_ns"])):
            raise DataError(f"{path}: data row {number} holds no finite numbers: {row}")
        rows.append(row)
    return rows


def index_corner(rows, path):
    """Return one row for each pin and check, and the MISO rows by startpoint."""
    found = {}
    miso = {}
    for row in rows:
        if row["check"] == "miso_valid":
            if row["pin"] != "spi_miso" or row["startpoint"] in miso:
                raise DataError(f"{path}: unexpected MISO row {row}")
            miso[row["startpoint"]] = row
            continue
        key = (row["pin"], row["check"])
        if key in found:
            raise DataError(f"{path}: {row['check']} of {row['pin']} given twice")
        found[key] = row
    for pins, checks in ((SAMPLE_INPUTS, ("input_setup", "input_hold")),
                         (SAMPLE_OUTPUTS, ("output_setup", "output_hold"))):
        for pin in pins:
            for check in checks:
                if (pin, check) not in found:
                    raise DataError(f"{path}: no {check} of {pin}")
    extra = set(found) - {(pin, check) for pin in SAMPLE_INPUTS for check in ("input_setup", "input_hold")} \
        - {(pin, check) for pin in SAMPLE_OUTPUTS for check in ("output_setup", "output_hold")}
    if extra:
        raise DataError(f"{path}: unexpected rows {sorted(extra)}")
    if not any("/" in start for start in miso):
        raise DataError(f"{path}: no MISO path from a register")
    return found, miso


def net_pins(handle, section, nets):
    """Note the connections of the nets that reach a pin, without their wiring."""
    name = None
    connections = []
    collecting = False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            return
        if stripped.startswith("- "):
            name = stripped.split()[1]
            connections = []
            collecting = True
        if name is None or not collecting:
            continue
        head = stripped.split("+", 1)[0] if not stripped.startswith("+") else ""
        connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if "+" in stripped or stripped.endswith(";"):
            collecting = False
            if any(inst == "PIN" for inst, _ in connections):
                nets[name] = connections
    raise DataError(f"DEF section {section} has no end")


def read_def(path):
    layout = {"units": None, "die": None, "pads": {}, "pins": {}, "nets": {}}
    if not os.path.isfile(path):
        raise DataError(f"no DEF {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = die_area(line)
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(sg13g2_IOPad\w+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                                     r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        layout["pads"][name] = (master, float(x), float(y), orient)
                    elif re.match(r"-\s+\S+\s+sg13g2_IOPad", statement):
                        raise DataError(f"{path}: pad not placed: {statement}")
            elif words[0] == "PINS":
                for statement in def_statements(handle, "PINS"):
                    match = re.match(r"-\s+(\S+)\s+.*?\+\s+DIRECTION\s+(\w+)", statement)
                    if not match:
                        raise DataError(f"{path}: unparsed pin {statement[:80]}")
                    use = re.search(r"\+\s+USE\s+(\w+)", statement)
                    layout["pins"][match.group(1)] = (match.group(2), use.group(1) if use else "SIGNAL")
            elif words[0] in ("NETS", "SPECIALNETS"):
                net_pins(handle, words[0], layout["nets"])
    for key in ("units", "die"):
        if layout[key] is None:
            raise DataError(f"{path} has no {key.upper()}")
    if not layout["pads"]:
        raise DataError(f"{path} has no pad cells")
    return layout


def pinout(layout, sizes):
    """Return each pad with its pin, direction, side, order and centre."""
    units = layout["units"]
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in layout["die"])
    pin_of = {}
    for net, connections in layout["nets"].items():
        names = [pin for inst, pin in connections if inst == "PIN"]
        for inst, pin in connections:
            if inst != "PIN" and pin == "pad":
                pin_of.setdefault(inst, set()).update(names)
    pads = []
    for name, (master, x, y, orient) in layout["pads"].items():
        if master not in sizes:
            raise DataError(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = x / units, y / units
        centre_x, centre_y = x0 + width / 2, y0 + height / 2
        distances = {"west": centre_x - die_x0, "east": die_x1 - centre_x,
                     "south": centre_y - die_y0, "north": die_y1 - centre_y}
        side = min(distances, key=distances.get)
        # A supply pad reaches its rail's pin only through its bond pad, which the layout
        # names after the pad with the prefix IO_BOND_.
        names = pin_of.get(name, set()) | pin_of.get(f"IO_BOND_{name}", set())
        if len(names) != 1:
            raise DataError(f"pad {name} ({master}) reaches {len(names)} pins")
        pin = names.pop()
        if pin not in layout["pins"]:
            raise DataError(f"pad {name} reaches {pin}, which the DEF does not list as a pin")
        direction, use = layout["pins"][pin]
        kind = {"POWER": "power", "GROUND": "ground"}.get(use, {"INPUT": "in", "OUTPUT": "out"}.get(direction, direction.lower()))
        pads.append({"pin": pin, "instance": name, "master": master, "direction": kind, "side": side,
                     "x": centre_x, "y": centre_y, "span": (x0, x0 + width)})
    for side in SIDES:
        along = {"west": lambda pad: pad["y"], "north": lambda pad: pad["x"],
                 "east": lambda pad: -pad["y"], "south": lambda pad: pad["x"]}[side]
        for order, pad in enumerate(sorted((pad for pad in pads if pad["side"] == side), key=along), start=1):
            pad["order"] = order
    return pads, (die_x0, die_x1)


def check_pinout(pads, die, fail):
    die_x0, die_x1 = die
    width = die_x1 - die_x0
    by_pin = {}
    for pad in pads:
        by_pin.setdefault(pad["pin"], []).append(pad)
    groups = (("sample input", SAMPLE_INPUTS + ["smp_clk"]), ("sample output", SAMPLE_OUTPUTS + ["smp_clk_out"]),
              ("control and test", CONTROL_PINS))
    for label, names in groups:
        missing = [name for name in names if name not in by_pin]
        doubled = [name for name in names if len(by_pin.get(name, [])) > 1]
        if missing or doubled:
            fail(f"{label} pads: missing {missing}, more than once {doubled}")
    for rail in RAILS:
        sides = sorted(pad["side"] for pad in by_pin.get(rail, []))
        if sides != sorted(SIDES):
            fail(f"{rail} pads on the edges {sides}, not one on each")
    known = set(SAMPLE_INPUTS + SAMPLE_OUTPUTS + CONTROL_PINS + list(RAILS) + ["smp_clk", "smp_clk_out"])
    for pin in sorted(set(by_pin) - known):
        fail(f"pad of unexpected pin {pin}")
    if len(pads) != 95:
        fail(f"{len(pads)} pads, not 95")
    for pin in SAMPLE_INPUTS + ["smp_clk"]:
        for pad in by_pin.get(pin, []):
            if not (pad["side"] == "west" or (pad["side"] == "north" and pad["span"][1] <= die_x0 + 0.75 * width)):
                fail(f"{pin} lies on the {pad['side']} edge at ({pad['x']:.1f}, {pad['y']:.1f}) um, "
                     "outside the west edge and the western three quarters of the north edge")
    for pin in SAMPLE_OUTPUTS + ["smp_clk_out"]:
        for pad in by_pin.get(pin, []):
            if not (pad["side"] == "east" or (pad["side"] == "south" and pad["span"][0] >= die_x0 + 0.25 * width)):
                fail(f"{pin} lies on the {pad['side']} edge at ({pad['x']:.1f}, {pad['y']:.1f}) um, "
                     "outside the east edge and the eastern three quarters of the south edge")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def code(name):
    return f"``{name}``"


def startpoint_label(start):
    if "/" not in start:
        return f"Pin {code(start)}"
    return f"Register {code(start.split('$')[0])}"


def ns(value):
    return f"{value:.2f}"


def build(args):
    failures = []

    def fail(message):
        failures.append(message)
        say(f"MISSED {message}")

    run = args.signoff.rstrip("/")
    run_files = {"netlist": lambda corner: os.path.join(run, "layout", "final.v"),
                 "parasitics": lambda corner: os.path.join(run, "parasitics", f"{corner}.spef")}

    # Read each corner's figures
    corners = {}
    for corner in CORNERS:
        path = os.path.join(args.timing, f"{corner}.csv")
        rows = read_corner(path, corner, run_files)
        corners[corner] = index_corner(rows, path)
        say(f"{corner}: {len(rows)} figures read from {path}")

    # Read the pinout and check its rules
    def_path = args.def_file or os.path.join(run, "layout", "final.def")
    say(f"reading {def_path}")
    sizes = {name: master["size"] for name, master in read_lef_masters(args.lef).items()}
    pads, die = pinout(read_def(def_path), sizes)
    say(f"{len(pads)} pads found")
    check_pinout(pads, die, fail)

    # Find the worst input of each bus
    input_rows = []
    for corner, (found, _) in corners.items():
        for bus, label in INPUT_BUSES.items():
            pins = [pin for pin in SAMPLE_INPUTS if bus_of(pin) == bus]
            setup = max((found[(pin, "input_setup")] for pin in pins), key=lambda row: row["value_ns"])
            hold = max((found[(pin, "input_hold")] for pin in pins), key=lambda row: row["value_ns"])
            setup_margin = args.input_setup - setup["value_ns"]
            hold_margin = args.input_hold - hold["value_ns"]
            for check, row, margin in (("setup", setup, setup_margin), ("hold", hold, hold_margin)):
                if margin < 0:
                    fail(f"{corner}: {row['pin']} needs {row['value_ns']:.3f} ns of input {check}, "
                         f"more than the {getattr(args, 'input_' + check):.2f} ns of the window")
            input_rows.append([corner, label, ns(setup["value_ns"]), ns(setup_margin), code(setup["pin"]),
                               ns(hold["value_ns"]), ns(hold_margin), code(hold["pin"])])

    # Find the worst output
    output_rows = []
    for corner, (found, _) in corners.items():
        setup = min((found[(pin, "output_setup")] for pin in SAMPLE_OUTPUTS), key=lambda row: row["value_ns"])
        hold = min((found[(pin, "output_hold")] for pin in SAMPLE_OUTPUTS), key=lambda row: row["value_ns"])
        setup_margin = setup["value_ns"] - args.output_setup
        hold_margin = hold["value_ns"] - args.output_hold
        for check, row, margin in (("setup", setup, setup_margin), ("hold", hold, hold_margin)):
            if margin < 0:
                fail(f"{corner}: {row['pin']} gives the FPGA {row['value_ns']:.3f} ns of {check}, "
                     f"less than {getattr(args, 'output_' + check):.2f} ns")
        output_rows.append([corner, ns(setup["value_ns"]), ns(setup_margin), code(setup["pin"]),
                            ns(hold["value_ns"]), ns(hold_margin), code(hold["pin"])])

    # Find the latest MISO of each path start
    miso_rows = []
    for corner, (_, miso) in corners.items():
        for start, row in sorted(miso.items(), key=lambda item: "/" not in item[0]):
            margin = args.miso_valid - row["value_ns"]
            if margin < 0:
                fail(f"{corner}: MISO is valid {row['value_ns']:.3f} ns after SCK falls on the path from {start}, "
                     f"later than {args.miso_valid:.1f} ns")
            miso_rows.append([corner, startpoint_label(start), ns(row["value_ns"]), ns(margin)])

    return write_sheet(args, run, pads, input_rows, output_rows, miso_rows, failures), failures


def paragraph(text):
    return textwrap.wrap(text, width=80, break_long_words=False, break_on_hyphens=False) + [""]


def write_sheet(args, run, pads, input_rows, output_rows, miso_rows, failures):
    # Open with the source of the figures and the verdict
    corner_list = f"{', '.join(code(corner) for corner in CORNERS[:-1])} and {code(CORNERS[-1])}"
    lines = [
        ".. This page is generated by scripts/board_sheet.py from the sign-off run in",
        f"   {run} at commit {args.commit}. Regenerate it rather than edit it.",
        "",
        "Board timing",
        "============",
        "",
    ]
    lines += paragraph(
        "puccoon_dic sits in a ring of 95 pads: 35 for the sample input, 35 for the sample output, 9 for "
        "control and test, and 16 for the supplies, with one pad of each rail on every edge. You need the "
        "place of each pad and the timing at the pins when you lay out the board and constrain the FPGA. "
        f"The figures below come from the routed netlist and the extracted parasitics of the sign-off run "
        f"in ``{run}`` at commit ``{args.commit}``, at the corners {corner_list}.")
    if failures:
        lines += paragraph("The layout misses the following targets and is not fit for the board as it stands.")
        lines += [f"* {message}." for message in failures] + [""]
    else:
        lines += paragraph("The layout meets every target below at every corner.")

    # Write the pinout
    lines += ["Pinout", "------", ""]
    lines += paragraph(
        "Sides are named as seen from above the die. The order counts the pads of a side from south to "
        "north on the west side, from west to east on the north and south sides and from north to south "
        "on the east side, as the specification's pad order does. The position is the centre of the pad "
        "cell in micrometres from the southwest corner of the die.")
    ordered = sorted(pads, key=lambda pad: (SIDES.index(pad["side"]), pad["order"]))
    lines += table(["Pin", "Direction", "Pad cell", "Side", "Order", "Position (um)"],
                   [[code(pad["pin"]), pad["direction"], code(pad["master"]), pad["side"], str(pad["order"]),
                     f"{pad['x']:.1f}, {pad['y']:.1f}"] for pad in ordered],
                   widths=[22, 12, 24, 10, 8, 24])

    # Write the timing tables
    lines += ["Timing at the pins", "------------------", ""]
    lines += paragraph(
        "Each corner was timed with its own standard cell, I/O and SRAM views, the functional constraints, "
        "propagated clocks, 5% on-chip variation on every delay and 10 pF on every output. Each figure is "
        "the timer's slack against the target, turned back into a time, so it also takes in the clock "
        "uncertainty of the constraints. The margin is what is left beyond the target, and a negative "
        "margin is a missed target.")
    lines += ["Sample input", "~~~~~~~~~~~~", ""]
    lines += paragraph(
        f"You must hold the input bus valid from {args.input_setup:.2f} ns before to {args.input_hold:.2f} ns "
        "after the rising edge of ``smp_clk`` at the pins. The table gives the setup and the hold that the "
        "chip itself needs there, for the worst pin of each bus.")
    lines += table(["Corner", "Bus", "Setup (ns)", "Margin (ns)", "Worst pin", "Hold (ns)", "Margin (ns)", "Worst pin"],
                   input_rows, widths=[16, 22, 9, 9, 13, 9, 9, 13])
    lines += ["Sample output", "~~~~~~~~~~~~~", ""]
    lines += paragraph(
        "The output bus changes on the rising edge of ``smp_clk``, and you capture it in the FPGA on the "
        "rising edge of ``smp_clk_out`` half a period later. The setup and the hold that the FPGA gets are "
        "therefore each half a period less the skew of the data pin against ``smp_clk_out``. The FPGA "
        f"needs {args.output_setup:.2f} ns of setup and {args.output_hold:.2f} ns of hold, and the table "
        "gives what it gets from the worst output.")
    lines += table(["Corner", "Setup (ns)", "Margin (ns)", "Worst pin", "Hold (ns)", "Margin (ns)", "Worst pin"],
                   output_rows, widths=[18, 11, 11, 14, 11, 11, 14])
    lines += ["Register port", "~~~~~~~~~~~~~", ""]
    lines += paragraph(
        "``spi_miso`` changes on the falling edge of ``spi_sck``. The host drives ``spi_mosi`` and "
        f"``spi_cs_n`` {args.spi_input_min:.0f} to {args.spi_input_max:.0f} ns after a falling edge of "
        "``spi_sck``. The table gives the time from that edge "
        "at the pin until MISO is valid, for each start of a path to the pin, and the margin to the "
        f"{args.miso_valid:.1f} ns that the host allows. The path from ``spi_cs_n`` counts from the falling "
        f"edge before a chip-select change at {args.spi_input_max:.0f} ns, the latest in that window.")
    lines += table(["Corner", "Path from", "Valid after (ns)", "Margin (ns)"], miso_rows, widths=[20, 44, 18, 18])

    text = "\n".join(lines).rstrip() + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".new", args.output)
    return args.output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="folder of the per-corner timing files")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", help="DEF of the pinout, by default the run's final.def")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad cells' sizes")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--input-setup", type=float, default=2.5)
    parser.add_argument("--input-hold", type=float, default=1.5)
    parser.add_argument("--output-setup", type=float, default=3.0)
    parser.add_argument("--output-hold", type=float, default=1.0)
    parser.add_argument("--miso-valid", type=float, default=20.0)
    parser.add_argument("--spi-input-min", type=float, default=0.0)
    parser.add_argument("--spi-input-max", type=float, default=10.0)
    args = parser.parse_args()
    if not args.commit.strip():
        say("ERROR no commit given")
        return 1
    try:
        output, failures = build(args)
    except (DataError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"ERROR cannot write the sheet: {error}")
        return 1
    say(f"wrote {output}")
    if failures:
        say(f"targets missed: {len(failures)}")
        return 1
    say("every target met at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
