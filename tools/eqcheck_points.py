#!/usr/bin/env python3
"""Hold the points that the checker's paired sweep finds different to the list of changes that the releases made.

An entry of the list is a cell's exact name, which must differ or lack a partner, or a scope that ends in * (u_apb.*,
u_labeler.g_union*), which must hold at least one differing cell or register without partner. Every differing
point and every register without partner must match an entry, and no compare point may be left open.
"""
import argparse
import json
import re
import sys

SHOWN = 4


def read_entries(path):
    names, scopes = [], []
    for line in open(path):
        entry = line.strip()
        if not entry or entry.startswith("#"):
            continue
        if entry.endswith("*"):
            scopes.append(entry)
        else:
            names.append(entry)
    return names, scopes


def read_cut(path):
    cells = []
    for line in open(path):
        design, _, cell = line.strip().partition(" ")
        if design not in ("golden", "candidate") or not cell:
            raise ValueError(f"{path}: not a design and a cell: {line.strip()}")
        cells.append(cell)
    return cells


def scope_of(cell, scopes):
    return max((scope for scope in scopes if cell.startswith(scope[:-1])), key=len, default=None)


def some(items):
    items = sorted(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("expected", help="one cell name or scope (u_apb.*) per line, as the netlist names them")
    parser.add_argument("--cut", required=True, help="the registers without partner, one a line after their design")
    args = parser.parse_args()

    # Verdict and its points
    # Counts and points are read from the verdict's reason alone. The diagnosis is a later pass on a budget of its
    # own: diagnosis.undecided counts the points that it did not get to (every point that does not differ, once it
    # has many differences to report), and its failing list stops short of the points found.
    try:
        report = json.load(open(args.report))
        if report["exit_code"] != 2:
            print(f"points: FAIL the sweep ended with {report['verdict']} (exit {report['exit_code']}), not with points left")
            return 1
        reasons = report["reasons"]
        if [reason["code"] for reason in reasons] != ["points-left"]:
            print(f"points: FAIL the sweep ended for {[reason['code'] for reason in reasons]}, not for points left alone")
            return 1
        counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reasons[0]["detail"])
        if not counts:
            print(f"points: FAIL the verdict gives no counts: {reasons[0]['detail']}")
            return 1
        differing, undecided = int(counts.group(1)), int(counts.group(2))
        listed = reasons[0]["objects"]
        listed_count = reasons[0]["objects_count"]
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"points: FAIL can't read the sweep's report {args.report}: {error}")
        return 1
    try:
        cut = read_cut(args.cut)
    except (OSError, ValueError) as error:
        print(f"points: FAIL can't read the registers without partner: {error}")
        return 1

    faults = []
    if undecided:
        open_points = [item.split(" ", 1)[-1] for item in listed if item.startswith("open ")]
        faults.append(f"compare points not decided ({undecided}): {some(open_points)}")
    if len(listed) != listed_count or listed_count != differing + undecided:
        faults.append(f"the report lists {len(listed)} of {differing + undecided} points")

    # Points by cell
    pins = {}
    undecided_cells = set()
    for item in listed:
        kind, _, point = item.partition(" ")
        if kind == "open":
            undecided_cells.add(point.rpartition(":")[0] or point)
            continue
        if kind != "differs":
            faults.append(f"point {item} is neither differing nor open")
            continue
        cell, colon, pin = point.rpartition(":")
        if not colon:
            cell, pin = point, "port"
        pins.setdefault(cell, []).append(pin)

    # Entries
    names, scopes = read_entries(args.expected)
    for name in names:
        if name in pins:
            print(f"points: {name} differs at {' and '.join(pins[name])}")
        elif name in cut:
            print(f"points: {name} has no partner")
        else:
            faults.append(f"{name} does not differ and has a partner")
    held = {scope: [] for scope in scopes}
    unmatched = {}
    for cell in pins:
        if cell in names:
            continue
        scope = scope_of(cell, scopes)
        if scope:
            held[scope].append(cell)
        else:
            unmatched.setdefault(cell.split(".")[0] if "." in cell else "the top level", []).append(cell)

    # Registers without partner
    alone = {scope: [] for scope in scopes}
    stray = []
    for cell in cut:
        if cell in names:
            continue
        scope = scope_of(cell, scopes)
        if scope:
            alone[scope].append(cell)
        else:
            stray.append(cell)

    for scope in scopes:
        cells = held[scope]
        kinds = sorted({pin for cell in cells for pin in pins[cell]})
        counts = ", ".join(f"{sum(pins[cell].count(kind) for cell in cells)} at {kind}" for kind in kinds)
        if cells and alone[scope]:
            print(f"points: {len(cells)} cells differ under {scope} ({counts}), {len(alone[scope])} have no partner")
        elif cells:
            print(f"points: {len(cells)} cells differ under {scope} ({counts})")
        elif alone[scope]:
            print(f"points: {len(alone[scope])} registers under {scope} have no partner")
        elif any(cell.startswith(scope[:-1]) for cell in undecided_cells):
            # Its cells are open, which is a fault of its own above, not a scope that nothing differs under.
            print(f"points: the cells under {scope} are not decided")
        else:
            faults.append(f"no cell under {scope} differs or lacks a partner")
    for unit, cells in sorted(unmatched.items()):
        faults.append(f"differing cells in {unit} that match no entry ({len(cells)}): {some(cells)}")
    if stray:
        faults.append(f"registers without partner that match no entry ({len(stray)}): {some(stray)}")

    for fault in faults:
        print(f"points: FAIL {fault}")
    if faults:
        return 1
    print(f"points: every one of the {differing} differing points and {len(cut)} registers without partner matches "
          f"the list, and no point is open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
