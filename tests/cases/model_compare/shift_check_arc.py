#!/usr/bin/env python3
"""Copy of a timing view with the check arcs of one pin moved by a fixed amount."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--view', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--pin', required=True)
parser.add_argument('--type', required=True, help='timing_type of the arcs, such as setup_rising')
parser.add_argument('--shift', type=float, required=True, help='ps added to every value')
options = parser.parse_args()

lines = open(options.view).read().split('\n')
pin = None
kind = None
in_values = False
changed = 0
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r'\s*timing_type : (\w+);', line)
    if match:
        kind = match.group(1)
    if pin != options.pin or kind != options.type:
        continue
    if re.match(r'\s*values\(', line):
        in_values = True
    if in_values:
        lines[index] = re.sub(r'-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?',
                              lambda value: '%.2f' % (float(value.group(0)) + options.shift), line)
        changed += 1
        if line.rstrip().endswith(');'):
            in_values = False
if not changed:
    sys.exit('shift_check_arc: %s has no %s arc in %s' % (options.pin, options.type, options.view))
open(options.out, 'w').write('\n'.join(lines))
