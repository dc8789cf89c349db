#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_lef

LANES = ["u_lane0", "u_lane1", "u_lane2"]
# Release 1.2's registers in each lane, in the order in which they take their spares.
REGISTERS = ["slip_pending", "slip_request", "u_slip_ack_sync.stage1", "u_slip_ack_sync.stage2",
             "u_slip_sync.stage1", "u_slip_sync.stage2", "slip_ack"]
# The lane's slip output was in release 1.1, but release 1.2 changed its function, so the gate at its input
# belongs to the change. It roots the gate search and takes no spare.
CHANGED_REGISTERS = ["slip"]
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
FLOP_KINDS = {"reset": "reset flop", "set": "set flop"}
DRIVE = re.compile(r"_\d+$")


class Fault(Exception):
    pass


def instance(design, unit, register):
    """A register of the netlist by its RTL name, with or without synthesis's type suffix."""
    name = f"{unit}.{register}"
    if name in design["components"]:
        return name
    found = [other for other in design["components"] if other.startswith(name + "$")]
    return found[0] if len(found) == 1 else None


class Connections:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.terminals = {}
        for net, terminals in design["nets"].items():
            # A routed net also lists its wire points, which name no component
            kept = [(name, pin) for name, pin in terminals if name in design["components"] or name == "PIN"]
            self.terminals[net] = kept
            for terminal in kept:
                self.net_of[terminal] = net

    def master(self, name):
        return self.masters.get(self.design["components"][name]["master"])

    def direction(self, name, pin):
        master = self.master(name)
        return master["pins"].get(pin, ("INOUT",))[0] if master else "INOUT"

    def driver(self, net):
        for name, pin in self.terminals.get(net, []):
            if name != "PIN" and self.direction(name, pin) == "OUTPUT":
                return name, pin
        return None

    def inputs(self, name):
        master = self.master(name)
        return [pin for pin, (direction, use) in master["pins"].items()
                if direction == "INPUT" and use == "SIGNAL" and (name, pin) in self.net_of]

    def output(self, name):
        master = self.master(name)
        outputs = [pin for pin, (direction, use) in master["pins"].items()
                   if direction == "OUTPUT" and (name, pin) in self.net_of]
        return self.net_of[(name, outputs[0])] if len(outputs) == 1 else None

    def clock_port(self, name):
        """The input port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = self.net_of.get((name, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for other, pin in self.terminals[net]:
                if other == "PIN" and self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return pin
            source = self.driver(net)
            if source is None:
                return None
            if "CLK" in self.master(source[0])["pins"]:
                net = self.net_of.get((source[0], "CLK"))
                continue
            inputs = self.inputs(source[0])
            if len(inputs) != 1:
                return None
            net = self.net_of.get((source[0], inputs[0]))
        return None


def is_gate(connections, name):
    master = connections.master(name)
    return (master is not None and "CLK" not in master["pins"]
            and connections.design["components"][name]["master"] not in TIES)


def change_gates(connections, unit, roots):
    """Gates of release 1.2: the gates that feed the D pins of the slip registers and nothing else.

    A gate joins when every load of its output is a D pin of a slip register or an input of a gate that has
    joined, so a gate whose output also reaches older logic, and everything behind it, stays out. Repair
    buffers are passed through and not listed. Gates must lie in the lane."""
    members = set()
    changed = True
    while changed:
        changed = False
        nets = [connections.net_of.get((root, "D")) for root in roots]
        nets += [connections.net_of.get((member, pin)) for member in members for pin in connections.inputs(member)]
        for net in nets:
            source = connections.driver(net) if net else None
            if source is None or source[0] in members or not is_gate(connections, source[0]):
                continue
            name = source[0]
            buffer = BUFFERS.match(connections.design["components"][name]["master"])
            if not buffer and not name.startswith(unit + "."):
                continue
            loads = [(other, pin) for other, pin in connections.terminals[net] if (other, pin) != source]
            if loads and all((other in roots and pin == "D") or other in members for other, pin in loads):
                members.add(name)
                changed = True
    gates = [name for name in members if not BUFFERS.match(connections.design["components"][name]["master"])]
    buffers = len(members) - len(gates)
    return sorted(gates, key=lambda name: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", name)]), buffers


def flop_kind(connections, name):
    pins = connections.master(name)["pins"]
    clock = connections.clock_port(name)
    if clock is None:
        raise Fault(f"the clock of {name} reaches no input port")
    return ("set" if "SET_B" in pins else "reset", clock)


def distance(design, first, second):
    a = design["components"][first]["place"]
    b = design["components"][second]["place"]
    return math.hypot(a[0] - b[0], a[1] - b[1])


def pair_lane(design, connections, unit, faults):
    lane = unit[2:]
    registers = []
    for register in REGISTERS + CHANGED_REGISTERS:
        name = instance(design, unit, register)
        if name is None:
            faults.append(("registers", f"{unit}.{register} is not in the layout"))
        registers.append(name)
    spares = [name for name in design["components"]
              if re.fullmatch(rf"spare_{lane}_\d+", name) and design["components"][name]["master"] not in TIES]
    if not spares:
        faults.append(("cluster", f"the layout has no spare cluster {lane}"))
    if None in registers or not spares:
        return None

    roots = set(registers)
    gates, buffers = change_gates(connections, unit, roots)
    if not gates:
        faults.append(("gates", f"no gate of {unit} feeds only the slip registers"))
        return None

    # Kinds of spare, flops by type and clock. A gate that repair upsized pairs with a spare of the same
    # function, whose drive is then weaker.
    free = {}
    for spare in spares:
        if "CLK" in connections.master(spare)["pins"]:
            kind = flop_kind(connections, spare)
        else:
            kind = DRIVE.sub("", design["components"][spare]["master"])
        free.setdefault(kind, []).append(spare)

    # Each cell in turn takes the nearest free spare of its kind
    rows = []
    for name in registers[:len(REGISTERS)] + gates:
        if "CLK" in connections.master(name)["pins"]:
            kind = flop_kind(connections, name)
            label = f"{FLOP_KINDS[kind[0]]} ({kind[1]})"
        else:
            label = design["components"][name]["master"].replace("sg13g2_", "")
            kind = DRIVE.sub("", design["components"][name]["master"])
        if not free.get(kind):
            faults.append(("spares", f"{name} ({label}) has no free spare of its kind in cluster {lane}"))
            continue
        spare = min(free[kind], key=lambda other: (distance(design, name, other), other))
        free[kind].remove(spare)
        rows.append((name, label, spare, distance(design, name, spare), name in registers))

    # Spare gates against the centre of the seven registers
    places = [design["components"][name]["place"] for name in registers[:len(REGISTERS)]]
    centre = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    from_centre = [math.hypot(design["components"][spare]["place"][0] - centre[0],
                              design["components"][spare]["place"][1] - centre[1])
                   for _, _, spare, _, flop in rows if not flop]
    return rows, buffers, from_centre


def main():
    parser = argparse.ArgumentParser(description="Release 1.2's lane cells paired with spares of the same kind.")
    parser.add_argument("def_path")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        masters = {}
        read_lef(Path(args.lef_dir) / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", masters)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    connections = Connections(design, masters)

    faults = []
    for unit in LANES:
        try:
            result = pair_lane(design, connections, unit, faults)
        except Fault as fault:
            faults.append(("clocks", str(fault)))
            continue
        if result is None:
            continue
        rows, buffers, from_centre = result
        print(f"{unit}")
        widths = [max(len(row[column]) for row in rows) for column in range(3)]
        for name, label, spare, length, _ in rows:
            print(f"  {name.ljust(widths[0])}  {label.ljust(widths[1])}  {spare.ljust(widths[2])}  {length:6.1f} um")
        flops = [row[3] for row in rows if row[4]]
        gates = [row[3] for row in rows if not row[4]]
        if flops:
            print(f"  flops {min(flops):.0f} to {max(flops):.0f} um from their spares")
        if gates:
            print(f"  gates {min(gates):.0f} to {max(gates):.0f} um from their spares, "
                  f"spare gates {min(from_centre):.0f} to {max(from_centre):.0f} um from the centre of the "
                  f"{len(REGISTERS)} registers")
        if buffers:
            print(f"  {buffers} buffers passed between the gates")

    for key, text in faults:
        print(f"FAIL {key}: {text}")
    if faults:
        return 1
    print(f"spare_pairs: every release 1.2 cell of {len(LANES)} lanes has a spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
