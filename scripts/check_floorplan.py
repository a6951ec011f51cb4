#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib

EPSILON = 1e-4
CHANNEL_LIMIT_UM = 10.0
OUTLINE_RATIO = (1.5, 0.05)
ORIENTATIONS = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX',
                'W': 'R90', 'E': 'R270', 'FW': 'MX90', 'FE': 'MY90'}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('-'):
            yield statement


def section(text, name):
    match = re.search(r'^%s\b.*?;(.*?)^END %s' % (name, name), text, re.S | re.M)
    return match.group(1) if match else ''


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / scale for v in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    components = {}
    for statement in statements(section(text, 'COMPONENTS')):
        words = statement.split()
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        components[unescape(words[1])] = {
            'master': words[2],
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) / scale if place else None,
            'y': int(place.group(3)) / scale if place else None,
            'orient': ORIENTATIONS[place.group(4)] if place else None,
        }
    pins = {}
    for statement in statements(section(text, 'PINS')):
        name = unescape(statement.split()[1])
        layer = re.search(r'LAYER (\w+)', statement)
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
        use = re.search(r'\+ USE (\w+)', statement)
        pins[name] = {
            'layer': layer.group(1) if layer else None,
            'x': int(place.group(2)) / scale if place else None,
            'y': int(place.group(3)) / scale if place else None,
            'use': use.group(1) if use else 'SIGNAL',
        }
    nets = {}
    for statement in statements(section(text, 'NETS')):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r'\( (\S+) (\S+) \)', statement)]
    return die, components, pins, nets


class Check:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)

    def expect(self, condition, text):
        if not condition:
            self.fail(text)


