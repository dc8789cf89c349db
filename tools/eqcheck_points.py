#!/usr/bin/env python3
"""Hold the points that the checker's paired sweep finds different to the list that the change expects.

The report must end without a proof (exit 2, points left), list each differing point as a register's data input,
leave no point undecided, and name exactly the registers of the expected list.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("expected", help="one register per line, as the netlist names it")
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        if report["exit_code"] != 2:
            print(f"points: FAIL the sweep ended with {report['verdict']} (exit {report['exit_code']}), not with points left")
            return 1
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        undecided = diagnosis["undecided"]
        found = diagnosis["failing_found"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"points: can't read the sweep's report {args.report}: {error}")
        return 1
    expected = sorted(line.strip() for line in open(args.expected) if line.strip() and not line.startswith("#"))
    faults = []
    if undecided:
        faults.append(f"{undecided} points are not decided")
    if found != len(failing):
        faults.append(f"the report lists {len(failing)} of {found} differing points")
    points = []
    for item in failing:
        golden, candidate = item.get("golden", ""), item.get("candidate", "")
        register, _, pin = golden.rpartition(":")
        if golden != candidate or pin != "data":
            faults.append(f"differing point {golden} / {candidate} is not one register's data input")
        points.append(register)
    points.sort()
    for register in points:
        print(f"points: next state of {register} differs")
    if points != expected:
        faults.append(f"the differing registers {points} are not the expected {expected}")
    for fault in faults:
        print(f"points: FAIL {fault}")
    if faults:
        return 1
    print(f"points: exactly the {len(expected)} expected registers differ, no point undecided")
    return 0


if __name__ == "__main__":
    sys.exit(main())
