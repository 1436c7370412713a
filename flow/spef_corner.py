#!/usr/bin/env python3
"""Scale the capacitance of a SPEF file for an RC corner."""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--cap-factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    section = None
    nets = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    fields = line.split()
                    fields[2] = f"{float(fields[2]) * args.cap_factor:.6g}"
                    line = " ".join(fields) + "\n"
                    nets += 1
                    section = None
                elif word == "*CAP":
                    section = word
                elif word in ("*RES", "*CONN", "*END", "*INDUCTANCE"):
                    section = None
                target.write(line)
                continue
            if section and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * args.cap_factor:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)
    if nets == 0:
        raise SystemExit(f"{args.spef}: no net")
    print(f"{args.out}: {nets} nets at {args.cap_factor} times the capacitance of {args.spef}")


if __name__ == "__main__":
    main()
