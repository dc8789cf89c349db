#!/usr/bin/env python3
import argparse
import csv
import sys

# TARGETS
# Insertion is the latest arrival at the slow corner, and skew is the latest less the earliest arrival there,
# derates included and with no credit for a shared tree.
SCENE = "func_slow"
LIMITS = {
    "clk_core": {"insertion_ns": 3.0, "skew_ns": 0.6, "pins": "every flop and SRAM clock pin"},
    "clk_lane0": {"insertion_ns": 1.5, "skew_ns": 0.5, "pins": "port registers"},
    "clk_lane1": {"insertion_ns": 1.5, "skew_ns": 0.5, "pins": "port registers"},
    "clk_lane2": {"insertion_ns": 1.5, "skew_ns": 0.5, "pins": "port registers"},
    "clk_apb": None,
}
SRAMS = 10
LANE_PORT_REGISTERS = 13    # 12 data bits and line sync
COLUMNS = ["clock", "pin", "kind", "role", "scene", "early_ns", "late_ns"]

# SRAM CLOCKS
# An SRAM read takes nearly the whole 7.5 ns period, so each macro clock pin may lag the earliest register that
# captures its outputs by at most SRAM_LAG_NS. Reads, writes and hold at the macro inputs must all meet.
SRAM_CLOCK_PINS = 17        # seven two-port macros and three single-port ones
SRAM_READ_PORTS = 11        # the COEF ports, the delay lines and blob stores on port B, and both LBL ports
SRAM_LAG_NS = 0.1
MACRO_COLUMNS = ["pin", "clock_ns", "captures", "capture_min_ns", "capture_mean_ns", "lead_ns", "read_slack_ns",
                 "write_slack_ns", "input_hold_ns"]


def figures(rows):
    early = min(float(row["early_ns"]) for row in rows)
    late = max(float(row["late_ns"]) for row in rows)
    return late, late - early


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew against the specification's limits.")
    parser.add_argument("table", help="arrival table of every register clock pin")
    parser.add_argument("--macros", required=True, help="table of each SRAM clock pin against its capture registers")
    args = parser.parse_args()

    faults = []

    def fail(key, text):
        faults.append(key)
        print(f"FAIL {key}: {text}")

    try:
        with open(args.table, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                sys.exit(f"FAIL table: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = list(reader)
    except OSError as error:
        sys.exit(f"FAIL table: {error}")

    unreached = [row for row in rows if row["early_ns"] == "none" or row["late_ns"] == "none"]
    for row in unreached[:10]:
        fail(f"{row['clock']}:unclocked", f"{row['pin']} has no arrival at {row['scene']}")
    if unreached:
        print(f"{len(unreached)} pins without an arrival")
    rows = [row for row in rows if row not in unreached]

    for clock, limit in LIMITS.items():
        own = [row for row in rows if row["clock"] == clock]
        if not own:
            fail(f"{clock}:missing", "no register clock pin in the table")
            continue
        for scene in sorted({row["scene"] for row in own}):
            insertion, skew = figures([row for row in own if row["scene"] == scene])
            print(f"     {clock} {scene}: all {len([r for r in own if r['scene'] == scene])} pins, "
                  f"insertion {insertion:.3f} ns, skew {skew:.3f} ns")
        judged = [row for row in own if row["scene"] == SCENE]
        if not judged:
            fail(f"{clock}:missing", f"no arrival at {SCENE}")
            continue
        if limit is None:
            continue
        if clock == "clk_core":
            srams = {row["pin"].rsplit("/", 1)[0] for row in judged if row["kind"] == "sram"}
            if len(srams) != SRAMS:
                fail(f"{clock}:srams", f"{len(srams)} SRAMs on the tree, expected {SRAMS}")
        else:
            judged = [row for row in judged if row["role"] == "port"]
            if len(judged) != LANE_PORT_REGISTERS:
                fail(f"{clock}:ports", f"{len(judged)} port registers, expected {LANE_PORT_REGISTERS}")
                if not judged:
                    continue
        insertion, skew = figures(judged)
        line = f"{clock} over {len(judged)} pins ({limit['pins']}) at {SCENE}"
        if insertion > limit["insertion_ns"]:
            fail(f"{clock}:insertion", f"{line}: {insertion:.3f} ns, limit {limit['insertion_ns']} ns")
        else:
            print(f"ok   {clock}:insertion: {line}: {insertion:.3f} ns, limit {limit['insertion_ns']} ns")
        if skew > limit["skew_ns"]:
            fail(f"{clock}:skew", f"{line}: {skew:.3f} ns, limit {limit['skew_ns']} ns")
        else:
            print(f"ok   {clock}:skew: {line}: {skew:.3f} ns, limit {limit['skew_ns']} ns")

    try:
        with open(args.macros, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != MACRO_COLUMNS:
                sys.exit(f"FAIL macros: columns {reader.fieldnames}, expected {MACRO_COLUMNS}")
            macro_rows = list(reader)
    except OSError as error:
        sys.exit(f"FAIL macros: {error}")
    if len(macro_rows) != SRAM_CLOCK_PINS:
        fail("sram:pins", f"{len(macro_rows)} SRAM clock pins in the table, expected {SRAM_CLOCK_PINS}")
    print(f"{'SRAM clock pin':44} {'clock':>6} {'regs':>5} {'reg min':>8} {'lead':>7} {'read':>7} {'write':>7} {'hold':>7}")
    read_ports = 0
    for row in macro_rows:
        # A port that only writes has no capture registers, and its read figures stand as none.
        keys = MACRO_COLUMNS[1:] if row["captures"] != "0" else ["clock_ns", "captures", "write_slack_ns", "input_hold_ns"]
        try:
            values = {key: float(row[key]) for key in keys}
        except ValueError:
            fail("sram:unread", f"{row['pin']} has a figure that is no number: {row}")
            continue
        if row["captures"] == "0":
            print(f"{row['pin']:44} {values['clock_ns']:6.3f} {0:5d} {'-':>8} {'-':>7} {'-':>7} "
                  f"{values['write_slack_ns']:7.3f} {values['input_hold_ns']:7.3f}")
        else:
            read_ports += 1
            print(f"{row['pin']:44} {values['clock_ns']:6.3f} {int(values['captures']):5d} {values['capture_min_ns']:8.3f} "
                  f"{values['lead_ns']:7.3f} {values['read_slack_ns']:7.3f} {values['write_slack_ns']:7.3f} "
                  f"{values['input_hold_ns']:7.3f}")
        if row["captures"] != "0" and values["lead_ns"] < -SRAM_LAG_NS:
            fail("sram:lead", f"{row['pin']} is clocked {-values['lead_ns']:.3f} ns after its earliest capture register, "
                              f"limit {SRAM_LAG_NS} ns")
        for key, what in (("read_slack_ns", "read"), ("write_slack_ns", "write"), ("input_hold_ns", "input hold")):
            if key in values and values[key] < 0:
                fail(f"sram:{what.replace(' ', '_')}", f"{row['pin']} {what} slack {values[key]:.3f} ns")
    if read_ports < SRAM_READ_PORTS:
        fail("sram:reads", f"{read_ports} SRAM ports drive capture registers, expected {SRAM_READ_PORTS}")
    if macro_rows and not any(key.startswith("sram:") for key in faults):
        worst = min(float(row["lead_ns"]) for row in macro_rows if row["captures"] != "0")
        print(f"ok   sram: {read_ports} SRAM read ports lag their capture registers by at most {max(0.0, -worst):.3f} ns "
              f"(limit {SRAM_LAG_NS}), and reads, writes and input hold of {len(macro_rows)} clock pins meet")

    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
