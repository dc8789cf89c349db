#!/usr/bin/env python3
import argparse
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*signoff/sdc\.tcl\s*$")
SOURCE = re.compile(r"(^|[\s\[;{])source\s")
CALL = re.compile(r"\[at_mean_arrival\s+([^\]\s]+)\s*\]")
HELPER_PROCS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")
PROPAGATED = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
    r"[ \t]+set_propagated_clock \[all_clocks\]\n\}\n", re.MULTILINE)


def read_references(path):
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not all(fields) or fields[0] in references:
                raise ValueError(f"{path}, line {number}: '{line.rstrip()}'")
            references[fields[0]] = fields[1]
    if not references:
        raise ValueError(f"{path} names no reference")
    return references


def stand_alone(text, references):
    lines = text.splitlines(keepends=True)
    helpers = [index for index, line in enumerate(lines) if HELPER.match(line)]
    if len(helpers) != 1:
        raise ValueError(f"the helper is sourced {len(helpers)} times, not once")

    block = [
        "# PORT REFERENCES\n",
        "# Every port budget counts from the clock's arrival at one register clock pin of the routed block, the one\n",
        "# nearest the mean arrival of its clock at both corners.\n",
        "set references [dict create]\n",
    ]
    for clock, pin in sorted(references.items()):
        if "}" in pin or "{" in pin:
            raise ValueError(f"{clock}: pin name {pin} can't be braced")
        block.append(f"dict set references {clock} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]\n")
    out = lines[:helpers[0]] + block + lines[helpers[0] + 1:]

    body = "".join(out)
    # The block is routed, but the chip's tool never sets the flow's clock_tree_built, and clocks read ideal
    # without it. The hand-off SDC propagates them outright.
    conditions = PROPAGATED.findall(body)
    if len(conditions) != 1:
        raise ValueError(f"clocks are propagated behind clock_tree_built {len(conditions)} times, not once")
    body = PROPAGATED.sub("set_propagated_clock [all_clocks]\n", body)
    if "clock_tree_built" in body:
        raise ValueError("clock_tree_built is still read outside the propagation block")

    for clock in CALL.findall(body):
        if "$" not in clock and clock not in references:
            raise ValueError(f"at_mean_arrival {clock}: no reference for that clock")
    body = CALL.sub(lambda match: f"[dict get $references {match.group(1)}]", body)

    # What is left of the helper, or any other file read, would stop the chip's tool.
    for number, line in enumerate(body.splitlines(), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if HELPER_PROCS.search(code) or SOURCE.search(code):
            raise ValueError(f"line {number} still needs another file: {line.strip()}")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--references", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        references = read_references(args.references)
        with open(args.source) as handle:
            out = stand_alone(handle.read(), references)
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: {args.source}: {error}")
        return 1
    with open(args.target, "w") as handle:
        handle.write(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
