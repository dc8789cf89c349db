#!/usr/bin/env python3
"""Find the smallest change of the routed database's netlist that gives the resynthesized netlist's registers,
built only from the kinds of gate that the spare clusters hold.

Registers pair by name, as in netlist_diff.py. For each changed register input the script tries every gate
input pin in the register's fan-in cone, nearest first. Forcing the pin to 0 and to 1 shows where the pin decides
the register's input (the care set); outside it the old cone must already give the new function. Inside it the
pin must take a function of existing nets, which is looked up as one net or a tie, or as one or two spare
gates on two nets. The change nearest the register, and the cheapest at that depth, is written as a Tcl patch for the spare
step: a pin deep in a wide cone decides the register on fewer patterns, and there a net that only nearly gives
the function can match by chance. The patterns are random, with
whole registers often all 0 or all 1; the sign-off equivalence check proves the result.
"""

import argparse
import itertools
import re
import sys

from netlist_diff import Liberty, Netlist, Signatures, SCAN_PINS, is_output, tcl_list

# GATES FROM SPARE KINDS
# Each recipe builds a function of two nets (a, b) from spare gates, listed with their inputs. Inputs named
# "a" and "b" are the nets, "t0" is the first gate's output. The last gate drives the pin.
RECIPES = [
    ("not a", lambda a, b, m: m ^ a, [("sg13g2_inv_1", {"A": "a"})]),
    ("nand a b", lambda a, b, m: m ^ (a & b), [("sg13g2_nand2_1", {"A": "a", "B": "b"})]),
    ("nor a b", lambda a, b, m: m ^ (a | b), [("sg13g2_nor2_1", {"A": "a", "B": "b"})]),
    ("a and not b", lambda a, b, m: a & (m ^ b), [("sg13g2_nor2b_1", {"A": "b", "B_N": "a"})]),
    ("xor a b", lambda a, b, m: a ^ b, [("sg13g2_xor2_1", {"A": "a", "B": "b"})]),
    ("a and b", lambda a, b, m: a & b,
     [("sg13g2_nand2_1", {"A": "a", "B": "b"}), ("sg13g2_inv_1", {"A": "t0"})]),
    ("a or b", lambda a, b, m: a | b,
     [("sg13g2_nor2_1", {"A": "a", "B": "b"}), ("sg13g2_inv_1", {"A": "t0"})]),
    ("a or not b", lambda a, b, m: m ^ (b & (m ^ a)),
     [("sg13g2_nor2b_1", {"A": "a", "B_N": "b"}), ("sg13g2_inv_1", {"A": "t0"})]),
]
# A pin may also go to a tie of a spare cluster, which takes a term out of a gate.
TIE_LOW = "tie_low"
TIE_HIGH = "tie_high"

CONE_DEPTH = 6
CONE_PINS = 400

# A pin is only patched where it decides the register's input on this many patterns at least, because a small
# care set lets an unrelated net match by chance.
MIN_CARE = 256


class WideSignatures(Signatures):
    BITS = 8192
    MASK = (1 << BITS) - 1


# Matches are confirmed on many more patterns, computed only for the cones that a candidate needs. A pin that
# nearly gives the function failed on 2 of 8,192 patterns of a third set.
class CheckSignatures(Signatures):
    BITS = 1 << 17
    MASK = (1 << BITS) - 1


