#!/usr/bin/env python3
"""Summarize the clock gate enable table by gate group: slack of the enables and delay of the branches."""
import collections
import csv
import re
import sys

COLUMNS = ["gate", "sinks", "setup_slow_ns", "hold_fast_ns", "gate_clock_slow_ns", "sink_clock_slow_ns"]


def number(row, key):
    return None if row[key] == "none" else float(row[key])


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gate_enables.py TABLE")
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        sys.exit(f"gate_enables: {sys.argv[1]} has no rows or unexpected columns")
    groups = collections.defaultdict(list)
    untimed = []
    for row in rows:
        try:
            values = [number(row, key) for key in COLUMNS[2:]]
            int(row["sinks"])
        except (TypeError, ValueError):
            sys.exit(f"gate_enables: unparsed row {row}")
        if None in values[:2]:
            untimed.append(row["gate"])
        groups[re.sub(r"\[\d+\]\.", "[*].", row["gate"])].append(row)
    print(f"{'gates':50s} {'count':>5s} {'sinks':>6s} {'setup slow':>10s} {'hold fast':>9s} {'branch ns':>12s}")
    for name, items in sorted(groups.items()):
        setup = [number(r, "setup_slow_ns") for r in items if number(r, "setup_slow_ns") is not None]
        hold = [number(r, "hold_fast_ns") for r in items if number(r, "hold_fast_ns") is not None]
        branch = [number(r, "sink_clock_slow_ns") - number(r, "gate_clock_slow_ns") for r in items
                  if number(r, "sink_clock_slow_ns") is not None and number(r, "gate_clock_slow_ns") is not None]
        print(f"{name:50s} {len(items):5d} {sum(int(r['sinks']) for r in items):6d} "
              f"{min(setup) if setup else float('nan'):10.3f} {min(hold) if hold else float('nan'):9.3f} "
              f"{(f'{min(branch):.3f}-{max(branch):.3f}' if branch else 'none'):>12s}")
    print(f"{len(rows)} gates, {len(untimed)} without a timed enable{': ' + ' '.join(untimed) if untimed else ''}")


if __name__ == "__main__":
    main()
