#!/usr/bin/env python3
"""Hold slack before detailed routing against sign-off's routed hold slack, endpoint by endpoint.

usage: hold_margin.py NAME ESTIMATE.tsv SIGNOFF_STA.tsv [WORST]

ESTIMATE.tsv is written by scripts/hold_estimate.tcl (endpoint, slack in ps); SIGNOFF_STA.tsv is
sign-off's timing table of the same mode and corner (its 'slack min hold' rows, in ns). For the
WORST endpoints by routed slack (default 200), prints the distribution of the drop from estimate
to routed (estimate minus routed, in ps; positive means the routed slack is worse) and the ten
largest drops. Fails when a file is missing, has no rows, or fewer than WORST endpoints match.
"""
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    name, estimate_path, signoff_path = sys.argv[1:4]
    worst = int(sys.argv[4]) if len(sys.argv) == 5 else 200
    estimate = {}
    with open(estimate_path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            pin, slack = line.rstrip('\n').split('\t')
            estimate[pin] = float(slack)
    routed = {}
    with open(signoff_path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and fields[1] == 'min' and fields[2] == 'hold':
                pin, slack = fields[5], float(fields[4]) * 1000.0
                routed[pin] = min(slack, routed.get(pin, slack))
    if not estimate or not routed:
        sys.exit(f'{name}: no rows in {estimate_path if not estimate else signoff_path}')
    ranked = sorted(routed, key=routed.get)[:worst]
    missing = [pin for pin in ranked if pin not in estimate]
    if missing:
        sys.exit(f'{name}: {len(missing)} of the {worst} worst routed endpoints have no estimate, '
                 f'first {missing[0]}')
    drops = sorted(estimate[pin] - routed[pin] for pin in ranked)

    def pct(p):
        return drops[min(len(drops) - 1, int(round(p / 100.0 * (len(drops) - 1))))]

    mean = sum(drops) / len(drops)
    print(f'{name}: {len(ranked)} worst endpoints by routed hold slack '
          f'({routed[ranked[0]]:.2f} to {routed[ranked[-1]]:.2f} ps), '
          f'estimate {min(estimate[p] for p in ranked):.2f} to {max(estimate[p] for p in ranked):.2f} ps')
    print(f'{name}: drop estimate - routed, ps: min {drops[0]:.2f}  p10 {pct(10):.2f}  '
          f'median {pct(50):.2f}  mean {mean:.2f}  p90 {pct(90):.2f}  p99 {pct(99):.2f}  max {drops[-1]:.2f}')
    print(f'{name}: largest drops')
    for pin in sorted(ranked, key=lambda p: routed[p] - estimate[p])[:10]:
        print(f'  {pin:60s} estimate {estimate[pin]:8.2f}  routed {routed[pin]:8.2f}  '
              f'drop {estimate[pin] - routed[pin]:6.2f}')


if __name__ == '__main__':
    main()
