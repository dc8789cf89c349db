#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

GATES = 416
LINE = re.compile(r"^GATE (\S+) edges=(\d+) enabled=(\d+) test=(\d+) unknown=(\d+)$")
INDEX = re.compile(r"\[(\d+)\]")


def fail(message):
    sys.exit(f"gate_cover: {message}")


def read_run(path, top):
    counts = {}
    passed = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail(f"missing run output: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("GATE"):
                continue
            match = LINE.match(line)
            path_match = match and re.match(rf"^{re.escape(top)}\.\w+\.(.+)\.u_count$", match.group(1))
            if not path_match:
                fail(f"{path}:{number}: unparsed line {line!r}")
            gate = path_match.group(1)
            if gate in counts:
                fail(f"{path}:{number}: {gate} reported twice")
            edges, enabled, tested, unknown = (int(match.group(i)) for i in range(2, 6))
            if tested:
                fail(f"{path}:{number}: {gate} has test_enable high at {tested} rising edges")
            if unknown:
                fail(f"{path}:{number}: {gate} has an unknown enable at {unknown} rising edges")
            counts[gate] = (edges, enabled)
    if not passed:
        fail(f"{path}: no BENCH PASS line")
    return counts


def spans(numbers):
    numbers = sorted(numbers)
    parts = []
    start = 0
    for i in range(1, len(numbers) + 1):
        if i == len(numbers) or numbers[i] != numbers[i - 1] + 1:
            first, last = numbers[start], numbers[i - 1]
            parts.append(str(first) if first == last else f"{first}-{last}")
            start = i
    return ", ".join(parts) if parts else "none"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Clock gates that each bench run opens, by gate group.")
    parser.add_argument("run_dir", help="folder with run01.log, run02.log, ... in the order of the bench's runs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--gates", type=int, default=GATES)
    parser.add_argument("--counts", help="also write every gate's enabled edges per run to this TSV file")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            bench = json.load(handle)["bench"]
        runs = bench["plusargs"]
        top = bench["top"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.design}: no bench runs ({error!r})")
    if not runs:
        fail(f"{args.design}: no bench runs")

    # PER-RUN COUNTS
    counts = []
    for run in range(1, len(runs) + 1):
        path = os.path.join(args.run_dir, f"run{run:02d}.log")
        run_counts = read_run(path, top)
        if len(run_counts) != args.gates:
            fail(f"{path}: {len(run_counts)} gates, expected {args.gates}")
        if counts and run_counts.keys() != counts[0].keys():
            fail(f"{path}: other gates than in run01.log")
        counts.append(run_counts)

    # GROUPS
    groups = collections.OrderedDict()
    for gate in counts[0]:
        groups.setdefault(INDEX.sub("[*]", gate), []).append(gate)

    rows = []
    idle = []
    for group, gates in groups.items():
        opening = [run for run in range(len(runs)) if any(counts[run][gate][1] for gate in gates)]
        never = [gate for gate in gates if not any(counts[run][gate][1] for run in range(len(runs)))]
        indexes = ", ".join("".join(f"[{i}]" for i in INDEX.findall(gate)) for gate in never)
        single = collections.Counter()
        for gate in gates:
            runs_opening = [run + 1 for run in range(len(runs)) if counts[run][gate][1]]
            if len(runs_opening) == 1:
                single[runs_opening[0]] += 1
        single_text = ", ".join(f"{number} in run {run}" for run, number in sorted(single.items()))
        rows.append([group, len(gates), len(gates) - len(never), spans(run + 1 for run in opening),
                     single_text or "-", indexes or ("all opened" if len(gates) > 1 else "-")])
        idle += never

    per_run = []
    for run, plusargs in enumerate(runs):
        opened = sum(1 for edges, enabled in counts[run].values() if enabled)
        enabled = sum(enabled for edges, enabled in counts[run].values())
        per_run.append([run + 1, plusargs, opened, enabled])

    out = [f"{len(counts[0])} clock gates in {len(runs)} bench runs, {len(counts[0]) - len(idle)} opened in at "
           f"least one run, {len(idle)} in none.", ""]
    out += table(["group", "gates", "opened", "runs that open it", "opened by one run only", "opened in no run"],
                 rows)
    out += table(["run", "plusargs", "gates opened", "enabled edges"], per_run)
    out += [f"never opened: {gate}" for gate in idle]
    print("\n".join(out))

    if args.counts:
        with open(args.counts, "w") as handle:
            handle.write("\t".join(["gate"] + [f"run{run:02d}" for run in range(1, len(runs) + 1)]) + "\n")
            for gate in counts[0]:
                handle.write("\t".join([gate] + [str(run[gate][1]) for run in counts]) + "\n")


if __name__ == "__main__":
    main()
