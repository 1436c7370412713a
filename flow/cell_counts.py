#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter, defaultdict

FLOPS = re.compile(r"sg13g2_s?dfrbp")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_")
TIES = re.compile(r"sg13g2_tie")
GATES = re.compile(r"sg13g2_slgcp")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)")
MACROS = re.compile(r"RM_IHPSG13|beam_partition$")

# ORIGIN OF A ROUTED CELL
# Cells that the flow adds are known by the names that its steps give them;
# every other cell came from synthesis.
ORIGINS = (
    ("clock tree", re.compile(r"clk")),
    ("hold buffers and delay cells", re.compile(r"hold\d")),
    ("repair buffers", re.compile(r"(rebuffer|max_cap|load_slew|fanout|input|output|split|wire)\d")),
    ("logic remapped by repair", re.compile(r"remap\d")),
    ("repeaters on long routed nets", re.compile(r"(long_net_repeater|weak_driver_buffer)")),
    ("scan enable tree and scan outputs", re.compile(r"scan_(en_tree|out_buffer)_")),
    ("lockup latches and their ties", re.compile(r"scan_lockup_")),
    ("antenna diodes", re.compile(r"\w*_diode_")),
)
SYNTHESIZED = "synthesized cells"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def classify(masters):
    counts = Counter()
    for master in masters:
        if NOT_COUNTED.match(master):
            continue
        if MACROS.match(master):
            counts["macros"] += 1
        elif FLOPS.match(master):
            counts["flops"] += 1
        elif GATES.match(master):
            counts["clock gates"] += 1
        elif BUFFERS.match(master):
            counts["buffers and inverters"] += 1
        elif TIES.match(master):
            counts["ties"] += 1
        else:
            counts["logic"] += 1
        counts["all"] += 1
    return counts


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return SYNTHESIZED


def netlist_masters(path):
    with open(path) as handle:
        return re.findall(r"^\s+(\S+) (?:\\\S+ |[\w$\[\]]+ )\s*\(", handle.read(), re.M)


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return re.findall(r"^\s+- (\S+) (\S+)", section, re.M)


def def_masters(path):
    return [master for _, master in def_components(path)]


# UNITS OF THE SYNTHESIZED NETLIST
# The netlist is flat, and only registers, clock gates and memories keep the
# name of the unit that holds them. Every other cell is given the unit whose
# registers, memories or partitions its outputs reach through logic alone.
# A cell that reaches the registers of more than one unit is counted as
# shared, and one that reaches only output ports as the top module's own.
def unit_of(name, master):
    if master == "beam_partition":
        return "partition inputs"
    name = name.lstrip("\\")
    if "." not in name:
        return "top module"
    return re.sub(r"\[.*", "", name.split(".", 1)[0])


def synthesized_units(path):
    with open(path) as handle:
        text = handle.read()
    instances = re.findall(r"^  (\S+) (\\\S+|[\w$\[\]]+)\s+\((.*?)\);", text, re.M | re.S)
    sinks = defaultdict(list)
    drives = {}
    anchors = {}
    for master, name, body in instances:
        pins = re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?:,|\s*$)", body, re.S)
        anchored = MACROS.match(master) or FLOPS.match(master) or GATES.match(master)
        if anchored:
            anchors[name] = unit_of(name, master)
        outputs = []
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                outputs.append(net)
            else:
                sinks[net].append(name)
        if not anchored and not NOT_COUNTED.match(master):
            drives[name] = outputs

    reached = {}

    def reach(name):
        if name in anchors:
            return {anchors[name]}
        if name in reached:
            return reached[name]
        reached[name] = set()
        units = set()
        for net in drives.get(name, ()):
            for sink in sinks.get(net, ()):
                units |= reach(sink)
        reached[name] = units
        return units

    sys.setrecursionlimit(1000000)
    counts = Counter()
    for master, name, _ in instances:
        if NOT_COUNTED.match(master) or MACROS.match(master):
            continue
        if name in anchors:
            counts[anchors[name]] += 1
            continue
        units = reach(name)
        counts[units.pop() if len(units) == 1 else "shared by several units" if units else "top module"] += 1
    return counts


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    levels = sys.argv[1:]

    # CELLS BY KIND
    columns = ["all", "flops", "clock gates", "buffers and inverters", "ties", "logic", "macros"]
    rows = [["level", "stage"] + columns]
    for level in levels:
        for stage, path, reader in (("synthesis", f"build/{level}/1_synth.v", netlist_masters),
                                    ("placement", f"build/{level}/3_2_detail_place.def", def_masters),
                                    ("routed", f"build/{level}/6_final.def", def_masters)):
            if not os.path.exists(path):
                rows.append([level, stage] + ["not built"] + [""] * (len(columns) - 1))
                continue
            counts = classify(reader(path))
            rows.append([level, stage] + [f"{counts[column]:,}" for column in columns])
    lines = ["Cell counts", "===========", "",
             "Generated by flow/cell_counts.py from the synthesized netlists, the",
             "detailed placements and the final databases. Fill and decap cells are not",
             "counted; macros (memories and partitions) are.", ""]
    lines += table(rows)

    # ROUTED CELLS BY ORIGIN
    routed = {level: Counter(origin(name) for name, master in def_components(f"build/{level}/6_final.def")
                             if not NOT_COUNTED.match(master) and not MACROS.match(master))
              for level in levels if os.path.exists(f"build/{level}/6_final.def")}
    if routed:
        labels = [SYNTHESIZED] + [label for label, _ in ORIGINS]
        rows = [["origin"] + list(routed)]
        rows += [[label] + [f"{routed[level][label]:,}" for level in routed] for label in labels]
        rows.append(["all, without macros"] + [f"{sum(routed[level].values()):,}" for level in routed])
        lines += ["", "Routed cells by origin", "----------------------", "",
                  "Standard cells of the final databases, without fill, decap and macros, by",
                  "the step that put them there, as the cell names tell. Synthesized cells",
                  "include those that repair resized in place.", ""]
        lines += table(rows)

    # SYNTHESIZED CELLS BY UNIT
    for level in levels:
        path = f"build/{level}/1_synth.v"
        if not os.path.exists(path):
            continue
        counts = synthesized_units(path)
        if len(counts) < 2:
            continue
        title = f"Synthesized cells of {level} by unit"
        rows = [["unit", "cells"]] + [[unit, f"{count:,}"] for unit, count in counts.most_common()]
        rows.append(["all, without macros", f"{sum(counts.values()):,}"])
        lines += ["", title, "-" * len(title), "",
                  "Registers, clock gates and memories keep their unit's name in the flat",
                  "netlist. Every other cell counts with the unit whose registers, memories",
                  "or partitions its outputs reach through logic alone, or as shared where",
                  "they reach more than one unit.", ""]
        lines += table(rows)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
