#!/usr/bin/env python3
"""Table of the model comparison's compare rows, for doc/integration.rst."""

import argparse
import collections
import os
import sys

CORNERS = ['SS', 'TT', 'FF']
CHECKS = ['setup', 'hold', 'output_late', 'output_early']
RULE = '=========  ======  ================  ===============  ===============  ==============='


def session_rows(folder, corner):
    """Compare rows of one corner's sessions, the failed ones included."""
    rows = []
    for sub in ['', 'top']:
        found = False
        for extension in ['tsv', 'rejected']:
            path = os.path.join(folder, sub, 'flat_func_%s.%s' % (corner, extension))
            if not os.path.exists(path):
                continue
            found = True
            with open(path) as file:
                for line in file:
                    fields = line.rstrip('\n').split('\t')
                    if fields[0] == 'compare':
                        if len(fields) < 10:
                            sys.exit('model_compare_table: short compare row in %s: %s' % (path, line.strip()))
                        rows.append(fields)
            break
        if not found:
            sys.exit('model_compare_table: no session of %s at %s in %s' % (sub or 'the partition', corner, folder))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='build/checks/model_compare of a finished comparison')
    parser.add_argument('--tolerance', type=float, default=1.0)
    options = parser.parse_args()

    ranges = collections.OrderedDict()
    beyond = {}
    for corner in CORNERS:
        for fields in session_rows(options.folder, corner):
            placement, check, difference = fields[3], fields[6], float(fields[9])
            ranges.setdefault((corner, placement), collections.defaultdict(list))[check].append(difference)
            level = 'top' if placement == 'pmem' else 'partition'
            count, worst = beyond.get((level, corner), (0, None))
            if difference < -options.tolerance:
                count += 1
                if worst is None or difference < float(worst[9]):
                    worst = fields
            beyond[(level, corner)] = (count, worst)

    print(RULE)
    print('placement  corner  setup             hold             output late      output early')
    print(RULE)
    order = sorted(ranges, key=lambda key: (CORNERS.index(key[0]), key[1] == 'pmem', key[1]))
    for corner, placement in order:
        values = ranges[(corner, placement)]
        cells = ['%+.1f to %+.1f' % (min(values[check]), max(values[check])) if values.get(check) else '-'
                 for check in CHECKS]
        name = 'top' if placement == 'pmem' else placement
        print('%-9s  %-6s  %-16s  %-15s  %-15s  %-15s' % (name, corner, *cells))
    print(RULE)
    print()
    for corner in CORNERS:
        for level in ['partition', 'top']:
            count, worst = beyond.get((level, corner), (0, None))
            if worst:
                print('%s %s: worst %s/%s %s %.2f ps optimistic' % (level, corner, worst[3], worst[4], worst[6],
                                                                   -float(worst[9])))
            else:
                print('%s %s: none beyond %.1f ps' % (level, corner, options.tolerance))


if __name__ == '__main__':
    main()
