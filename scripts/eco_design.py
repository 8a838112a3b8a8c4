# Design description of the ECO copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched copy")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Point every source, bench file and data folder into the copy
    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)
    prefix = args.source.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["data"] = [prefix + path for path in bench["data"]]

    # Have the bench read the copy's own cases
    cases = prefix + "tests/cases/"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    for path in design["files"] + bench["files"]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: missing {path}")
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} sources and {len(bench['plusargs'])} runs in {args.output}")


if __name__ == "__main__":
    main()