class Cone:
    """The combinational gates between a register input and its leaves, in evaluation order."""

    def __init__(self, netlist, signatures, net):
        self.netlist = netlist
        self.signatures = signatures
        self.net = net
        self.order = []
        self.depth = {}
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, depth = frontier.pop(0)
            if current in seen or depth > CONE_DEPTH:
                continue
            seen.add(current)
            inputs = signatures.inputs(current)
            if inputs is None:
                continue
            instance, _ = netlist.driver[current]
            self.depth[instance] = depth
            frontier.extend((source, depth + 1) for _, source in inputs)

        # Evaluation order: each gate after the gates of the cone that drive it.
        inside = {current for current in seen if netlist.driver.get(current, ("", ""))[0] in self.depth}
        done = set()
        for start in sorted(inside):
            stack = [(start, False)]
            while stack:
                current, expanded = stack.pop()
                if current in done:
                    continue
                if expanded:
                    done.add(current)
                    self.order.append(current)
                    continue
                stack.append((current, True))
                for _, source in signatures.inputs(current):
                    if source in inside and source not in done:
                        stack.append((source, False))

    def nets(self):
        return list(self.order)

    def pins(self):
        """Input pins of the cone's gates, nearest to the register first."""
        pins = []
        for net in reversed(self.order):
            instance, _ = self.netlist.driver[net]
            for pin, source in self.signatures.inputs(net):
                pins.append((self.depth[instance], instance, pin, source))
        pins.sort(key=lambda item: item[0])
        return pins[:CONE_PINS]

    def value(self, forced_instance=None, forced_pin=None, forced_value=None):
        """The register input's signature with one gate pin forced."""
        values = {}
        for net in self.order:
            instance, out_pin = self.netlist.driver[net]
            master = self.netlist.cells[instance][0]
            inputs = {}
            for pin, source in self.signatures.inputs(net):
                if instance == forced_instance and pin == forced_pin:
                    inputs[pin] = forced_value
                else:
                    inputs[pin] = values.get(source, self.signatures.of(source))
            function = self.signatures.liberty.functions[master][out_pin]
            values[net] = eval(function, {}, {"v": inputs}) & self.signatures.MASK
        return values.get(self.net, self.signatures.of(self.net))


