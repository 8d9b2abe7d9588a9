#!/usr/bin/env python3
"""Hold-fix cells by the path that each serves, from the table of scripts/hold_fix_breakdown.tcl.

usage: hold_fix_summary.py HOLD_CELLS.tsv [ESTIMATE.tsv ROUTED.tsv]

Each hold cell is counted under its worst hold path: the class (scan hop into SI, functional between
registers, from an input port, to an output port) and the clock subtrees of its launch and capture
registers. A path's hold cells add chain_delay; the routed extraction leaves slack (after the 8 ps
uncertainty) on it, so the delay that the routed path needs is chain_delay - slack where that is
positive, and the rest was asked for by the margin alone. The cells of each path are shared out in
that ratio. With the two endpoint tables (scripts/hold_estimate.tcl on the global-route database,
and the routed endpoints table of hold_fix_breakdown.tcl, which names each endpoint's class), the drop
from estimate to routed slack is given per class over the endpoints whose estimate is under NEAR.
"""
import collections
import sys

# endpoints whose global-route estimate lies under this hold slack (ps) are those that a margin decides
NEAR = 40.0


def read_cells(path):
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f'{path}: unparsed row: {line.strip()}')
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f'{path}: no hold cells')
    return rows


def read_endpoints(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) not in (2, 3):
                sys.exit(f'{path}: unparsed row: {line.strip()}')
            table[fields[0]] = (float(fields[1]), fields[2] if len(fields) == 3 else None)
    if not table:
        sys.exit(f'{path}: no endpoints')
    return table


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit(__doc__)
    rows = read_cells(sys.argv[1])
    unconstrained = [row for row in rows if row['class'] == 'unconstrained']

    # paths by endpoint; every cell on a path sees the same worst path
    paths = collections.OrderedDict()
    for row in rows:
        if row['class'] == 'unconstrained':
            continue
        key = row['end']
        path = paths.setdefault(key, {'row': row, 'cells': []})
        path['cells'].append(row)

    groups = collections.OrderedDict()
    for key, path in paths.items():
        row = path['row']
        pair = f"{row['launch']} > {row['capture']}"
        kind = row['class']
        if kind == 'scan':
            kind = 'scan, one leaf' if row['launch_leaf'] == row['capture_leaf'] else 'scan, two leaves'
        group = groups.setdefault((kind, pair), collections.Counter())
        delay = float(row['chain_delay'])
        slack = float(row['slack'])
        needed = max(0.0, delay - slack)
        margin_only = delay - needed
        count = len(path['cells'])
        share = margin_only / delay if delay > 0 else 0.0
        group['paths'] += 1
        group['cells'] += count
        group['cts'] += sum(1 for cell in path['cells'] if cell['stage'] == 'cts')
        group['grt'] += sum(1 for cell in path['cells'] if cell['stage'] == 'grt')
        group['route'] += sum(1 for cell in path['cells'] if cell['stage'] == 'route')
        group['delay'] += delay
        group['needed'] += needed
        group['margin_cells'] += count * share
        if row['offset'] != '-':
            group['offset'] += float(row['offset'])
            group['offset_paths'] += 1
        group['distance'] += float(row['distance'])

    columns = ['class', 'launch > capture', 'cells', 'tree', 'grt', 'route', 'paths', 'offset', 'distance',
               'delay', 'needed', 'margin cells']
    print('\t'.join(columns))
    totals = collections.Counter()
    by_class = collections.OrderedDict()
    for (kind, pair), group in sorted(groups.items(), key=lambda item: -item[1]['cells']):
        offset = group['offset'] / group['offset_paths'] if group['offset_paths'] else float('nan')
        print('\t'.join([kind, pair, str(group['cells']), str(group['cts']), str(group['grt']),
                         str(group['route']), str(group['paths']), f'{offset:.1f}',
                         f"{group['distance'] / group['paths']:.1f}", f"{group['delay']:.0f}",
                         f"{group['needed']:.0f}", f"{group['margin_cells']:.0f}"]))
        totals.update(group)
        by_class.setdefault(kind, collections.Counter()).update(group)
    print()
    print('\t'.join(['class', 'cells', 'tree', 'grt', 'route', 'paths', 'delay', 'needed', 'margin cells']))
    for kind, group in list(by_class.items()) + [('total', totals)]:
        print('\t'.join([kind, str(group['cells']), str(group['cts']), str(group['grt']), str(group['route']),
                         str(group['paths']), f"{group['delay']:.0f}", f"{group['needed']:.0f}",
                         f"{group['margin_cells']:.0f}"]))
    print(f'unconstrained hold cells: {len(unconstrained)}')
    if totals['cells'] + len(unconstrained) != len(rows):
        sys.exit('cell count does not add up')

    if len(sys.argv) == 4:
        estimate = read_endpoints(sys.argv[2])
        routed = read_endpoints(sys.argv[3])
        print()
        print(f'drop from the global-route estimate to the routed slack (estimate - routed, ps), '
              f'endpoints whose estimate is under {NEAR} ps')
        print('\t'.join(['class', 'endpoints', 'median', 'p90', 'p99', 'p99.9', 'max', 'worst endpoint']))
        drops = collections.defaultdict(list)
        for key, (slack, kind) in routed.items():
            if kind is None:
                sys.exit(f'{sys.argv[3]}: no class column')
            if key not in estimate:
                sys.exit(f'endpoint {key} is missing from the estimate')
            if estimate[key][0] < NEAR:
                drops[kind].append((estimate[key][0] - slack, key))
        if not drops:
            sys.exit('no endpoint under the estimate threshold')
        for kind, values in sorted(drops.items()):
            only = [value for value, _ in values]
            worst = max(values)
            print('\t'.join([kind, str(len(values)), f'{percentile(only, 0.5):.2f}',
                             f'{percentile(only, 0.9):.2f}', f'{percentile(only, 0.99):.2f}',
                             f'{percentile(only, 0.999):.2f}', f'{worst[0]:.2f}', worst[1]]))


if __name__ == '__main__':
    main()
