#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
from collections import Counter, defaultdict

HOLD_STAGES = ["4_1_clock_tree", "5_1_global_route", "5_4_eco", "5_5_top_eco"]
STAGE_TITLES = {"4_1_clock_tree": "tree", "5_1_global_route": "global route", "5_4_eco": "routed ECO",
                "5_5_top_eco": "top ECO"}
CLASSES = ["register to register, clk_core", "scan hops", "memory inputs", "partition inputs", "output ports",
           "registers behind input ports", "crossings", "register to register, clk_reg", "clock gate enables",
           "reset removal"]
# Early and late derates of the grade at the fast corner in end-of-life mode.
EARLY = 0.95
LATE_CLOCK = 1.12


def read_table(path):
    with open(path) as handle:
        return {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}


def macros(def_path):
    found = {}
    pattern = re.compile(r"^\s+- (\S+) (RM_IHPSG13_\S+|beam_partition) ")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(1).replace("\\", "")] = "memory" if match.group(2).startswith("RM_") else "partition"
            elif line.startswith("END COMPONENTS"):
                break
    return found


def endpoint_class(row, blocks):
    end, start = row["endpoint"], row["startpoint"]
    if row["group"] == "asynchronous":
        return "reset removal"
    if "/" not in end:
        return "output ports"
    instance, pin = end.rsplit("/", 1)
    if blocks.get(instance) == "memory":
        return "memory inputs"
    if blocks.get(instance) == "partition":
        return "partition inputs"
    if "/" not in start:
        return "registers behind input ports"
    if row["launch_clock"] != row["capture_clock"]:
        return "crossings"
    if pin == "SCD":
        return "scan hops"
    if pin == "GATE":
        return "clock gate enables"
    return f"register to register, {row['capture_clock']}"


def aim(kind, stage):
    """The flow's hold aim for an endpoint class at a stage, in ns: the stage margin plus the extra clock uncertainty."""
    extra = 0.0
    if kind == "memory inputs":
        extra = 0.15
    elif stage == "5_5_top_eco" and kind == "registers behind input ports":
        extra = 0.15
    elif stage == "5_5_top_eco" and kind == "partition inputs":
        extra = 0.05
    return 0.06 + extra


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def fmt(value, digits=3):
    return "--" if value is None else f"{value:+.{digits}f}"


def hold_modes(stage_cells):
    """The mode whose repair added each hold cell. The top ECO repairs end-of-life first and shift last, so its last
    SHIFT_CELLS cells by number are shift's."""
    stage = {name: row["first"] for name, row in stage_cells.items() if re.fullmatch(r"hold[0-9]+", name)}
    top_eco = sorted((name for name, first in stage.items() if first == "5_5_top_eco"), key=lambda name: int(name[4:]))
    modes = {name: "eol" for name in stage}
    for name in top_eco[-SHIFT_CELLS:]:
        modes[name] = "shift"
    return stage, modes


