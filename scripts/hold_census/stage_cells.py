#!/usr/bin/env python3
import argparse
import re

STAGES = ["2_1_floorplan", "2_2_scan", "2_3_pdn", "3_1_global_place", "3_1_scan_chains", "3_2_detail_place",
          "4_1_clock_tree", "5_1_global_route", "5_2_detail_route", "5_3_fill", "5_4_eco", "5_5_top_eco",
          "5_6_sizing", "6_final"]
NAMES = re.compile(r"^\s+- ((?:hold|rebuffer|max_cap|load_slew|fanout|input|output|split|wire|long_net_repeater|"
                   r"weak_driver_buffer|useful_skew|reset_tree_)[0-9]+) (\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = NAMES.match(line)
                if match:
                    cells[match.group(1)] = match.group(2)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the level's build folder, holding each stage's DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    first, last, master = {}, {}, {}
    for stage in STAGES:
        for name, cell in components(f"{arguments.build}/{stage}.def").items():
            first.setdefault(name, stage)
            last[name] = stage
            master[name] = cell
    with open(arguments.out, "w") as out:
        out.write("cell\tmaster\tfirst\tlast\n")
        for name in sorted(first):
            out.write(f"{name}\t{master[name]}\t{first[name]}\t{last[name]}\n")


if __name__ == "__main__":
    main()
