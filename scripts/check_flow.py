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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('stage_report', nargs='+', help='STAGE=REPORT, e.g. place=build/flow/reports/place_timing.txt')
    arguments = parser.parse_args()

    listed = pending_keys(arguments.pending)
    misses = 0
    for item in arguments.stage_report:
        stage, path = item.split('=', 1)
        figures = read_slack(path)
        for kind, name in (('max', 'setup'), ('min', 'hold')):
            slack = figures[('worst slack', kind)]
            key = f'{stage}_{name}_slack'
            if slack >= 0:
                print(f'pass {key}: {slack:.3f} ns')
            elif key in listed:
                print(f'open {key}: {slack:.3f} ns, listed in {arguments.pending}')
            else:
                print(f'fail {key}: {slack:.3f} ns, not listed in {arguments.pending}')
                misses += 1
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
