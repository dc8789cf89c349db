#!/usr/bin/env python3
import argparse
import re
import sys

GRADES = {"8.51": "standard grade, 117.5 MHz", "7.5": "133 MHz grade"}
SECTION = re.compile(r"^# [A-Z][A-Z0-9 .:,/_-]*$")


def graded(text, period):
    lines = text.splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.rstrip("\n") == "# SPEED GRADE"]
    if len(starts) != 1:
        raise ValueError(f"the SPEED GRADE section appears {len(starts)} times, not once")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if SECTION.match(lines[index].rstrip("\n"))), None)
    if end is None:
        raise ValueError("no section follows SPEED GRADE")
    if not any("::env(CORE_PERIOD)" in line for line in lines[start:end]):
        raise ValueError("the SPEED GRADE section does not read CORE_PERIOD")

    section = [
        "# SPEED GRADE\n",
        f"# clk_core at {period} ns ({GRADES[period]}), setup uncertainty 3% of the period.\n",
        f"set core_period {period}\n",
        "\n",
    ]
    out = lines[:start] + section + lines[end:]
    # The chip reads these constraints without our environment, so a line that still reads it stops the view.
    readers = [line.strip() for line in out if "::env(" in line]
    if readers:
        raise ValueError(f"a line outside SPEED GRADE reads the environment: {readers[0]}")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", required=True, choices=sorted(GRADES))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    try:
        out = graded(text, args.period)
    except ValueError as error:
        print(f"grade_sdc: {args.source}: {error}")
        return 1
    with open(args.target, "w") as handle:
        handle.write(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