def fanout(netlist, pins):
    """Nets that a gate's output reaches through combinational gates, which a patch of its input can't use."""
    start = [net for pin, net in pins.items() if is_output(pin)]
    seen = set(start)
    while start:
        net = start.pop()
        for instance, _ in netlist.loads.get(net, []):
            if netlist.is_register(instance):
                continue
            for pin, output in netlist.cells[instance][1].items():
                if is_output(pin) and output not in seen:
                    seen.add(output)
                    start.append(output)
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, help="the cells' functions")
    parser.add_argument("--tcl", required=True, help="patch for the spare step")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database = Netlist(args.database)
    new = Netlist(args.new)
    liberty = Liberty(args.liberty)
    old_signatures = WideSignatures(database, liberty)
    new_signatures = WideSignatures(new, liberty)
    mask = old_signatures.MASK

    # CHANGED REGISTERS
    # A register that only one netlist has can't be made from spare gates.
    old_registers = {name for name in database.cells if database.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    spares = {name for name in old_registers - new_registers if name.startswith("spare_")}
    if new_registers - old_registers or old_registers - new_registers - spares:
        sys.exit("rectify: registers differ by name: added %s, removed %s"
                 % (sorted(new_registers - old_registers)[:5], sorted(old_registers - new_registers - spares)[:5]))
    changed = []
    for name in sorted(old_registers & new_registers):
        for pin, net in sorted(new.cells[name][1].items()):
            if is_output(pin) or pin in SCAN_PINS:
                continue
            old_net = database.cells[name][1].get(pin)
            if old_net is None or old_signatures.of(old_net) != new_signatures.of(net):
                changed.append((name, pin, old_net, new_signatures.of(net)))
    if not changed:
        sys.exit("rectify: no register input changes")
    for port in sorted(new.ports):
        if port in new.driver and port in database.driver and not port.startswith("scan_out"):
            if new_signatures.of(port) != old_signatures.of(port):
                sys.exit(f"rectify: output {port} changes, which the patch does not handle")

    # EXISTING NETS
    # Nets that the new cone computes and the database already has, on the same leaves, join each cone's own
    # nets as the inputs that a patch may use.
    by_signature = {}
    for net in database.driver:
        if database.cells[database.driver[net][0]][0].startswith("sg13g2_tie"):
            continue
        if net.startswith("spare_"):
            continue
        by_signature.setdefault(old_signatures.of(net), []).append(net)

    def matched_nets(new_net):
        found = []
        cone = Cone(new, new_signatures, new_net)
        for net in cone.nets() + [source for net in cone.nets() for _, source in new_signatures.inputs(net)]:
            for candidate in by_signature.get(new_signatures.of(net), [])[:2]:
                if candidate not in found:
                    found.append(candidate)
        return found

    # A match on the search's patterns is taken only if it also holds on a second set drawn apart from them.
    old_check = CheckSignatures(database, liberty, "check")
    new_check = CheckSignatures(new, liberty, "check")
    check_mask = old_check.MASK

    gates = []
    rewires = []
    report = []
    for name, pin, old_net, target in changed:
        cone = Cone(database, old_signatures, old_net)
        cone_check = Cone(database, old_check, old_net)
        target_check = new_check.of(new.cells[name][1][pin])

        def confirmed(instance, gate_pin, function, net_a, net_b):
            if instance == name:
                low, high = 0, check_mask
            else:
                low = cone_check.value(instance, gate_pin, 0)
                high = cone_check.value(instance, gate_pin, check_mask)
            care = low ^ high
            if (low ^ target_check) & ~care & check_mask:
                return False
            constants = {TIE_LOW: 0, TIE_HIGH: check_mask}
            a = constants[net_a] if net_a in constants else old_check.of(net_a)
            b = old_check.of(net_b) if net_b else 0
            return function(a, b, check_mask) & care == ~(target_check ^ high) & care & check_mask

        candidates = []
        for net in [old_net] + cone.nets() + [source for net in cone.nets()
                                              for _, source in old_signatures.inputs(net)] + matched_nets(
                                                  new.cells[name][1][pin]):
            if net not in candidates and net in database.driver:
                candidates.append(net)
        values = [(net, old_signatures.of(net)) for net in candidates]

        # Pins tried: the register's own input, then each gate input of its cone.
        pins = [(0, name, pin, old_net)] + [(depth + 1, instance, gate_pin, source)
                                              for depth, instance, gate_pin, source in cone.pins()]
        best = None
        for depth, instance, gate_pin, source in pins:
            if best and depth > best[1]:
                break
            if instance == name:
                low, high = 0, mask
            else:
                low = cone.value(instance, gate_pin, 0)
                high = cone.value(instance, gate_pin, mask)
            care = low ^ high
            if bin(care).count("1") < MIN_CARE:
                continue

            # A pin whose gate also feeds another register would change that register too.
            if instance != name:
                behind = fanout(database, database.cells[instance][1])
                reached = {load for net in behind for load, load_pin in database.loads.get(net, [])
                           if database.is_register(load) and load_pin not in SCAN_PINS}
                if reached != {name}:
                    continue
                usable = [(net, value) for net, value in values if net not in behind]
            else:
                usable = values
            if (low ^ target) & ~care & mask:
                continue
            wanted = ~(target ^ high) & care & mask
            option = None
            for net, value in usable + [(TIE_LOW, 0), (TIE_HIGH, mask)]:
                if value & care == wanted and confirmed(instance, gate_pin, lambda a, b, m: a, net, None):
                    option = (0, depth, instance, gate_pin, source, "net a", [], (net, None))
                    break
            for cost in (1, 2):
                if option or (best and best[0] <= cost):
                    break
                for recipe_name, function, recipe in RECIPES:
                    if len(recipe) != cost:
                        continue
                    if recipe_name == "not a":
                        pairs = ((item, (None, 0)) for item in usable)
                    else:
                        pairs = itertools.permutations(usable, 2)
                    for (net_a, a), (net_b, b) in pairs:
                        if function(a, b, mask) & care == wanted \
                                and confirmed(instance, gate_pin, function, net_a, net_b):
                            option = (cost, depth, instance, gate_pin, source, recipe_name, recipe, (net_a, net_b))
                            break
                    if option:
                        break
            if option and (best is None or option[0] < best[0]):
                best = option
        if best is None:
            sys.exit(f"rectify: no change of one pin of {name}/{pin}'s cone with up to two spare gates gives its new input")

        cost, depth, instance, gate_pin, source, recipe_name, recipe, (net_a, net_b) = best
        outputs = []
        for index, (master, inputs) in enumerate(recipe):
            output = f"eco_{len(gates)}"
            connections = {}
            for gate_input, role in inputs.items():
                connections[gate_input] = {"a": net_a, "b": net_b}.get(role) or outputs[int(role[1:])]
            gates.append((output, master, connections))
            outputs.append(output)
        driver = outputs[-1] if outputs else net_a
        rewires.append((instance, gate_pin, source, driver))
        report.append(f"{name} {pin}: pin {instance}/{gate_pin} (was {source}) takes {recipe_name}"
                      f" with a = {net_a}" + (f", b = {net_b}" if net_b and recipe_name != 'not a' else "")
                      + f"; {cost} gates")

    # SELF-CHECK
    # The database's netlist with the patch applied must give every changed register its new input, and every
    # other register its old one, on the search's patterns and on a third set.
    patched = Netlist.__new__(Netlist)
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in database.cells.items()}
    patched.ports = database.ports
    patched.cells["eco_tie_low"] = ("sg13g2_tielo", {"L_LO": TIE_LOW})
    patched.cells["eco_tie_high"] = ("sg13g2_tiehi", {"L_HI": TIE_HIGH})
    for output, master, connections in gates:
        patched.cells["eco_cell_" + output] = (master, dict(connections, **{"Y": output}))
    for instance, gate_pin, source, driver in rewires:
        patched.cells[instance][1][gate_pin] = driver
    patched.driver = {}
    patched.loads = {}
    for cell, (master, pins) in patched.cells.items():
        for cell_pin, net in pins.items():
            if is_output(cell_pin):
                patched.driver[net] = (cell, cell_pin)
            else:
                patched.loads.setdefault(net, []).append((cell, cell_pin))
    for salt in ("", "final"):
        patched_signatures = WideSignatures(patched, liberty, salt)
        check_signatures = WideSignatures(new, liberty, salt)
        for name, pin, old_net, target in changed:
            if patched_signatures.of(patched.cells[name][1][pin]) != check_signatures.of(new.cells[name][1][pin]):
                sys.exit(f"rectify: the patch does not give {name}/{pin} its new input")
        unchanged = [name for name in sorted(old_registers & new_registers) if name not in {item[0] for item in changed}]
        for name in unchanged:
            for pin, net in new.cells[name][1].items():
                if is_output(pin) or pin in SCAN_PINS:
                    continue
                if patched_signatures.of(patched.cells[name][1][pin]) != check_signatures.of(net):
                    sys.exit(f"rectify: the patch changes {name}/{pin}")

    with open(args.report, "w") as out:
        out.write(f"registers changed {len(changed)}\n")
        for name, pin, _, _ in changed:
            out.write(f"  {name} {pin}\n")
        out.write(f"changes {len(report)}\n")
        for line in report:
            out.write(f"  {line}\n")
        out.write(f"spare gates {len(gates)}\n")
        for output, master, connections in gates:
            out.write(f"  {output} {master} " + " ".join(f"{k}={v}" for k, v in sorted(connections.items())) + "\n")
    with open(args.tcl, "w") as out:
        out.write(f"# Written by eco/rectify.py from\n#   {args.database}\n#   {args.new}\n")
        out.write("set eco_changed_registers " + tcl_list([f"{name} {pin}" for name, pin, _, _ in changed]) + "\n")
        out.write("set eco_gates " + tcl_list([[output, master, sorted(connections.items())]
                                                for output, master, connections in gates]) + "\n")
        out.write("set eco_rewires " + tcl_list([list(item) for item in rewires]) + "\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
