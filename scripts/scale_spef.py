#!/usr/bin/env python3
import argparse
import sys


# Every capacitance of a net, its total, its grounded and its coupling values, scales by the corner's factor.
# Resistance is left as extracted.
def scale(lines, factor):
    section = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if line.startswith("*D_NET"):
            if len(fields) != 3:
                sys.exit(f"spef: line {number} is no net header: {line.strip()}")
            yield f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            section = "*D_NET"
        elif line.startswith("*"):
            section = fields[0]
            yield line
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit(f"spef: line {number} is no capacitance: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            yield " ".join(fields) + "\n"
        else:
            yield line


def main():
    parser = argparse.ArgumentParser(description="A corner's SPEF from the nominal extraction.")
    parser.add_argument("--spef", required=True, help="nominal extraction")
    parser.add_argument("--factor", type=float, required=True, help="capacitance factor of the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.spef).readlines()
    if not lines or not lines[0].startswith("*SPEF"):
        sys.exit(f"spef: {args.spef} is no SPEF")
    nets = sum(1 for line in lines if line.startswith("*D_NET"))
    if nets == 0:
        sys.exit(f"spef: {args.spef} holds no net")
    with open(args.out, "w") as out:
        out.writelines(scale(lines, args.factor))
    print(f"spef: {nets} nets with capacitance times {args.factor} in {args.out}")


if __name__ == "__main__":
    main()
