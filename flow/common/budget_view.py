#!/usr/bin/env python3
"""Budget view of a partition: its timing view with the port arcs of the budgets.

The top is repaired against this view, so that every placement keeps to the
partition budgets and not only to the routed partition's own arcs. Output
arcs from the clock are shifted so that, at the budget's load, they take the
partition's mean clock insertion plus its share of the cycle. Setup and hold
arcs of inputs ask for the budget's latest and earliest arrival, less the
uncertainty and margin that the top's own checks add.
"""

import argparse
import fnmatch
import re
import sys
import tomllib


def fail(message):
    sys.stderr.write('budget_view: %s\n' % message)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def interpolate(xs, ys, x):
    if x <= xs[0]:
        low = 0
    elif x >= xs[-1]:
        low = len(xs) - 2
    else:
        low = max(index for index in range(len(xs) - 1) if xs[index] <= x)
    x0, x1 = xs[low], xs[low + 1]
    return ys[low] + (ys[low + 1] - ys[low]) * (x - x0) / (x1 - x0)


def read_budgets(config, limits, mode):
    ports = []
    load = None
    for entry in tomllib.load(open(config, 'rb')).get('timing', {}).get('port', []):
        if 'load_ff' in entry:
            load = entry['load_ff']
        if mode not in entry.get('modes', [mode]) or ('input_ns' not in entry and 'output_ns' not in entry):
            continue
        ports.append(entry)
    if load is None:
        fail('no output load in %s' % config)
    uncertainty = None
    period = None
    for clock in tomllib.load(open(limits, 'rb')).get('timing', {}).get('clock', []):
        if mode in clock.get('modes', [mode]) and 'period_ns' in clock and 'clk' in clock['name']:
            period = clock['period_ns'] * 1000.0
            uncertainty = [value * 1000.0 for value in clock['uncertainty_ns']]
    if period is None:
        fail('no period of clk in mode %s in %s' % (mode, limits))
    return ports, load, period, uncertainty


def budget_of(ports, pin):
    base = re.sub(r'\[[0-9]+\]$', '', pin)
    for entry in ports:
        if any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(pin, pattern) for pattern in entry['name']):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--config', required=True, help='sign-off configuration with the partition budgets')
    parser.add_argument('--limits', required=True, help='limits file with the clock period and uncertainty')
    parser.add_argument('--mode', default='func')
    parser.add_argument('--clock-slew', type=float, required=True, help='clock slew at the partition pin, ps')
    parser.add_argument('--hold-margin', type=float, required=True, help='hold margin of the top flow, ps')
    parser.add_argument('--outputs', choices=('setup', 'hold'), default='setup',
                        help='output arcs at the latest (setup) or the earliest (hold) time that the budget allows')
    parser.add_argument('--insertion', type=float,
                        help='mean clock insertion of the registers, ps, in place of the middle of the tree paths')
    options = parser.parse_args()

    ports, load, period, (hold_uncertainty, setup_uncertainty) = read_budgets(options.config, options.limits, options.mode)
    lines = open(options.view).read().split('\n')

    # Table templates
    templates = {}
    name = None
    for line in lines:
        match = re.match(r'\s*lu_table_template\((\w+)\)', line)
        if match:
            name = match.group(1)
            templates[name] = {}
        elif name:
            match = re.match(r'\s*(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)', line)
            if match:
                templates[name][match.group(1)] = match.group(2).strip()
            if line.strip() == '}':
                name = None

    # Mean clock insertion of the partition's registers
    tree = {}
    pin = None
    kind = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            kind = match.group(1)
        match = re.match(r'\s*cell_rise\((\w+)\)', line)
        if match and pin == 'clk' and kind in ('min_clock_tree_path', 'max_clock_tree_path'):
            template = templates[match.group(1)]
            slews = numbers(template['index_1'])
            values = numbers(lines[index + 1])
            tree[kind] = interpolate(slews, values, options.clock_slew)
    if len(tree) != 2:
        fail('%s has no clock tree paths on clk' % options.view)
    insertion = (tree['min_clock_tree_path'] + tree['max_clock_tree_path']) / 2.0
    if options.insertion is not None:
        insertion = options.insertion

    # Port arcs
    out = []
    pin = None
    direction = None
    kind = None
    changed = {'output': 0, 'setup': 0, 'hold': 0}
    unbudgeted = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r'\s*direction : (\w+);', line)
        if match:
            direction = match.group(1)
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            kind = match.group(1)
        match = re.match(r'(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)', line)
        if not match or pin == 'clk' or kind not in ('rising_edge', 'setup_rising', 'hold_rising'):
            out.append(line)
            index += 1
            continue
        budget = budget_of(ports, pin)
        if budget is None:
            unbudgeted.add(pin)
            out.append(line)
            index += 1
            continue
        table_kind = match.group(2)
        template = templates[match.group(3)]
        out.append(line)
        index += 1
        start = index
        while not lines[index].rstrip().endswith(');'):
            index += 1
        rows = [numbers(row) for row in lines[start:index + 1]]
        index += 1
        if kind == 'rising_edge' and table_kind.startswith('cell') and direction == 'output':
            if 'output_ns' not in budget:
                fail('%s: an output without an output budget' % pin)
            if options.outputs == 'setup':
                target = insertion + period - budget['output_ns'][1] * 1000.0 - setup_uncertainty
                loads = numbers(template['index_2'])
                rows = [[value - interpolate(loads, row, load) + target for value in row] for row in rows]
            else:
                target = insertion + hold_uncertainty - budget['output_ns'][0] * 1000.0
                rows = [[target for value in row] for row in rows]
            changed['output'] += 1
        elif kind == 'setup_rising' and direction == 'input':
            target = period - setup_uncertainty - insertion - budget['input_ns'][1] * 1000.0
            rows = [[target for value in row] for row in rows]
            changed['setup'] += 1
        elif kind == 'hold_rising' and direction == 'input':
            target = insertion + budget['input_ns'][0] * 1000.0 - hold_uncertainty - options.hold_margin
            rows = [[target for value in row] for row in rows]
            changed['hold'] += 1
        else:
            rows = None
        if rows is None:
            out.extend(lines[start:index])
            continue
        text = ['"' + ','.join('%.2f' % value for value in row) + '"' for row in rows]
        out.append(' values(' + ',\\\n '.join(text) + ');')
    if unbudgeted:
        fail('pins without a budget: %s' % ' '.join(sorted(unbudgeted)))
    if options.outputs == 'hold':
        out = [re.sub(r'^library \((\w+)\)', r'library (\1_hold)', line) for line in out]
    open(options.out, 'w').write('\n'.join(out))
    print('budget view %s: insertion %.1f ps at a clock slew of %.0f ps; %d output, %d setup and %d hold tables'
          % (options.out, insertion, options.clock_slew, changed['output'], changed['setup'], changed['hold']))


if __name__ == '__main__':
    main()
