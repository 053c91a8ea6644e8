#!/usr/bin/env python3
"""Port figures of the Liberty models and of the netlist, by interface, from the model check's
timing sessions, as an RST table."""

import argparse
import math
import re
import sys

INTERFACES = [
    ("Traversal ports", r"tp\d_.*"),
    ("Node-data bus", r"nd_(in|out)\[.*"),
    ("AXI4 read", r"axi_.*"),
    ("Fault record", r"flt_.*"),
    ("AHB-Lite", r"ahb_.*"),
    ("Scan", r"scan_(in|out)\[.*"),
    ("Resets", r"rst_n|hresetn"),
]


def read_side(path, periods):
    figures = {}
    clocks = {}
    rows = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "edge":
            clocks[fields[1].strip("{}")] = fields[2]
        elif fields and fields[0] in ("in", "out"):
            rows.append(fields)
    for fields in rows:
        name = fields[1].strip("{}")
        values = [float(value) for value in fields[2:6]]
        if any(math.isinf(value) for value in values):
            continue
        if fields[0] == "in":
            period = periods[clocks[name]]
            figures[name] = ("in", period - min(values[0:2]), -min(values[2:4]))
        else:
            figures[name] = ("out", max(values[0:2]), min(values[2:4]))
    if not figures:
        sys.exit(f"{path}: no port figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", action="append", default=[], help="CLOCK=PS")
    parser.add_argument("pairs", nargs="+", help="MODE:CORNER:FOLDER, FOLDER holding timing.txt and model/timing.txt")
    args = parser.parse_args()
    periods = {clock: float(value) for clock, value in (entry.split("=") for entry in args.period)}

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Interface\n     - Mode\n     - Corner\n     - Input setup, model (netlist)")
    print("     - Input hold, model (netlist)\n     - Clock to output max, model (netlist)")
    print("     - Clock to output min, model (netlist)")
    for pair in args.pairs:
        mode, corner, folder = pair.split(":", 2)
        model = read_side(f"{folder}/model/timing.txt", periods)
        netlist = read_side(f"{folder}/timing.txt", periods)
        for interface, pattern in INTERFACES:
            ports = [name for name in model if re.fullmatch(pattern, name) and name in netlist]
            inputs = [name for name in ports if model[name][0] == "in"]
            outputs = [name for name in ports if model[name][0] == "out"]
            if not ports:
                continue

            def worst(side, names, index, pick):
                return f"{pick(side[name][index] for name in names):.1f}" if names else "none"

            cells = []
            for index, pick in ((1, max), (2, max)):
                cells.append(f"{worst(model, inputs, index, pick)} ({worst(netlist, inputs, index, pick)})" if inputs else "none")
            for index, pick in ((1, max), (2, min)):
                cells.append(f"{worst(model, outputs, index, pick)} ({worst(netlist, outputs, index, pick)})" if outputs else "none")
            print(f"   * - {interface}\n     - {mode}\n     - {corner.upper()}")
            for cell in cells:
                print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
