#!/usr/bin/env python3
import argparse
import re
import sys


def read_slack(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r'(worst slack|tns) (max|min) (\S+)$', line.strip())
            if match:
                figures[(match.group(1), match.group(2))] = float(match.group(3))
    for key in (('worst slack', 'max'), ('worst slack', 'min')):
        if key not in figures:
            raise SystemExit(f'{path}: no "{key[0]} {key[1]}" line')
    return figures


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith('#'):
                keys.add(line.split()[0])
    return keys


def read_overflow(path):
    overflow = None
    with open(path) as log:
        for line in log:
            match = re.match(r'Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$', line.strip())
            if match:
                overflow = int(match.group(1))
    if overflow is None:
        raise SystemExit(f'{path}: no final congestion report')
    return overflow


def read_route(path):
    violations = None
    summary = None
    with open(path) as log:
        for line in log:
            match = re.search(r'Number of violations = (\d+)', line)
            if match:
                violations = int(match.group(1))
            match = re.match(r'route: (\d+) antenna violations, (\d+) wiring faults', line.strip())
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    if violations is None or summary is None:
        raise SystemExit(f'{path}: no violation count or route summary')
    return {'route_drc': violations, 'route_antenna': summary[0], 'route_wiring': summary[1]}


def read_slew(path):
    pins = []
    limit = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            match = re.match(r'^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$', text)
            if match:
                pins.append((match.group(1), float(match.group(3))))
                limit = float(match.group(2))
            elif 'VIOLATED' in text:
                raise SystemExit(f'{path}: unparsed line: {text}')
    return pins, limit


def judge(key, figure, good, listed, pending, unit=''):
    if good:
        print(f'pass {key}: {figure}{unit}')
        return 0
    if key in listed:
        print(f'open {key}: {figure}{unit}, listed in {pending}')
        return 0
    print(f'fail {key}: {figure}{unit}, not listed in {pending}')
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--groute-log', action='append', default=[], help='a global route log; its last congestion report counts')
    parser.add_argument('--route-log', help='the detailed route log')
    parser.add_argument('--slew-report', help="the routed repair's last report of pins over the slew limit")
    parser.add_argument('stage_report', nargs='*', help='STAGE=REPORT, e.g. place=build/flow/reports/place_timing.txt')
    arguments = parser.parse_args()

    listed = pending_keys(arguments.pending)
    misses = 0
    for path in arguments.groute_log:
        overflow = read_overflow(path)
        misses += judge('groute_overflow', overflow, overflow == 0, listed, arguments.pending, ' tracks')
    if arguments.route_log:
        for key, count in read_route(arguments.route_log).items():
            misses += judge(key, count, count == 0, listed, arguments.pending)
    if arguments.slew_report:
        pins, limit = read_slew(arguments.slew_report)
        worst = max((slew for _, slew in pins), default=0.0)
        figure = f'{len(pins)} pins' + (f' over {limit:.3f} ns, worst {worst:.3f} ns' if pins else '')
        misses += judge('routed_slew', figure, not pins, listed, arguments.pending)
    for item in arguments.stage_report:
        stage, path = item.split('=', 1)
        figures = read_slack(path)
        for kind, name in (('max', 'setup'), ('min', 'hold')):
            slack = figures[('worst slack', kind)]
            key = f'{stage}_{name}_slack'
            misses += judge(key, f'{slack:.3f}', slack >= 0, listed, arguments.pending, ' ns')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
