#!/usr/bin/env python3
"""Compare a resynthesized netlist with the netlist of a routed database and write the functional patch.

Registers pair by name. A register that only one side has, or whose inputs are other functions of the
registers and ports, is changed. Functions are compared by simulating both netlists over the same random
patterns. The patch copies the fan-in of every changed register from the new netlist and stops at the first
net whose function the database already has, on the same registers and ports. Cells of the database that then
drive nothing are listed as dead.
"""

import argparse
import hashlib
import re
import sys

# Cells that pass their input unchanged, whatever their size or delay.
SEQUENTIAL = re.compile(r"^(sg13g2_s?df\w+|sg13g2_\w*gcp_\d+|RM_IHPSG13_\w+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp)$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT(\[\d+\])?$")


def is_output(pin):
    return pin in OUTPUTS or bool(MACRO_OUTPUT.match(pin))
SCAN_PINS = {"SCD", "SCE"}
CONTROL_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE"}

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:]
        self.cells = {}      # instance -> (master, {pin: net})
        self.driver = {}     # net -> (instance, pin)
        self.loads = {}      # net -> [(instance, pin)]
        self.ports = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", body, re.M):
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)
        statement = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
        for match in statement.finditer(body):
            master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            connections = {}
            for pin_match in pin.finditer(pins):
                net = re.sub(r"\s+", "", pin_match.group(2))
                if net.startswith("{"):
                    bits = net.strip("{}").split(",")
                    for index, bit in enumerate(bits):
                        connections[f"{pin_match.group(1)}[{len(bits) - 1 - index}]"] = bit.lstrip("\\")
                elif net:
                    connections[pin_match.group(1)] = net.lstrip("\\")
            self.cells[name] = (master, connections)
            for name_pin, net in connections.items():
                if is_output(name_pin):
                    self.driver[net] = (name, name_pin)
                else:
                    self.loads.setdefault(net, []).append((name, name_pin))
        if not self.cells:
            sys.exit(f"netlist_diff: no cells read from {path}")

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


class Liberty:
    """Output functions of the library's combinational cells, as Python expressions."""

    def __init__(self, path):
        self.functions = {}
        cell = pin = None
        direction = {}
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"\bI?QN?\b|int_", text):
                    continue
                expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                self.functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
        if not self.functions:
            sys.exit(f"netlist_diff: no functions read from {path}")


class Signatures:
    """The value of each net over random patterns, with registers, ports and macros as inputs.

    Equal values mean equal functions, up to the chance that the patterns miss a difference; the sign-off
    equivalence check proves the result."""

    BITS = 2048
    MASK = (1 << BITS) - 1

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        on_path = set()
        stack = [(net, None)]
        while stack:
            current, inputs = stack[-1]
            if inputs is None:
                inputs = self.inputs(current)
                if inputs is None:
                    self.memo[current] = self.leaf(current)
                    stack.pop()
                    continue
                stack[-1] = (current, inputs)
                on_path.add(current)
            pending = next((source for _, source in inputs if source not in self.memo), None)
            if pending is not None:
                if pending in on_path:
                    sys.exit(f"netlist_diff: combinational loop through {pending}")
                stack.append((pending, None))
                continue
            stack.pop()
            on_path.discard(current)
            self.memo[current] = self.combine(current, inputs)
        return self.memo[net]

    def inputs(self, net):
        """The driving gate's inputs, or None where the net is a leaf."""
        if net not in self.netlist.driver:
            return None
        instance, _ = self.netlist.driver[net]
        master, connections = self.netlist.cells[instance]
        if SEQUENTIAL.match(master) or master.startswith("sg13g2_tie"):
            return None
        return [(pin, source) for pin, source in sorted(connections.items()) if not is_output(pin)]

    def leaf(self, net):
        if net not in self.netlist.driver:
            return self.random("port", net) if net in self.netlist.ports else 0
        instance, pin = self.netlist.driver[net]
        master = self.netlist.cells[instance][0]
        if master.startswith("sg13g2_tiehi"):
            return self.MASK
        if master.startswith("sg13g2_tielo"):
            return 0
        return self.random("register", instance, pin)

    def random(self, *parts):
        seed = hashlib.sha256("\x00".join(parts).encode()).digest()
        value = b""
        counter = 0
        while len(value) * 8 < self.BITS:
            value += hashlib.sha256(seed + counter.to_bytes(4, "big")).digest()
            counter += 1
        return int.from_bytes(value, "big") & self.MASK

    def combine(self, net, inputs):
        instance, pin = self.netlist.driver[net]
        master = self.netlist.cells[instance][0]
        functions = self.liberty.functions.get(master)
        if functions is None or pin not in functions:
            sys.exit(f"netlist_diff: no function for {master}/{pin} ({instance})")
        values = {name: self.memo[source] for name, source in inputs}
        return eval(functions[pin], {}, {"v": values}) & self.MASK

    def support(self, net, limit=4096):
        """The leaves that a net depends on, or None above LIMIT cells."""
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            inputs = self.inputs(current)
            if inputs is None:
                if current in self.netlist.driver:
                    leaves.add(self.netlist.driver[current])
                else:
                    leaves.add(("port", current))
                continue
            stack.extend(source for _, source in inputs)
        return leaves


