#!/usr/bin/env python3
"""Netlist that places a level's timing view once, with the level's own ports."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True, help='routed netlist of the level')
parser.add_argument('--module', required=True)
parser.add_argument('--name', required=True, help='module of the new netlist')
parser.add_argument('--instance', required=True)
parser.add_argument('--out', required=True)
options = parser.parse_args()

text = open(options.netlist).read()
header = re.search(r'^module %s\s*\((.*?)\);' % re.escape(options.module), text, re.S | re.M)
if not header:
    sys.exit('model_context: %s has no module %s' % (options.netlist, options.module))
ports = [port.strip() for port in header.group(1).split(',')]

# Port declarations up to the first wire
declarations = {}
for line in text[header.end():].split('\n'):
    match = re.match(r'\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);', line)
    if match:
        declarations[match.group(3)] = line.strip()
    elif re.match(r'\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()', line):
        break
missing = [port for port in ports if port not in declarations]
if missing:
    sys.exit('model_context: no declaration of %s in %s' % (', '.join(missing), options.netlist))

with open(options.out, 'w') as out:
    out.write('// Written by scripts/model_context.py from %s\n' % options.netlist)
    out.write('module %s (%s);\n' % (options.name, ',\n    '.join(ports)))
    for port in ports:
        out.write(' %s\n' % declarations[port])
    out.write('\n %s %s (%s);\n' % (options.module, options.instance,
                                     ',\n    '.join('.%s(%s)' % (port, port) for port in ports)))
    out.write('endmodule\n')
print('model_context: %d ports of %s' % (len(ports), options.module))
