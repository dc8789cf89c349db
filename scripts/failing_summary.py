#!/usr/bin/env python3
"""Summarise scripts/failing_classes.tcl's table: by scene, check and class, the endpoints that fail (slack below 0),
the endpoints listed, and the worst slack with its endpoint."""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()
    groups = collections.OrderedDict()
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows and set(rows[0]) != {"scene", "check", "class", "slack_ns", "start", "end"}:
        print("failing_summary: unexpected columns %s" % sorted(rows[0]))
        return 1
    for row in rows:
        key = (row["scene"], row["check"], row["class"])
        failing, count, worst, end = groups.get(key, (0, 0, None, ""))
        slack = float(row["slack_ns"])
        if worst is None or slack < worst:
            worst, end = slack, row["end"]
        groups[key] = (failing + (slack < 0), count + 1, worst, end)
    print("%-11s %-9s %-22s %7s %6s %9s  %s" % ("scene", "check", "class", "failing", "listed", "worst_ns", "worst endpoint"))
    for (scene, check, klass), (failing, count, worst, end) in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[1][2])):
        print("%-11s %-9s %-22s %7d %6d %9.3f  %s" % (scene, check, klass, failing, count, worst, end))
    print("total: %d failing endpoints, %d listed" % (sum(1 for row in rows if float(row["slack_ns"]) < 0), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