SHIFT_CELLS = 7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the census folder with the path tables, trace and stage cells")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the macros")
    parser.add_argument("--cells", required=True, help="output: one row per hold cell")
    parser.add_argument("--repairs", help="the root net judgement of scripts/hold_census/repair_reasons.tcl")
    parser.add_argument("--dissect", action="append", default=[], help="a class whose worst paths are taken apart")
    arguments = parser.parse_args()
    folder = arguments.folder

    blocks = macros(arguments.def_path)
    before = {mode: read_table(f"{folder}/stripped_{mode}_fast.tsv") for mode in ("eol", "shift")}
    after = {mode: read_table(f"{folder}/final_{mode}_fast.tsv") for mode in ("eol", "shift")}
    signoff = {mode: read_table(f"{folder}/signoff_{mode}_fast.tsv") for mode in ("eol", "shift")}
    crossed = read_table(f"{folder}/crossed_eol_fast.tsv")
    with open(f"{folder}/stage_cells.tsv") as handle:
        stage_cells = {row["cell"]: row for row in csv.DictReader(handle, delimiter="\t")}
    traced = defaultdict(list)
    with open(f"{folder}/trace.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("hold"):
                traced[row["cell"]].append(row["endpoint"].replace("\\", ""))

    classes = {mode: {end: endpoint_class(row, blocks) for end, row in before[mode].items()} for mode in before}

    # HOLD CELLS TO CLASSES
    # Each cell goes to the class of the endpoint with the least slack before
    # repair among those that it reaches, in the mode whose repair added it.
    stage, modes = hold_modes(stage_cells)
    taken = defaultdict(Counter)
    reached = Counter()
    with open(arguments.cells, "w") as out:
        out.write("cell\tmaster\tstage\tmode\tclass\tendpoint\tslack_before\tendpoints\n")
        for name in sorted(stage, key=lambda name: int(name[4:])):
            mode = modes[name]
            timed = [(float(before[mode][end]["slack"]), end) for end in traced[name] if end in before[mode]]
            if timed:
                slack, end = min(timed)
                kind = classes[mode][end]
            else:
                slack, end, kind = None, "-", "not traced to a timed endpoint"
            reached[len(set(traced[name]))] += 1
            taken[(mode, kind)][stage[name]] += 1
            out.write(f"{name}\t{stage_cells[name]['master']}\t{stage[name]}\t{mode}\t{kind}\t{end}\t"
                      f"{'' if slack is None else f'{slack:.4f}'}\t{len(set(traced[name]))}\n")

    # TABLE 1: BY CLASS
    print("Hold repair by endpoint class")
    print("-----------------------------\n")
    header = ["mode", "class", "endpoints", "under aim", "worst before", "under aim, routed", "worst before, routed",
              "tree", "global route", "routed ECO", "top ECO", "cells"]
    rows = []
    for mode in ("eol", "shift"):
        kinds = [kind for kind in CLASSES if kind in classes[mode].values()]
        kinds += sorted({kind for (each, kind) in taken if each == mode} - set(kinds))
        for kind in kinds:
            ends = [end for end, each in classes[mode].items() if each == kind]
            slacks = [float(before[mode][end]["slack"]) for end in ends]
            routed = [float(after[mode][end]["slack"]) - float(after[mode][end]["hold_delay"])
                      for end in ends if end in after[mode]]
            under_aim = sum(slack < aim(kind, "5_5_top_eco") for slack in slacks)
            routed_aim = sum(slack < aim(kind, "5_5_top_eco") for slack in routed)
            counts = taken.get((mode, kind), Counter())
            if not ends and not counts:
                continue
            total = sum(counts.values())
            rows.append([mode, kind, len(ends), under_aim, fmt(min(slacks)) if slacks else "--", routed_aim,
                         fmt(min(routed)) if routed else "--"] + [counts.get(each, 0) for each in HOLD_STAGES] + [total])
    rows.append(["all", "", "", "", "", "", ""] + [sum(1 for name in stage if stage[name] == each) for each in HOLD_STAGES]
                + [len(stage)])
    print(rst_table(header, rows))
    print("Hold cells by the number of timed endpoints that each reaches: "
          + ", ".join(f"{count} endpoint{'s' if count != 1 else ''}: {cells}" for count, cells in sorted(reached.items())[:6])
          + ", more: " + str(sum(cells for count, cells in reached.items() if count > 5)) + "\n")

    # TABLE 2: WHERE THE CLOCK PATHS PART
    # For the paths under the flow's aim before repair, end-of-life mode.
    print("Shared clock path of the paths under the aim before repair")
    print("----------------------------------------------------------\n")
    header = ["class", "paths", "total (ns)", "common (ns)", "common share", "launch own (ns)", "capture own (ns)",
              "own cells", "spread (ns)", "CRPR (ns)"]
    rows = []
    parting = defaultdict(Counter)
    for kind in CLASSES:
        picked = [before["eol"][end] for end, each in classes["eol"].items()
                  if each == kind and float(before["eol"][end]["slack"]) < aim(kind, "5_5_top_eco")]
        picked = [row for row in picked if row["common_pin"] != "-" and row["launch_arrival"] != "nan"]
        if not picked:
            continue
        totals, commons, shares, launches, captures, cells, spreads, credits = [], [], [], [], [], [], [], []
        for row in picked:
            total = float(row["launch_arrival"]) / EARLY
            common = float(row["common_launch"]) / EARLY
            launch_own = float(row["launch_arrival"]) - float(row["common_launch"])
            capture_own = float(row["capture_arrival"]) - float(row["common_capture"])
            totals.append(total)
            commons.append(common)
            shares.append(common / total if total else 0.0)
            launches.append(launch_own)
            captures.append(capture_own)
            cells.append(int(row["launch_cells"]) + int(row["capture_cells"]))
            spreads.append(capture_own * (1 - 1 / LATE_CLOCK) + launch_own * (1 / EARLY - 1))
            credits.append(-float(row["crpr"]))
            parting[kind][parting_point(row["common_pin"])] += 1
        median = statistics.median
        rows.append([kind, len(picked), f"{median(totals):.3f}", f"{median(commons):.3f}", f"{median(shares):.0%}",
                     f"{median(launches):.3f}", f"{median(captures):.3f}", f"{median(cells):.0f}",
                     f"{median(spreads):.3f}", f"{median(credits):.3f}"])
    print(rst_table(header, rows))
    points = sorted({point for counts in parting.values() for point in counts})
    print(rst_table(["class"] + points, [[kind] + [parting[kind].get(point, 0) for point in points] for kind in parting]))

    # TABLE 3: FLOW AGAINST SIGN-OFF
    print("Hold slack after repair: flow against sign-off")
    print("-----------------------------------------------\n")
    header = ["mode", "class", "endpoints", "flow worst", "sign-off worst", "gap median", "gap 5 %", "gap least",
              "timer alone"]
    rows = []
    for mode in ("eol", "shift"):
        for kind in CLASSES:
            ends = [end for end, each in classes[mode].items() if each == kind and end in after[mode] and end in signoff[mode]]
            if not ends:
                continue
            gaps = sorted(float(signoff[mode][end]["slack"]) - float(after[mode][end]["slack"]) for end in ends)
            timer = None
            if mode == "eol":
                timer = min(float(signoff[mode][end]["slack"]) - float(crossed[end]["slack"]) for end in ends if end in crossed)
            rows.append([mode, kind, len(ends), fmt(min(float(after[mode][end]["slack"]) for end in ends)),
                         fmt(min(float(signoff[mode][end]["slack"]) for end in ends)), fmt(statistics.median(gaps)),
                         fmt(gaps[len(gaps) // 20]), fmt(gaps[0]), fmt(timer)])
    print(rst_table(header, rows))

    # TABLE 4: PATHS TAKEN APART
    print("Paths taken apart")
    print("-----------------\n")
    header = ["endpoint", "startpoint", "launch", "capture", "last common cell", "common, launch", "own, launch / capture",
              "own cells", "spread", "CRPR before", "CRPR flow", "CRPR sign-off", "hold and uncertainty", "slack before",
              "flow after", "sign-off after", "hold cells on path"]
    for kind in arguments.dissect:
        print(kind + "\n")
        print(rst_table(header, path_rows(kind, before["eol"], after["eol"], signoff["eol"], classes["eol"], 4)))

    # TABLE 5: REPAIR BUFFERS
    if arguments.repairs:
        print("Repair buffers by what their net breaks without them")
        print("-----------------------------------------------------\n")
        repair_tables(arguments.repairs, stage_cells)


def path_rows(kind, before, after, signoff, classes, count):
    """The worst endpoints of a class before repair, taken apart."""
    ends = sorted((float(before[end]["slack"]), end) for end, each in classes.items() if each == kind)
    rows = []
    for slack, end in ends[:count]:
        row, final, closing = before[end], after.get(end), signoff.get(end)
        launch_own = float(row["launch_arrival"]) - float(row["common_launch"])
        capture_own = float(row["capture_arrival"]) - float(row["common_capture"])
        spread = capture_own * (1 - 1 / LATE_CLOCK) + launch_own * (1 / EARLY - 1)
        rows.append([end, row["startpoint"], row["launch_arrival"], row["capture_arrival"],
                     row["common_pin"].rsplit("/", 1)[0], row["common_launch"],
                     f"{launch_own:.3f} / {capture_own:.3f}", f"{row['launch_cells']} / {row['capture_cells']}",
                     f"{spread:.3f}", f"{-float(row['crpr']):.3f}",
                     f"{-float(final['crpr']):.3f}" if final else "--", f"{-float(closing['crpr']):.3f}" if closing else "--",
                     f"{float(row['required']) - float(row['capture_arrival']) - float(row['crpr']):.3f}", fmt(slack), fmt(float(final["slack"])) if final else "--",
                     fmt(float(closing["slack"])) if closing else "--", final["hold_cells"] if final else "--"])
    return rows


REPAIR_STAGES = ["3_1_global_place", "3_2_detail_place", "4_1_clock_tree", "5_1_global_route"]
REASONS = ["port buffer", "tie cell loads", "fanout over 8", "capacitance", "slew", "long wire", "setup", "reset or block loads", "no limit or path", "inverter, kept",
           "buffer, kept"]


def repair_reason(row, master="", setup_margin=0.15, long_wire=1000):
    """What a repair buffer's root net breaks once every repair buffer is out, the first that holds."""
    broken = row["broken"].split(",")
    if re.match(r"(input|output)[0-9]+$", row["buffer"]):
        return "port buffer"
    if re.search(r"/L_(HI|LO)$", row["root"]):
        return "tie cell loads"
    if row["removed"] != "1":
        return "inverter, kept" if master.startswith("sg13g2_inv_") else "buffer, kept"
    if int(row["fanout"]) > 8 or "max_fanout" in broken:
        return "fanout over 8"
    if "max_capacitance" in broken:
        return "capacitance"
    if "max_slew" in broken:
        return "slew"
    if float(row["extent_um"]) > long_wire:
        return "long wire"
    if float(row["setup_slack"]) < setup_margin:
        return "setup"
    if int(row["reset_loads"]) or int(row["block_loads"]):
        return "reset or block loads"
    return "no limit or path"


def repair_tables(path, stage_cells):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    table = defaultdict(Counter)
    families = defaultdict(Counter)
    for row in rows:
        stage = stage_cells[row["buffer"]]["first"]
        table[repair_reason(row, stage_cells[row["buffer"]]["master"])][stage] += 1
        families[re.sub(r"[0-9]+$", "", row["buffer"])][stage] += 1
    titles = {"3_1_global_place": "global placement", "3_2_detail_place": "placement repair",
              "4_1_clock_tree": "tree", "5_1_global_route": "global route"}
    header = ["root net without the repairs"] + [titles[stage] for stage in REPAIR_STAGES] + ["buffers"]
    body = [[reason] + [table[reason].get(stage, 0) for stage in REPAIR_STAGES] + [sum(table[reason].values())]
            for reason in REASONS if reason in table]
    body.append(["all"] + [sum(table[reason].get(stage, 0) for reason in table) for stage in REPAIR_STAGES] + [len(rows)])
    print(rst_table(header, body))
    header = ["name"] + [titles[stage] for stage in REPAIR_STAGES] + ["buffers"]
    body = [[family] + [families[family].get(stage, 0) for stage in REPAIR_STAGES] + [sum(families[family].values())]
            for family in sorted(families, key=lambda family: -sum(families[family].values()))]
    print(rst_table(header, body))


def parting_point(pin):
    instance = pin.rsplit("/", 1)[0]
    if "/" not in pin:
        return "port"
    if instance in ("clk_core_entry", "clk_core_root", "clk_core_north", "clk_core_south"):
        return "trunk"
    if re.match(r"clk_core_(band|gates|boundary|partition)_", instance):
        return "tap"
    if instance.startswith("clk_pad_"):
        return "padding"
    if instance.startswith("clk_reg") or "clk_reg" in instance and instance.startswith("clkbuf"):
        return "register clock tree"
    if instance.startswith("clkbuf_") or instance.startswith("clk_fan_"):
        return "leaf tree"
    if instance.startswith("useful_skew"):
        return "useful skew"
    return "gate or leaf"


if __name__ == "__main__":
    main()