def register_inputs(netlist, signatures, name):
    master, connections = netlist.cells[name]
    return {pin: signatures.of(net) for pin, net in connections.items()
            if not is_output(pin) and pin not in SCAN_PINS}


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if re.fullmatch(r"[\w.$\[\]:/-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--tcl", required=True, help="patch for the layout step")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' functions")
    args = parser.parse_args()

    database = Netlist(args.database)
    new = Netlist(args.new)
    liberty = Liberty(args.liberty)
    old_signatures = Signatures(database, liberty)
    new_signatures = Signatures(new, liberty)

    # REGISTERS
    old_registers = {name for name in database.cells if database.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    changed = []
    for name in sorted(old_registers & new_registers):
        before = register_inputs(database, old_signatures, name)
        after = register_inputs(new, new_signatures, name)
        differing = sorted(pin for pin in after if before.get(pin) != after[pin])
        if differing:
            changed.append((name, differing))
    for name in added:
        master = new.cells[name][0]
        if not SEQUENTIAL.match(master) or master.startswith("RM_") or "gcp" in master:
            sys.exit(f"netlist_diff: the new netlist adds {master} {name}, which the patch does not handle")

    # OUTPUT PORTS
    for port in sorted(new.ports):
        if port in new.driver and port in database.driver:
            if new_signatures.of(port) != old_signatures.of(port) and not port.startswith("scan_out"):
                sys.exit(f"netlist_diff: output {port} changes, which the patch does not handle")

    # NETS THE DATABASE ALREADY HAS
    available = {}
    for net in set(database.driver) | set(database.loads):
        if any(pin not in SCAN_PINS for _, pin in database.loads.get(net, [])) or net in database.driver:
            available.setdefault(old_signatures.of(net), []).append(net)

    # FAN-IN CONES
    new_cells = {}
    new_nets = {}
    connections = []
    leaves = {}

    def new_net_name(net):
        if net not in new_nets:
            new_nets[net] = "eco_" + re.sub(r"[^\w.]", "_", net)
        return new_nets[net]

    def reach(net):
        """Return how the database reaches NET: an existing net, or a net that the patch creates."""
        signature = new_signatures.of(net)
        if signature in available:
            support = new_signatures.support(net)
            matches = [candidate for candidate in available[signature]
                       if support is not None and old_signatures.support(candidate) == support]
            if matches:
                leaves[net] = sorted(matches)
                return ("db", leaves[net])
        if net in new.driver:
            instance, pin = new.driver[net]
            if new.is_register(instance):
                if instance not in added:
                    sys.exit(f"netlist_diff: {net} from register {instance} has no net in the database")
                return ("new", new_net_name(net))
            copy(instance)
            return ("new", new_net_name(net))
        sys.exit(f"netlist_diff: {net} is neither in the database nor driven in the new netlist")

    def copy(instance):
        if instance in new_cells:
            return
        master, pins = new.cells[instance]
        prefix, _, local = instance.rpartition(".")
        name = (prefix + "." if prefix else "") + "eco_" + local.strip("_")
        new_cells[instance] = (name, master)
        for pin, net in sorted(pins.items()):
            if is_output(pin):
                connections.append((name, pin, ("new", new_net_name(net))))
            else:
                connections.append((name, pin, reach(net)))

    for name in added:
        master, pins = new.cells[name]
        new_cells[name] = (name, master)
        for pin, net in sorted(pins.items()):
            if is_output(pin):
                connections.append((name, pin, ("new", new_net_name(net))))
            else:
                connections.append((name, pin, reach(net)))
    for name, differing in changed:
        pins = new.cells[name][1]
        for pin in differing:
            connections.append((name, pin, reach(pins[pin])))

    # Output nets of the new cells that nothing in the patch reads are new registers' unused outputs, or
    # outputs that existing logic reads: the latter must be rewired too.
    read = {spec[1] for _, _, spec in connections if spec[0] == "new"}
    for net, name in sorted(new_nets.items()):
        if name in read:
            continue
        outside = [load for load in new.loads.get(net, []) if load[0] not in new_cells]
        if outside:
            for instance, pin in outside:
                if instance in old_registers and not any(instance == changed_name for changed_name, _ in changed):
                    sys.exit(f"netlist_diff: {instance}/{pin} reads the new net {net} but did not change")

    # DEAD CELLS
    # A database cell is dead when every load of its outputs is a removed register, a dead cell or an input
    # that the patch reconnects.
    rewired = {(name, pin) for name, differing in changed for pin in differing}
    dead = set(removed)
    candidates = set()
    # Only data inputs start the search: the clock, reset and scan nets of a removed register serve the
    # registers that take its place.
    for name in removed:
        candidates.update(source for pin, source in database.cells[name][1].items()
                          if not is_output(pin) and pin not in CONTROL_PINS)
    for name, pin in rewired:
        candidates.add(database.cells[name][1][pin])
    while candidates:
        net = candidates.pop()
        if net not in database.driver:
            continue
        instance, _ = database.driver[net]
        master, pins = database.cells[instance]
        if instance in dead or SEQUENTIAL.match(master) or PHYSICAL.match(master):
            continue
        outputs = [source for pin, source in pins.items() if is_output(pin)]
        live = False
        for output in outputs:
            for load, load_pin in database.loads.get(output, []):
                if PHYSICAL.match(database.cells[load][0]):
                    continue
                if load in dead or (load, load_pin) in rewired:
                    continue
                live = True
            if output in database.ports:
                live = True
        if not live:
            dead.add(instance)
            candidates.update(source for pin, source in pins.items() if not is_output(pin))
            # Loads of a dead cell may now be dead too, through their other inputs.
    dead_gates = sorted(dead - set(removed))

    # Antenna diodes on nets that lose every other load go with them.
    dead_nets = set()
    for instance in dead:
        dead_nets.update(net for pin, net in database.cells[instance][1].items() if is_output(pin))
    diodes = sorted(instance for instance, (master, pins) in database.cells.items()
                    if master == "sg13g2_antennanp" and pins.get("A") in dead_nets)

    # TCL
    with open(args.tcl, "w") as out:
        out.write("# Written by eco/netlist_diff.py from\n")
        out.write(f"#   {args.database}\n#   {args.new}\n")
        out.write(f"set eco_removed_registers {tcl_list(removed)}\n")
        out.write(f"set eco_dead_cells {tcl_list(dead_gates + diodes)}\n")
        out.write(f"set eco_changed_registers {tcl_list([name for name, _ in changed])}\n")
        out.write(f"set eco_added_registers {tcl_list(added)}\n")
        out.write(f"set eco_new_cells {tcl_list([list(value) for value in sorted(new_cells.values())])}\n")
        out.write(f"set eco_new_nets {tcl_list(sorted(set(new_nets.values())))}\n")
        rows = []
        for name, pin, (kind, value) in connections:
            rows.append([name, pin, kind, value if kind == "new" else list(value)])
        out.write(f"set eco_connections {tcl_list(rows)}\n")

    with open(args.report, "w") as out:
        out.write(f"registers removed {len(removed)}\n")
        for name in removed:
            out.write(f"  {name}\n")
        out.write(f"registers added {len(added)}\n")
        for name in added:
            out.write(f"  {name} {new.cells[name][0]}\n")
        out.write(f"registers changed {len(changed)}\n")
        for name, differing in changed:
            out.write(f"  {name} {' '.join(differing)}\n")
        gates = [value for key, value in new_cells.items() if key not in added]
        out.write(f"gates added {len(gates)}\n")
        for name, master in sorted(gates):
            out.write(f"  {name} {master}\n")
        out.write(f"cells dead {len(dead_gates)}\n")
        for name in dead_gates:
            out.write(f"  {name} {database.cells[name][0]}\n")
        out.write(f"diodes dead {len(diodes)}\n")
        out.write(f"nets reached in the database {len(leaves)}\n")
        for net, candidates_list in sorted(leaves.items()):
            shown = " ".join(candidates_list[:4]) + (" ..." if len(candidates_list) > 4 else "")
            out.write(f"  {net} -> {len(candidates_list)}: {shown}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
