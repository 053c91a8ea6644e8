#!/usr/bin/env python3
"""Cells added to the synthesized netlist by each layout stage, by kind, and the last stage's hold
buffers by the path they delay, as RST tables."""

import argparse
import collections
import re
import sys

KINDS = [
    ("port buffers", r"(input|output|port_buffer)\d*"),
    ("buffers and inverters of fanout, slew and setup repair", r"rebuffer\d+"),
    ("slew and capacitance repair buffers", r"load_slew\d+"),
    ("clock tree buffers", r"clkbuf_.*|.*u_macro_[rw]?clk_leaf"),
    ("hold buffers", r"hold\d+"),
    ("clock gates copied for the shift groups", r".*u_icg_group\d+"),
    ("tie cells at macro pins", r".*u_macro_\d+"),
    ("scan clock delay buffers", r".*u_mux_scan_delay_\d+"),
    ("logic remapped by repair", r"remap\d+"),
]
PHYSICAL = re.compile(r"(FILLER|TAP|PHY)_")


def netlist_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    skip = {"module", "input", "output", "inout", "wire", "assign"}
    return {inst.lstrip("\\") for cell, inst in pattern.findall(open(path).read()) if cell not in skip}


def def_instances(path):
    names, inside = [], False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                if not PHYSICAL.match(name):
                    names.append(name)
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return names


def def_nets(path):
    components, nets, section, text = {}, {}, None, ""
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith(("END COMPONENTS", "END NETS")):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "NETS":
                text += line
                if line.rstrip().endswith(";"):
                    name = text.split()[1]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                    nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
                    text = ""
    return components, nets


def hold_paths(path):
    components, nets = def_nets(path)
    driver, loads, output = {}, {}, {}
    for net, pins in nets.items():
        loads[net] = pins
        for instance, pin in pins:
            if pin in ("Y", "QN", "Q") and instance != "PIN":
                driver[net] = instance
                output[instance] = net
    inputs = {instance: net for net, pins in nets.items() for instance, pin in pins
              if instance.startswith("hold") and pin == "A"}
    holds = [name for name in components if name.startswith("hold")]

    # walk each chain of hold buffers from its first buffer to the cells it feeds
    def chain(buffer):
        size, ends = 1, []
        for instance, pin in loads[output[buffer]]:
            if instance == buffer:
                continue
            if instance.startswith("hold") and pin == "A":
                more, further = chain(instance)
                size, ends = size + more, ends + further
            else:
                ends.append((instance, pin))
        return size, ends

    def source(instance):
        master = components.get(instance, "")
        if instance == "PIN" or instance.startswith("input"):
            return "input port"
        if master.startswith(("SDF", "DFF")):
            return "register"
        return "macro" if master.startswith("fake") else "logic"

    def sink(instance, pin):
        master = components.get(instance, "")
        if master.startswith("fake"):
            return "macro input"
        if master.startswith("SDF") and pin == "SI":
            return "scan input"
        if master.startswith(("SDF", "DFF")) and pin == "D":
            return "register data"
        return "output port" if instance == "PIN" or instance.startswith("output") else "logic"

    counts = collections.Counter()
    for buffer in holds:
        if not driver.get(inputs[buffer], "").startswith("hold"):
            size, ends = chain(buffer)
            kinds = " and ".join(sorted({sink(*end) for end in ends}))
            counts[(source(driver.get(inputs[buffer], "PIN")), kinds)] += size
    if sum(counts.values()) != len(holds):
        sys.exit(f"{path}: {len(holds)} hold buffers, {sum(counts.values())} on traced chains")
    return counts


def count(names, synthesized):
    counts = collections.Counter()
    for name in names:
        if name in synthesized:
            counts["kept from synthesis"] += 1
            continue
        kind = next((kind for kind, pattern in KINDS if re.fullmatch(pattern, name)), None)
        counts[kind or "unclassified"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("stages", nargs="+", help="NAME=DEF, in flow order")
    args = parser.parse_args()
    synthesized = netlist_instances(args.netlist)
    stages = [stage.split("=", 1) for stage in args.stages]
    columns = [(name, count(def_instances(path), synthesized)) for name, path in stages]

    rows = [("synthesized netlist", [len(synthesized)] * len(columns))]
    for kind in ["kept from synthesis"] + [kind for kind, _ in KINDS] + ["unclassified"]:
        rows.append((kind, [counts[kind] for _, counts in columns]))
    rows.append(("total", [sum(counts.values()) for _, counts in columns]))

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Cells")
    for name, _ in columns:
        print(f"     - {name}")
    for label, values in rows:
        if label == "unclassified" and not any(values):
            continue
        print(f"   * - {label}")
        for value in values:
            print(f"     - {value:,}")

    holds = hold_paths(stages[-1][1])
    print(f"\n.. list-table:: Hold buffers of stage {stages[-1][0]} by the path they delay\n   :header-rows: 1\n")
    print("   * - From\n     - To\n     - Buffers")
    for (start, end), value in holds.most_common():
        print(f"   * - {start}\n     - {end}\n     - {value:,}")
    return 1 if any(counts["unclassified"] for _, counts in columns) else 0


if __name__ == "__main__":
    sys.exit(main())
