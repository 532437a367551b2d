#!/usr/bin/env python3
import argparse
import re
import sys

COLUMNS = ['chain', 'launch', 'launch_clock', 'latch', 'latch_clock', 'capture', 'capture_clock',
           'setup_ns', 'hold_ns', 'setup_by_stretch', 'hold_by_stretch']


def read_corner(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise SystemExit(f'{path}: {error.strerror}')
    if len(lines) < 3 or not lines[0].startswith('# ') or lines[1].split('\t') != COLUMNS:
        raise SystemExit(f'{path}: no heading')
    condition = lines[0].split()[1].split('__')[-1]
    end = re.match(r'# end (\d+) hops, \d+ scan flops, \d+ lockup latches, (\d+) faults, (\d+) failing$', lines[-1])
    if not end:
        raise SystemExit(f'{path}: no closing line, so the session did not finish')
    rows = []
    for line in lines[2:-1]:
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise SystemExit(f'{path}: cannot read "{line}"')
        rows.append(dict(zip(COLUMNS, fields)))
    if len(rows) != int(end.group(1)):
        raise SystemExit(f'{path}: {len(rows)} hops listed, {end.group(1)} counted')
    return condition, rows, int(end.group(2))


def misses(value):
    return value == 'untimed' or float(value) < 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('slow')
    parser.add_argument('fast')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    slow_condition, slow_rows, slow_faults = read_corner(args.slow)
    fast_condition, fast_rows, fast_faults = read_corner(args.fast)
    key = ('chain', 'launch', 'latch', 'capture')
    if [[row[k] for k in key] for row in slow_rows] != [[row[k] for k in key] for row in fast_rows]:
        raise SystemExit('the two corners found different hops')
    if not slow_rows:
        raise SystemExit('no hop between clock trees')

    short = {'scan_core_clk': 'core', 'scan_tag_clk': 'tag', 'scan_apb_clk': 'apb'}
    heading = ['chain', 'hop', 'lockup latch (tree)',
               f'setup {slow_condition}', f'setup {fast_condition}', f'hold {slow_condition}', f'hold {fast_condition}',
               f'across {slow_condition}', f'across {fast_condition}', 'result']
    lines = []
    failing = 0
    for slow, fast in zip(slow_rows, fast_rows):
        hop = f'{short.get(slow["launch_clock"], slow["launch_clock"])} to {short.get(slow["capture_clock"], slow["capture_clock"])}'
        latch = 'none' if slow['latch'] == '-' else f'{slow["latch"]} ({short.get(slow["latch_clock"], slow["latch_clock"])})'
        values = [slow['setup_ns'], fast['setup_ns'], slow['hold_ns'], fast['hold_ns']]
        missed = any(misses(value) for value in values)
        failing += missed
        # the last stretch ends on the capturing tree, and its hold is what the lockup latch buys
        across = [slow['hold_by_stretch'].split(',')[-1], fast['hold_by_stretch'].split(',')[-1]]
        lines.append([slow['chain'], hop, latch] + values + across + ['miss' if missed else 'met'])

    widths = [max(len(str(row[i])) for row in [heading] + lines) for i in range(len(heading))]
    text = [' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + lines]
    worst = {name: min((float(row[name]) for row in slow_rows + fast_rows if row[name] != 'untimed'), default=None)
             for name in ('setup_ns', 'hold_ns')}
    text.append('')
    text.append(f'{len(lines)} hops, {failing} missing setup or hold at {slow_condition} or {fast_condition}; '
                f'worst setup {worst["setup_ns"]} ns, worst hold {worst["hold_ns"]} ns')
    with open(args.out, 'w') as out:
        out.write('\n'.join(text) + '\n')
    print('\n'.join(text))

    if slow_faults or fast_faults:
        print(f'scan-hops: {slow_faults} faults at {slow_condition}, {fast_faults} at {fast_condition}')
    return 1 if failing or slow_faults or fast_faults else 0


if __name__ == '__main__':
    sys.exit(main())
