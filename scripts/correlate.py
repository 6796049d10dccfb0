#!/usr/bin/env python3
"""Compare the layout flow's hold slack and clock arrival with sign-off's on the same layout."""
import argparse
import statistics
import sys


def read_flow(path):
    slack, arrival = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or fields[0] not in ('slack', 'sink'):
                sys.exit(f'{path}:{number}: unparsed line')
            try:
                value = float(fields[2]) * 1e-3
            except ValueError:
                # pins that no path reaches have no slack
                continue
            (slack if fields[0] == 'slack' else arrival)[fields[1]] = value
    return slack, arrival


def read_signoff(path):
    slack, arrival = {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and fields[1:4] == ['min', 'hold', '0']:
                slack[fields[5]] = (float(fields[4]), fields[6] if len(fields) > 6 else '')
            elif fields[0] == 'sink':
                arrival[fields[2]] = float(fields[3])
    return slack, arrival


def spread(values):
    values = sorted(values)
    count = len(values)
    pick = lambda share: values[min(count - 1, int(share * count))]
    return (f'n {count:5d}  p1 {pick(0.01) * 1e3:6.1f}  median {statistics.median(values) * 1e3:6.1f}  '
            f'p99 {pick(0.99) * 1e3:6.1f}  max {values[-1] * 1e3:6.1f} ps')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff', help="sign-off's timing table of one mode and corner")
    parser.add_argument('flow', nargs='+', help='tables written by the flow\'s correlate.tcl')
    parser.add_argument('--below', type=float, default=0.04, help='sign-off hold slack limit, ns')
    args = parser.parse_args()

    signoff_slack, signoff_arrival = read_signoff(args.signoff)
    if not signoff_slack or not signoff_arrival:
        sys.exit(f'{args.signoff}: no hold slack or clock arrival found')
    for path in args.flow:
        flow_slack, flow_arrival = read_flow(path)
        print(f'{path}: flow minus sign-off, ends under {args.below * 1e3:.0f} ps at sign-off')
        for kind in ('SI', 'other'):
            ends = [pin for pin, (slack, _) in signoff_slack.items()
                    if slack < args.below and pin in flow_slack and pin.endswith('/SI') == (kind == 'SI')]
            if not ends:
                sys.exit(f'{path}: no {kind} ends in common with sign-off')
            print(f'  hold slack, {kind:5s}  ' + spread([flow_slack[pin] - signoff_slack[pin][0] for pin in ends]))
        common = [pin for pin in signoff_arrival if pin in flow_arrival]
        if not common:
            sys.exit(f'{path}: no clock pins in common with sign-off')
        offset = statistics.median(flow_arrival[pin] - signoff_arrival[pin] for pin in common)
        print(f'  clock arrival      ' + spread([flow_arrival[pin] - signoff_arrival[pin] - offset for pin in common])
              + f'  (less the median, {offset * 1e3:.1f} ps)')


if __name__ == '__main__':
    main()
