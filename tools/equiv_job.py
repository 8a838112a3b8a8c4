#!/usr/bin/env python3
"""Equivalence job for the placed netlist."""

import argparse
import os
import re
import shutil
import sys

PHYSICAL_CELLS = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+|sg13g2_fill_\d+|sg13g2_decap_\d+)$")

# The checker cuts the kit's pads open, so a pad's core pin would be a free input.
# These models make each pad the plain buffer that it is in function.
PAD_MODELS = """library (equiv_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  cell (sg13g2_IOPadIn) {
    area : 0;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut30mA) {
    area : 0;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
%s}
"""
SUPPLY_PAD = """  cell (%s) {
    area : 0;
    pin (iovdd) { direction : input; }
    pin (iovss) { direction : input; }
    pin (vdd) { direction : input; }
    pin (vss) { direction : input; }
  }
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # The checker refuses links and inputs beside the job, so work in the real folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    reference = os.path.join(inputs, "reference.v")
    for path in (reference, reference + ".boxes", args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"equiv: missing {path}")
    if not os.path.isdir(args.stages):
        sys.exit(f"equiv: missing stages folder {args.stages}")

    pad_models = os.path.join(inputs, "pads.lib")
    supply = "".join(SUPPLY_PAD % name for name in
                     ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"))
    with open(pad_models, "w") as models:
        models.write(PAD_MODELS % supply)
    print(f"equiv: wrote the pad models {pad_models}")

    # Copy the netlist without bond pads, pad corners and fillers, which have no
    # function; the checker would take a bond pad's pin on a port for a driver
    print(f"equiv: copying the netlist and stages into {inputs}")
    removed = {}
    with open(args.netlist) as source, open(os.path.join(inputs, "netlist.v"), "w") as copy:
        skipping = False
        for line in source:
            words = line.split()
            if not skipping and words and PHYSICAL_CELLS.match(words[0]):
                removed[words[0]] = removed.get(words[0], 0) + 1
                skipping = True
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            copy.write(line)
    for master, count in sorted(removed.items()):
        print(f"equiv: left out {count} {master}")
    shutil.copytree(args.stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv: constant {item} is not NAME=0 or NAME=1")
        constants[name] = int(value)

    def names(values):
        return "[" + ", ".join(f"'{value}'" for value in values) + "]"

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {names([os.path.realpath(lib) for lib in args.lib] + ['in/pads.lib'])}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {names(args.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: wrote {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    main()
