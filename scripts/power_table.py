#!/usr/bin/env python3
"""Power of a sign-off run split by class, by unit and by register group, with each group's activity.

Reads the per-instance table of the sign-off's power check (power/instances.tsv), the activity that it was
computed with (activity/activity.tcl, toggles per second and duty of every pin on the workload), and the
synthesized netlist, which tells which flops a clock gate of the RTL feeds. Writes reStructuredText tables.

    python3 scripts/power_table.py RUN_DIR SYNTH_NETLIST [--min-group 32] [--clock-mhz 117.5]

RUN_DIR is a sign-off run folder, such as build/signoff/pteropod.make. The script fails on a missing file, an
unparsed line, or a flop without activity on its clock or output pin.
"""
import argparse
import collections
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
GATE = "sg13g2_slgcp_1"
MACRO = re.compile(r"^RM_IHPSG13_")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                watts = float(fields[total])
            except ValueError:
                fail(f"{path}:{number}: bad power {fields[total]!r}")
            rows.append((fields[0], fields[1], watts))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    toggles = {}
    duty = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break  # the loop that applies the table ends the file
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = unescape(match.group(1))
            toggles[name] = float(match.group(2))
            duty[name] = float(match.group(3))
    if not toggles:
        fail(f"{path}: no activity")
    return toggles, duty


def read_gated_flops(path):
    """Names of flops whose clock pin is on the output net of an RTL clock gate, and the gates' count."""
    text = open(path).read()
    cells = re.findall(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not cells:
        fail(f"{path}: no cells")
    gclk = set()
    flops = {}
    gates = 0
    for cell, name, body in cells:
        pins = dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if cell == GATE:
            gates += 1
            gclk.add(pins.get("GCLK"))
        elif FLOP.match(cell):
            flops[unescape(name.strip()).lstrip("\\")] = pins.get("CLK")
    gated = {name for name, net in flops.items() if net in gclk}
    return gated, flops, gates


def group_of(instance):
    """The register that a flop belongs to, with the indexes of generate blocks written as [*]."""
    base = re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])
    return re.sub(r"\[\d+\]\.", "[*].", base)


def unit_of(instance):
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "(clock tree)"
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "(top level)"


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [title, "~" * len(title), "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir")
    parser.add_argument("netlist")
    parser.add_argument("--min-group", type=int, default=32)
    parser.add_argument("--clock-mhz", type=float, default=117.5)
    args = parser.parse_args()

    instances = read_instances(f"{args.run_dir}/power/instances.tsv")
    toggles, duty = read_activity(f"{args.run_dir}/activity/activity.tcl")
    gated, synth_flops, gate_count = read_gated_flops(args.netlist)
    cycle_rate = args.clock_mhz * 1e6

    classes = collections.OrderedDict((k, [0, 0.0]) for k in
                                      ["flops", "clock tree buffers", "SRAM macros", "clock gates",
                                       "other logic and buffers"])
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
    groups = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "mw": 0.0, "q": 0.0, "unit": ""})
    total = 0.0
    layout_flops = 0
    for name, cell, watts in instances:
        mw = watts * 1e3
        total += mw
        if FLOP.match(cell):
            kind = "flops"
        elif name.startswith("clkbuf_") or name.startswith("clkload"):
            kind = "clock tree buffers"
        elif MACRO.match(cell):
            kind = "SRAM macros"
        elif cell == GATE:
            kind = "clock gates"
        else:
            kind = "other logic and buffers"
        classes[kind][0] += 1
        classes[kind][1] += mw
        unit = unit_of(name)
        units[unit][0] += 1
        units[unit][1] += mw
        if kind != "flops":
            continue
        layout_flops += 1
        if name not in synth_flops:
            fail(f"flop {name} of the layout is not in the synthesized netlist")
        for pin in ("CLK", "Q"):
            if f"{name}.{pin}" not in toggles:
                fail(f"no activity on {name}.{pin}")
        is_gated = name in gated
        units[unit][2] += 1
        if not is_gated:
            units[unit][3] += mw
            units[unit][4] += 1
        group = groups[group_of(name)]
        group["unit"] = unit
        group["flops"] += 1
        group["gated"] += is_gated
        group["mw"] += mw
        group["q"] += toggles[f"{name}.Q"] / cycle_rate
        group.setdefault("clk", 0.0)
        group["clk"] += duty.get(f"{name}.CLK", 0.0) if toggles[f"{name}.CLK"] else 0.0
        group.setdefault("clk_toggles", 0.0)
        group["clk_toggles"] += toggles[f"{name}.CLK"] / (2 * cycle_rate)

    out = [f"Total {total:.2f} mW over {len(instances)} instances; {layout_flops} flops, {len(gated)} of them "
           f"behind the RTL's {gate_count} clock gates.", ""]
    out.append(table("By class", ["class", "instances", "mW"],
                     [[k, v[0], f"{v[1]:.2f}"] for k, v in classes.items()]))
    rows = sorted(units.items(), key=lambda kv: -kv[1][1])
    out.append(table("By unit", ["unit", "instances", "mW", "flops", "free-running flops", "their mW"],
                     [[k, v[0], f"{v[1]:.2f}", v[2], v[4], f"{v[3]:.2f}"] for k, v in rows]))
    gate_groups = collections.defaultdict(list)
    for name, cell, watts in instances:
        if cell != GATE:
            continue
        if f"{name}.GATE" not in duty:
            fail(f"no activity on {name}.GATE")
        gate_groups[re.sub(r"\[\d+\]\.", "[*].", name)].append((duty[f"{name}.GATE"], watts * 1e3))
    rows = []
    for name, items in sorted(gate_groups.items(), key=lambda kv: -len(kv[1])):
        opens = [d for d, _ in items]
        rows.append([name, len(items), f"{100 * sum(opens) / len(opens):.2f}", f"{100 * max(opens):.2f}",
                     f"{sum(w for _, w in items):.3f}"])
    out.append(table("Clock gates by group", ["gates", "count", "enable high, mean %", "enable high, most %",
                                              "gate mW"], rows))
    rows = []
    for name, g in sorted(groups.items(), key=lambda kv: -kv[1]["mw"]):
        if g["flops"] < args.min_group:
            continue
        rows.append([name, g["flops"], g["gated"], f"{g['mw']:.2f}",
                     f"{1000 * g['q'] / g['flops']:.2f}",
                     f"{g['clk_toggles'] / g['flops']:.3f}"])
    out.append(table(f"Register groups of {args.min_group} flops or more",
                     ["group", "flops", "gated", "mW", "Q toggles per 1,000 cycles per flop",
                      "clock edges per core cycle"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
