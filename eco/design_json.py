#!/usr/bin/env python3
"""Write the design description of the patched copy: every source path of the
project's own description is moved under the copy's folder. An optional third
argument is the copy's clk_core period in ns, for a speed grade."""
import json
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{folder}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    if len(sys.argv) > 3:
        period = float(sys.argv[3])
        cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(cores) != 1:
            sys.exit("design_json.py: the description has no single clk_core clock")
        cores[0]["period_ns"] = period
        cores[0]["target_ns"] = period
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
