#!/usr/bin/env python3
import argparse
import sys

KINDS = {
    "setup": "port to register, setup",
    "hold": "port to register, hold",
    "late": "register to port, late",
    "early": "register to port, early",
    "tree_late": "clock port to registers, late",
    "tree_early": "clock port to registers, early",
}


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0].count(",") != 2:
                sys.exit(f"FAIL {path}:{number}: line not understood: {line.strip()}")
            figures[fields[0]] = float(fields[1])
    if not figures:
        sys.exit(f"FAIL {path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LEVEL_FIGURES", "VIEW_FIGURES"))
    parser.add_argument("--tolerance-ns", type=float, required=True)
    arguments = parser.parse_args()
    failures = []
    rows = []

    # FIGURES OF EACH LEVEL AGAINST ITS VIEW
    for name, level_path, view_path in arguments.level:
        level = read_figures(level_path)
        view = read_figures(view_path)
        for key in sorted(set(view) - set(level)):
            failures.append(f"{name} {key}: in the view's figures only")
        for key, own in level.items():
            condition, port, kind = key.split(",")
            if kind not in KINDS:
                failures.append(f"{name} {key}: unknown figure")
                continue
            if key not in view:
                failures.append(f"{name} {key}: no figure from the view")
                continue
            difference = view[key] - own
            rows.append((name, KINDS[kind], port, condition, own, view[key], difference))
            if abs(difference) > arguments.tolerance_ns:
                failures.append(f"{name} {port} {kind} at {condition}: view {view[key]:.4f} ns against "
                                f"the level's {own:.4f} ns ({difference:+.4f} ns)")

    # TABLE
    header = ("level", "path", "port", "condition", "level, ns", "view, ns", "view - level")
    table = [[name, path, port, condition, f"{own:.4f}", f"{view:.4f}", f"{difference:+.4f}"]
             for name, path, port, condition, own, view, difference in rows]
    widths = [max(len(header[i]), *(len(cells[i]) for cells in table)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for cells in table:
        print(" ".join(text.ljust(width) for text, width in zip(cells, widths)))
    print(rule)
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS every view figure within {arguments.tolerance_ns:.3f} ns of its level's own end-of-life timing")


if __name__ == "__main__":
    main()
