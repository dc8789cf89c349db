#!/usr/bin/env python3
"""Read the chain report of the layout and write one line per chain (chain, clock, length) for the shift testbench."""
import argparse
import re
import sys

PORTS = 12
SCAN_CELL = re.compile(r'^\s*(sg13g2_sdf\w+)\s+(\S+)', re.M)


def fail(message):
    sys.exit(f'chain_lengths: {message}')


def read_report(path):
    chains = {}
    seen = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f'{path}:{number}: expected chain, clock, position, instance, first stage')
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if not 0 <= chain < PORTS:
            fail(f'{path}:{number}: chain {chain} has no scan port')
        entry = chains.setdefault(chain, {'clock': clock, 'length': 0})
        if entry['clock'] != clock:
            fail(f'{path}:{number}: chain {chain} changes clock from {entry["clock"]} to {clock}')
        if position != entry['length']:
            fail(f'{path}:{number}: chain {chain} position {position} follows {entry["length"] - 1}')
        if instance in seen:
            fail(f'{path}:{number}: {instance} stands in two places')
        seen.add(instance)
        entry['length'] += 1
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist', required=True, help='netlist whose scan flops must all be on a chain')
    parser.add_argument('output')
    options = parser.parse_args()

    chains = read_report(options.report)
    missing = [chain for chain in range(PORTS) if chain not in chains]
    if missing:
        fail(f'no chain for scan port(s) {missing} in {options.report}')

    try:
        netlist = open(options.netlist).read()
    except OSError as error:
        fail(f'cannot read {options.netlist}: {error.strerror}')
    # Spare flops are scan cells that no chain passes.
    names = [name for _, name in SCAN_CELL.findall(netlist)]
    flops = sum(1 for name in names if not name.startswith('spare_'))
    spares = len(names) - flops
    stitched = sum(entry['length'] for entry in chains.values())
    if flops != stitched:
        fail(f'{options.netlist} holds {flops} scan flops besides {spares} spares but the chains hold {stitched}')

    with open(options.output, 'w') as target:
        for chain in range(PORTS):
            target.write(f'{chain} {chains[chain]["clock"]} {chains[chain]["length"]}\n')
    print(f'chain_lengths: {PORTS} chains, {stitched} flops, longest {max(e["length"] for e in chains.values())}, '
          f'{spares} spare flops on no chain')


if __name__ == '__main__':
    main()
