#!/usr/bin/env python3
import json
import re
import sys

COLUMNS = ["endpoint", "startpoint", "group", "launch_clock", "capture_clock", "slack", "crpr", "library_hold",
           "launch_arrival", "capture_arrival", "common_pin", "common_launch", "common_capture",
           "launch_cells", "capture_cells", "hold_cells", "hold_delay", "arrival", "required"]


def checks(path):
    """The report's checks one at a time, so that a file of several hundred MB is never held whole."""
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.rstrip() == "{":
                lines = [line]
            elif lines:
                lines.append(line)
                if line.rstrip() in ("}", "},"):
                    yield json.loads("".join(lines).rstrip().rstrip(","))
                    lines = []


def plain(name):
    return name.replace("\\", "")


def clock_points(path):
    return [(point["pin"], point["arrival"] * 1e9, point.get("cell", "")) for point in path]


def hold_cells(path):
    """The hold cells on the data path and the delay through them, from each one's input pin to its output pin."""
    count, delay, entered = 0, 0.0, None
    for point in path:
        instance = point.get("instance", "")
        if not re.fullmatch(r"hold[0-9]+", instance):
            entered = None
            continue
        if entered is None or entered[0] != instance:
            entered = (instance, point["arrival"])
        else:
            count += 1
            delay += (point["arrival"] - entered[1]) * 1e9
            entered = None
    return count, delay


def row(check):
    launch = clock_points(check.get("source_clock_path", []))
    capture = clock_points(check.get("target_clock_path", []))
    shared = 0
    while shared < min(len(launch), len(capture)) and launch[shared][0] == capture[shared][0]:
        shared += 1
    if shared:
        common_pin, common_launch, common_capture = launch[shared - 1][0], launch[shared - 1][1], capture[shared - 1][1]
    else:
        common_pin, common_launch, common_capture = "-", 0.0, 0.0
    # Each cell on a clock path shows twice, at its input and its output.
    launch_cells = sum(1 for pin, _, _ in launch[shared:] if pin.endswith("/X") or pin.endswith("/Y"))
    capture_cells = sum(1 for pin, _, _ in capture[shared:] if pin.endswith("/X") or pin.endswith("/Y"))
    values = [plain(check["endpoint"]), plain(check["startpoint"]), check["path_group"],
              check.get("source_clock", "-") or "-", check.get("target_clock", "-") or "-",
              check["slack"] * 1e9, check.get("crpr", 0.0) * 1e9, check.get("margin", 0.0) * 1e9,
              launch[-1][1] if launch else float("nan"), capture[-1][1] if capture else float("nan"),
              plain(common_pin), common_launch, common_capture, launch_cells, capture_cells,
              *hold_cells(check.get("source_path", [])), check["data_arrival_time"] * 1e9,
              check["required_time"] * 1e9]
    return [f"{value:.4f}" if isinstance(value, float) else str(value) for value in values]


def main():
    source, target = sys.argv[1:3]
    with open(target, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for check in checks(source):
            if check.get("path_type") != "min":
                continue
            out.write("\t".join(row(check)) + "\n")


if __name__ == "__main__":
    main()
