#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CHECKS = (('setup', 'SS', 'max'), ('hold', 'FF', 'min'))
MODES = ('func', 'shift')

POINT = re.compile(r'^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?\s*$')
KIND = re.compile(r'^\s+\((.+)\)\s*$')
ROW = re.compile(r'^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([\^v])\s+)?(\S.*?)\s*$')
PIN = re.compile(r'^(\S+) \(([^()]+)\)$')
SLACK = re.compile(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$')


class ReportError(Exception):
    pass


def fail(path, number, reason):
    raise ReportError(f'{path}:{number}: {reason}' if number else f'{path}: {reason}')


def read_point(path, lines, index, label):
    match = POINT.match(lines[index]) if index < len(lines) else None
    if not match or match.group(1) != label:
        fail(path, index + 1, f'expected {label}')
    kind = match.group(3)
    if kind is None:
        following = KIND.match(lines[index + 1]) if index + 1 < len(lines) else None
        if not following:
            fail(path, index + 1, f'{label} without its type')
        kind = following.group(1)
        index += 1
    return match.group(2), kind, index + 1


def count_stages(path, first, pins, start, kind):
    # the clock network of the launch, or of an input delay's reference pin, comes before the startpoint's own pin
    if kind.startswith('input port'):
        launch = next((index for index, (name, cell, _) in enumerate(pins) if name == start and cell == 'in'), None)
    else:
        launch = next((index for index, (name, _, _) in enumerate(pins) if name.rpartition('/')[0] == start), None)
    if launch is None:
        fail(path, first, f'no pin of startpoint {start} in the data arrival part')
    return sum(1 for name, _, driver in pins[launch:] if driver and '/' in name)


def read_path(path, lines, index, path_type):
    first = index + 1
    start, start_kind, index = read_point(path, lines, index, 'Startpoint')
    end, _, index = read_point(path, lines, index, 'Endpoint')

    fields = {}
    while index < len(lines) and lines[index].startswith('Path '):
        key, _, value = lines[index].partition(':')
        fields[key] = value.strip()
        index += 1
    if fields.get('Path Type') != path_type:
        fail(path, first, f'path type {fields.get("Path Type")}, {path_type} expected')

    while index < len(lines) and not lines[index].strip():
        index += 1
    if index >= len(lines) or lines[index].split()[:2] != ['Fanout', 'Cap']:
        fail(path, index + 1, 'no fanout and cap columns, so driver pins cannot be told from loads')
    index += 2

    # only driver pins carry fanout and cap
    pins = []
    while True:
        if index >= len(lines) or lines[index].startswith('Startpoint:'):
            fail(path, first, 'path ends before its data arrival time')
        line = lines[index]
        index += 1
        match = ROW.match(line)
        if not match:
            fail(path, index, 'unparsed line in the data arrival part')
        numbers = match.group(1).split()
        text = match.group(3)
        if len(numbers) == 1 and text == 'data arrival time':
            break
        if len(numbers) == 2:
            continue
        pin = PIN.match(text)
        if len(numbers) not in (3, 5) or not match.group(2) or not pin:
            fail(path, index, 'unparsed line in the data arrival part')
        pins.append((pin.group(1), pin.group(2), len(numbers) == 5))
    stages = count_stages(path, first, pins, start, start_kind)

    while index < len(lines) and not lines[index].startswith('Startpoint:'):
        match = SLACK.match(lines[index])
        index += 1
        if match:
            return {'start': start, 'end': end, 'stages': stages, 'slack': float(match.group(1)),
                    'line': first}, index
    fail(path, first, 'path has no slack')


def read_report(path, path_type):
    if not os.path.isfile(path):
        fail(path, None, 'missing')
    with open(path) as stream:
        lines = stream.read().splitlines()

    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith('Startpoint:'):
            found, index = read_path(path, lines, index, path_type)
            paths.append(found)
        elif line.startswith(('Endpoint:', 'Path Type:')) or SLACK.match(line):
            fail(path, index + 1, 'path without its startpoint')
        else:
            index += 1
    if not paths:
        fail(path, max(len(lines), 1), 'no path')
    return sorted(paths, key=lambda found: found['slack'])


def read_worst(path, path_type):
    if not os.path.isfile(path):
        fail(path, None, 'missing')
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('worst\t'):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 3:
                    fail(path, number, 'unparsed worst row')
                if fields[1] == path_type:
                    try:
                        return float(fields[2]), number
                    except ValueError:
                        fail(path, number, 'unparsed worst row')
    fail(path, None, f'no worst {path_type} row')


def literal(name):
    return f'``{name}``'


def list_table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return lines + ['']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help='folder written by the sign-off command for one level')
    parser.add_argument('--count', type=int, default=3, help='paths per mode and check')
    parser.add_argument('--output', help='reStructuredText file, written only when every report was read')
    args = parser.parse_args()
    if args.count < 1:
        parser.error('--count must be at least 1')

    level = os.path.basename(os.path.normpath(args.run))
    summary = os.path.join(args.run, 'report.json')
    if os.path.isfile(summary):
        with open(summary) as stream:
            level = json.load(stream).get('name', level)

    path_rows, worst_rows, disagreements = [], [], []
    try:
        for mode in MODES:
            for check, corner, path_type in CHECKS:
                folder = os.path.join(args.run, 'timing', mode, corner)
                report = os.path.join(folder, f'{check}.rpt')
                paths = read_report(report, path_type)
                if len(paths) < args.count:
                    fail(report, None, f'holds {len(paths)} paths, {args.count} asked for')
                for found in paths[:args.count]:
                    path_rows.append([mode, f'{check} ({corner})', literal(found['start']), literal(found['end']),
                                      str(found['stages']), f'{found["slack"]:.4f}'])

                # the report rounds to 0.1 ps
                table = os.path.join(folder, 'sta.tsv')
                worst, number = read_worst(table, path_type)
                agrees = abs(worst - paths[0]['slack']) <= 0.00005 + 1e-9
                if not agrees:
                    disagreements.append(f'{table}:{number}: worst {path_type} {worst:.6f} ns, '
                                         f'{report}:{paths[0]["line"]} has {paths[0]["slack"]:.4f} ns')
                worst_rows.append([mode, f'{check} ({corner})', f'{worst:.6f}', f'{paths[0]["slack"]:.4f}',
                                   'yes' if agrees else 'no'])
    except ReportError as error:
        sys.exit(f'FAIL worst paths: {error}')

    text = [level, '=' * len(level), '']
    text += list_table(f'Worst {args.count} paths of each mode and check',
                       ['Mode', 'Check', 'Startpoint', 'Endpoint', 'Stages', 'Slack (ns)'], path_rows)
    text += list_table('Worst slack in sta.tsv against the first path',
                       ['Mode', 'Check', 'sta.tsv (ns)', 'First path (ns)', 'Agrees'], worst_rows)
    if args.output:
        with open(args.output, 'w') as stream:
            stream.write('\n'.join(text))
    else:
        print('\n'.join(text), end='')

    if disagreements:
        sys.exit('FAIL worst paths: ' + '\nFAIL worst paths: '.join(disagreements))


if __name__ == '__main__':
    main()
