#!/usr/bin/env python3
import argparse
import csv
import sys

# TARGETS
# The launch to first synchronizer delay counts from the launch clock at the pointer register to the data at
# the first stage, as the constraints' max delay does. The bit-to-bit skew is the spread over a bus of the data
# arrival less the capture clock at each first stage, so that both trees count. Both at the slow corner.
SCENE = "func_slow"
DELAY_NS = 4.0
SKEW_NS = 1.0
BUSES = [f"u_lane{lane}.{pointer}" for lane in range(3) for pointer in ("wr_gray", "rd_gray")]
CLOCKS = {}
for lane in range(3):
    CLOCKS[f"u_lane{lane}.wr_gray"] = (f"clk_lane{lane}", "clk_core")
    CLOCKS[f"u_lane{lane}.rd_gray"] = ("clk_core", f"clk_lane{lane}")
BITS = 4
COLUMNS = ["bus", "launch", "capture", "scene", "launch_clock_ns", "data_arrival_ns", "capture_clock_ns"]


def main():
    parser = argparse.ArgumentParser(description="Gray pointer bus skew and delay against the specification's limits.")
    parser.add_argument("table", help="one row for each pointer bit and corner")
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

    print(f"{'bus':<18}{'launch':>11}{'capture':>10}{'bits':>5}{'delay ns':>10}{'limit':>7}{'margin':>8}"
          f"{'skew ns':>9}{'limit':>7}{'margin':>8}")
    for bus in BUSES:
        bits = [row for row in rows if row["bus"] == bus and row["scene"] == SCENE]
        captures = {row["capture"] for row in bits}
        if len(bits) != BITS or len(captures) != BITS:
            fail(f"{bus}:bits", f"{len(captures)} first stages in {len(bits)} rows at {SCENE}, expected {BITS}")
            if not bits:
                continue
        unknown = [row for row in bits if "none" in (row["launch_clock_ns"], row["data_arrival_ns"],
                                                      row["capture_clock_ns"])]
        if unknown:
            fail(f"{bus}:untimed", f"{len(unknown)} bits without an arrival, first {unknown[0]['capture']}")
            continue
        delays = {row["capture"]: float(row["data_arrival_ns"]) - float(row["launch_clock_ns"]) for row in bits}
        offsets = [float(row["data_arrival_ns"]) - float(row["capture_clock_ns"]) for row in bits]
        worst = max(delays, key=delays.get)
        skew = max(offsets) - min(offsets)
        launch_clock, capture_clock = CLOCKS[bus]
        print(f"{bus:<18}{launch_clock:>11}{capture_clock:>10}{len(bits):>5}{delays[worst]:>10.3f}{DELAY_NS:>7.1f}"
              f"{DELAY_NS - delays[worst]:>8.3f}{skew:>9.3f}{SKEW_NS:>7.1f}{SKEW_NS - skew:>8.3f}")
        if delays[worst] > DELAY_NS:
            fail(f"{bus}:delay", f"{worst} reached {delays[worst]:.3f} ns after its launch clock, limit {DELAY_NS} ns")
        if skew > SKEW_NS:
            fail(f"{bus}:skew", f"{skew:.3f} ns between bits, limit {SKEW_NS} ns")

    if not faults:
        print(f"ok   gray: {len(BUSES)} buses within {DELAY_NS} ns and {SKEW_NS} ns of skew at {SCENE}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
