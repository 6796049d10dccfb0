#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r'^(sources\.(VDD|VSS)) = \[(.*)\]\s*$')
POINT = re.compile(r'\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]')


def read_report(path):
    sources = {}
    with open(path) as stream:
        for line in stream:
            match = ENTRY.match(line)
            if match:
                sources[match.group(2)] = POINT.findall(match.group(3))
    for net in ('VDD', 'VSS'):
        if not sources.get(net):
            sys.exit(f'FAIL power sources: no {net} feed point in {path}')
    return sources


def block(net, points):
    lines = [f'sources.{net} = [']
    for start in range(0, len(points), 4):
        row = ', '.join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + 4])
        lines.append(f'  {row},')
    lines[-1] = lines[-1].rstrip(',')
    lines.append(']')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('config')
    parser.add_argument('--check', action='store_true')
    args = parser.parse_args()

    sources = read_report(args.report)
    with open(args.config) as stream:
        text = stream.read()
    updated = text
    for net in ('VDD', 'VSS'):
        pattern = re.compile(rf'^sources\.{net} = \[\n.*?\n\]', re.S | re.M)
        if not pattern.search(updated):
            sys.exit(f'FAIL power sources: no sources.{net} list in {args.config}')
        updated = pattern.sub(lambda _: block(net, sources[net]), updated, count=1)

    counts = ', '.join(f'{net} {len(sources[net])}' for net in ('VDD', 'VSS'))
    if args.check:
        if updated != text:
            sys.exit(f'FAIL power sources: {args.config} differs from {args.report}; run make power-sources')
        print(f'PASS power sources: {args.config} lists the feed points of {args.report} ({counts})')
        return
    with open(args.config, 'w') as stream:
        stream.write(updated)
    print(f'power sources: {counts} written to {args.config}')


if __name__ == '__main__':
    main()
