#!/usr/bin/env python3
"""Copy two flat gate netlists with the registers that only one of them holds cut into free inputs.

A flip-flop, latch or clock gate whose instance name the other netlist lacks, and whose output something reads, is
removed, and each net that it drove is driven through a buffer from a new input port of the top. Both copies get
the same new ports, so a point that reads a cut cell reads an input that the other design leaves unused. Cells
that nothing reads, such as spare flops, stay as they are. The cut cells are listed one a line after the design
that held them.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);[ \t]*$', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
BUFFER = 'sg13g2_buf_1'


def sequential_outputs(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            block = text[match.end():end]
            if re.search(r'^\s*(ff|latch)\s*\(|clock_gating_integrated_cell', block, re.M):
                outputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output', block, re.S)
                cells[match.group(1)] = set(outputs)
    return cells


class Netlist:
    def __init__(self, path, top, sequential):
        self.text = open(path).read()
        self.header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', self.text, re.S)
        if not self.header:
            sys.exit(f'cut_registers: module {top} not found in {path}')
        self.end = self.text.find('endmodule', self.header.end())
        body = self.text[self.header.end():self.end]
        self.outputs = set(re.findall(r'^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)', body, re.M))

        self.registers = {}
        self.uses = collections.Counter()
        for match in INSTANCE.finditer(body):
            pins = PIN.findall(match.group(3))
            for _, net in pins:
                self.uses[net] += 1
            if match.group(1) in sequential:
                driven = [(pin, net) for pin, net in pins if pin in sequential[match.group(1)] and net]
                self.registers[match.group(2)] = (match, driven)

    def read(self, net):
        return self.uses[net] > 1 or net.split('[')[0] in self.outputs

    def write(self, path, top, cut, design, ports):
        body = self.text[self.header.end():self.end]
        pieces, buffers, last = [], [], 0
        for name in sorted(cut, key=lambda name: self.registers[name][0].start()):
            match, driven = self.registers[name]
            pieces.append(body[last:match.start()])
            last = match.end()
            for pin, net in driven:
                port = port_name(design, name, pin)
                buffers.append(f'  {BUFFER} {port_name(design, name, pin + "_buffer")} (\n'
                               f'    .X({net} ),\n    .A({port})\n  );\n')
        pieces.append(body[last:])
        names = self.header.group(1).strip() + ''.join(f', {port}' for port in ports)
        declarations = ''.join(f'  input {port};\n' for port in ports)
        with open(path, 'w') as target:
            target.write(self.text[:self.header.start()] + f'module {top}({names});\n' + declarations
                         + ''.join(pieces).lstrip('\n') + ''.join(buffers) + self.text[self.end:])


def port_name(design, name, pin):
    return '\\cut.' + design + '.' + name.lstrip('\\') + '.' + pin + ' '


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--list', required=True, help='where the names of the cut cells go')
    parser.add_argument('golden')
    parser.add_argument('candidate')
    parser.add_argument('golden_out')
    parser.add_argument('candidate_out')
    options = parser.parse_args()

    sequential = sequential_outputs(options.liberty)
    if not sequential:
        sys.exit('cut_registers: the libraries hold no flip-flop, latch or clock gate')
    netlists = {'golden': Netlist(options.golden, options.top, sequential),
                'candidate': Netlist(options.candidate, options.top, sequential)}
    if not netlists['golden'].registers or not netlists['candidate'].registers:
        sys.exit('cut_registers: a netlist holds no register')

    # Cells of one side that something reads
    cut = {}
    for design, other in (('golden', 'candidate'), ('candidate', 'golden')):
        netlist = netlists[design]
        cut[design] = sorted(name for name, (_, driven) in netlist.registers.items()
                             if name not in netlists[other].registers
                             and any(netlist.read(net) for _, net in driven))
    ports = [port_name(design, name, pin) for design in ('golden', 'candidate') for name in cut[design]
             for pin, _ in netlists[design].registers[name][1]]

    netlists['golden'].write(options.golden_out, options.top, cut['golden'], 'golden', ports)
    netlists['candidate'].write(options.candidate_out, options.top, cut['candidate'], 'candidate', ports)
    with open(options.list, 'w') as listing:
        for design in ('golden', 'candidate'):
            listing.writelines(f'{design} {name.lstrip(chr(92))}\n' for name in cut[design])
    print(f'cut: {len(cut["golden"])} registers of release 2.0 and {len(cut["candidate"])} of the netlist under test '
          f'have no partner, {len(ports)} inputs')


if __name__ == '__main__':
    main()