def layer_number(name):
    return int(name[1:]) if name and name.startswith('M') else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--config', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--limits', required=True, help='the level\'s sign-off limits (TOML)')
    parser.add_argument('--lef', action='append', default=[],
                        help='LEF of a hardened block placed in this level')
    options = parser.parse_args()

    config = read_config(options.config)
    routing = tomllib.load(open(options.limits, 'rb'))['routing']
    lefs = [options.platform + '/lef/asap7sc7p5t_28_%s_1x_220121a.lef' % vt for vt in ('L', 'R', 'SL')]
    lefs += [options.platform + '/lef/fakeram_256x64.lef'] + options.lef
    sizes = read_lef_sizes(lefs)
    block_sizes = read_lef_sizes(options.lef)
    die, components, pins, nets = read_def(options.def_file)
    check = Check()

    # Die and core as configured
    die_area = [float(v) for v in config['DIE_AREA'].split()]
    core = [float(v) for v in config['CORE_AREA'].split()]
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(die, die_area)),
                 'die %s differs from DIE_AREA %s' % (die, die_area))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Macros: fixed, inside the core, apart, and turned by side
    macro_masters = set(config['MACRO_MASTERS'].split())
    sides = dict(item.split(':') for item in config['MACRO_SIDES'].split())
    halo_x = float(config['MACRO_ROWS_HALO_X'])
    halo_y = float(config['MACRO_ROWS_HALO_Y'])
    macros = {n: c for n, c in components.items() if c['master'] in macro_masters}
    check.expect(len(macros) == int(config['MACRO_COUNT']),
                 '%d macros placed, the floorplan has %s' % (len(macros), config['MACRO_COUNT']))
    boxes = {}
    for name, macro in sorted(macros.items()):
        width, height = sizes[macro['master']]
        if macro['orient'] in ('R90', 'R270', 'MX90', 'MY90'):
            width, height = height, width
        box = (macro['x'], macro['y'], macro['x'] + width, macro['y'] + height)
        boxes[name] = box
        check.expect(macro['status'] == 'FIXED', '%s is %s, not FIXED' % (name, macro['status']))
        check.expect(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and
                     box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                     '%s at %s lies outside the core' % (name, box))
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        side = ('west' if centre_x < (die[0] + die[2]) / 2 else 'east') if 'west' in sides \
            else ('south' if centre_y < (die[1] + die[3]) / 2 else 'north')
        check.expect(macro['orient'] == sides[side],
                     '%s on the %s side is %s, the floorplan wants %s'
                     % (name, side, macro['orient'], sides[side]))
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check.expect(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                         '%s overlaps %s' % (first, second))

    # Partitions: channels between neighbours in a row, and the outline
    # The space between the two rows is the crossbar band, which holds rows
    # of cells and is no channel.
    partitions = {n: b for n, b in boxes.items() if macros[n]['master'] in block_sizes}
    channels = row_channels(partitions)
    for gap, first, second in channels:
        check.expect(gap <= CHANNEL_LIMIT_UM + EPSILON,
                     'channel of %.3f um between %s and %s, the limit is %.1f um'
                     % (gap, first, second, CHANNEL_LIMIT_UM))
    if partitions:
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        check.expect(abs(ratio - OUTLINE_RATIO[0]) <= OUTLINE_RATIO[1],
                     'outline %.3f x %.3f um is %.3f:1, not about %.1f:1 with the long side south'
                     % (die[2] - die[0], die[3] - die[1], ratio, OUTLINE_RATIO[0]))

    # Cells: none inside a macro keep-out, and the utilization near its target
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        master = component['master']
        width, height = sizes.get(master, (0.0, 0.0))
        if name in macros:
            macro_area += width * height
            continue
        if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            continue
        cell_area += width * height
        if component['x'] is None:
            check.fail('%s is not placed' % name)
            continue
        for macro, box in boxes.items():
            if (component['x'] < box[2] + halo_x - EPSILON and component['x'] + width > box[0] - halo_x + EPSILON and
                    component['y'] < box[3] + halo_y - EPSILON and component['y'] + height > box[1] - halo_y + EPSILON):
                check.fail('%s lies in the keep-out of %s' % (name, macro))
    utilization = (cell_area + macro_area) / core_area
    target = float(config['FLOORPLAN_UTILIZATION'])
    check.expect(target - 0.02 <= utilization <= target + 0.06,
                 'utilization %.3f is outside %.2f - 0.02 to + 0.06' % (utilization, target))

    # Pins on their edges, on allowed layers
    rules = [item.split(':') for item in config['PIN_SIDES'].split()]
    top_layer = layer_number(config['MAX_ROUTING_LAYER'])
    for name, pin in sorted(pins.items()):
        if pin['use'] in ('POWER', 'GROUND'):
            check.expect(pin['layer'] == routing['top_supply_layer'],
                         'supply pin %s on %s, the level takes its supply on %s'
                         % (name, pin['layer'], routing['top_supply_layer']))
            continue
        edge = next(side for side, pattern in rules if fnmatch.fnmatchcase(name, pattern))
        distance = {'bottom': pin['y'] - die[1], 'top': die[3] - pin['y'],
                    'left': pin['x'] - die[0], 'right': die[2] - pin['x']}[edge]
        check.expect(pin['x'] is not None and abs(distance) < 0.5,
                     'pin %s is not on the %s edge' % (name, edge))
        check.expect(layer_number(pin['layer']) <= top_layer,
                     'pin %s on %s, above the top routing layer' % (name, pin['layer']))

    # Scan chains: each runs from its input to its output through flops of one clock
    driver = {}
    loads = {}
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            master = components[inst]['master'] if inst in components else None
            if is_output(master, pin):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def clock_root(inst):
        term = (inst, 'CLK')
        for _ in range(64):
            net = pin_net.get(term)
            if net is None:
                return None
            ports = [pin for i, pin in nets[net] if i == 'PIN']
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            master = components[source[0]]['master']
            term = (source[0], 'CLK' if master.startswith('ICG') else 'A')
        return None

    block_masters = set(config.get('SCAN_BLOCKS', '').split())
    scan_flops = {n for n, c in components.items() if c['master'].startswith('SDFH')}

    def scan_sinks(net, scan_out, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == 'PIN':
                if pin == scan_out:
                    found.append((inst, pin))
                continue
            master = components[inst]['master']
            if (master.startswith('SDFH') and pin == 'SI') or \
                    (master in block_masters and pin == 'scan_in'):
                found.append((inst, pin))
            elif master.startswith(('BUF', 'INV')) and depth < 8:
                found += scan_sinks(pin_net.get((inst, 'Y')), scan_out, depth + 1)
        return found

    chains = [chain.split() for chain in re.findall(r'\{([^}]*)\}', config['SCAN_CHAINS'])]
    chains += [['block'] + chain.split() for chain in
               re.findall(r'\{([^}]*)\}', config.get('SCAN_PASSES', ''))]
    visited = set()
    for clock, scan_in, scan_out in chains:
        net = pin_net.get(('PIN', scan_in))
        count = 0
        while True:
            sinks = scan_sinks(net, scan_out)
            if sinks == [('PIN', scan_out)]:
                break
            if len(sinks) != 1:
                check.fail('chain %s breaks after %d elements (%d scan loads on net %s)'
                           % (scan_in, count, len(sinks), net))
                break
            inst = sinks[0][0]
            if inst in visited:
                check.fail('chain %s loops at %s' % (scan_in, inst))
                break
            visited.add(inst)
            count += 1
            if clock == 'block':
                check.expect(inst not in scan_flops, 'pass-through chain %s holds flop %s'
                             % (scan_in, inst))
            if inst in scan_flops:
                root = clock_root(inst)
                check.expect(root == clock, 'chain %s holds %s, clocked by %s, not %s'
                             % (scan_in, inst, root, clock))
                net = pin_net.get((inst, 'QN'))
            else:
                net = pin_net.get((inst, 'scan_out'))
        print('chain %s to %s: %d elements on %s' % (scan_in, scan_out, count, clock))
    for name in sorted(scan_flops - visited):
        check.fail('scan flop %s is in no chain' % name)

    # Routing layers of the flow against the specification's limits
    check.expect(config['MAX_ROUTING_LAYER'] == routing['top_layer'],
                 'MAX_ROUTING_LAYER is %s, the level routes to %s'
                 % (config['MAX_ROUTING_LAYER'], routing['top_layer']))

    print('%s: utilization %.3f, %d macros, %d pins, %d scan flops'
          % (options.def_file, utilization, len(macros), len(pins), len(scan_flops)))
    if partitions:
        print('outline %.3f x %.3f um, %d partitions, widest channel %.3f um'
              % (die[2] - die[0], die[3] - die[1], len(partitions),
                 max([gap for gap, _, _ in channels], default=0.0)))
    for fault in check.faults[:40]:
        print('FAIL ' + fault)
    if len(check.faults) > 40:
        print('FAIL ... and %d more' % (len(check.faults) - 40))
    return 1 if check.faults else 0


def row_channels(boxes):
    """Gap from each box to its nearest neighbour east of it in the same row."""
    channels = []
    for name, box in sorted(boxes.items()):
        east = [(other[0] - box[2], second) for second, other in boxes.items()
                if second != name and other[0] >= box[2] - EPSILON and
                min(box[3], other[3]) - max(box[1], other[1]) > EPSILON]
        if east:
            gap, neighbour = min(east)
            channels.append((gap, name, neighbour))
    return channels


def is_output(master, pin):
    if master is None:
        return False
    if master.startswith(('SDFH', 'DFF', 'ASYNC')):
        return pin in ('QN', 'Q')
    if master.startswith('ICG'):
        return pin == 'GCLK'
    if master.startswith('fakeram'):
        return pin.startswith('rd_out')
    if master.startswith('TIE'):
        return pin in ('H', 'L')
    return pin in ('Y', 'CON', 'SN', 'QN', 'Q', 'GCLK')


if __name__ == '__main__':
    sys.exit(main())
