#!/usr/bin/env python3
"""Power of the block by group of instances, from per-instance power tables.

Reads one or more tables with the columns instance, cell, internal_w,
switching_w, leakage_w and total_w (tab-separated, one row per instance, as
the sign-off command's power check writes them), sorts every instance into
one group by its name and cell, and prints count, internal, switching,
leakage and total power of each group in mW. With two tables it also prints
the second's change against the first, group by group.

    power_groups.py BASE.tsv [OTHER.tsv] [--labels A B] [--out REPORT]

The groups, first match wins:
    spare cells      instance name spare_g*
    SRAMs            cell RM_IHPSG13_*
    clock network    clock buffers of the tree (clkbuf*, clkload*) and
                     clock gates (cells *lgcp*)
    registers        flip-flops and latches (cells *dfr*, *dll*, *dlh*)
    scan enable tree instance name scan_en_buffer*
    repair buffers   buffers and delay cells that the flow inserted
                     (rebuffer*, fanout*, hold*, input*, output*,
                     load_slew*, split*, wire*, max_length*, remap*)
    fill and ties    fill, tie and antenna cells
    logic            everything else
Exits non-zero on a row it cannot read, a missing column, or an empty table.
"""

import argparse
import collections
import fnmatch
import re
import sys

COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')
GROUPS = ('spare cells', 'SRAMs', 'clock network', 'registers', 'scan enable tree',
          'repair buffers', 'fill and ties', 'logic')
REPAIR = re.compile(r'^(rebuffer|fanout|hold|input|output|load_slew|split|wire|max_length|remap)\d')


class TableError(Exception):
    pass


def group_of(instance, cell):
    if instance.startswith('spare_g'):
        return 'spare cells'
    if cell.startswith('RM_IHPSG13_'):
        return 'SRAMs'
    if instance.startswith(('clkbuf', 'clkload')) or 'lgcp' in cell:
        return 'clock network'
    if any(fnmatch.fnmatch(cell, p) for p in ('*dfr*', '*dll*', '*dlh*')):
        return 'registers'
    if instance.startswith('scan_en_buffer'):
        return 'scan enable tree'
    if REPAIR.match(instance):
        return 'repair buffers'
    if any(k in cell for k in ('_fill_', '_decap_', 'tielo', 'tiehi', 'antenna')):
        return 'fill and ties'
    return 'logic'


def read_table(path):
    totals = {g: [0, 0.0, 0.0, 0.0, 0.0] for g in GROUPS}
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            raise TableError(f'{path}: missing columns {", ".join(missing)}')
        index = [header.index(c) for c in COLUMNS]
        rows = 0
        for number, line in enumerate(f, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise TableError(f'{path}:{number}: {len(fields)} fields, not {len(header)}')
            instance, cell, *values = [fields[i] for i in index]
            try:
                internal, switching, leakage, total = (float(v) for v in values)
            except ValueError:
                raise TableError(f'{path}:{number}: a power value is not a number')
            entry = totals[group_of(instance, cell)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            rows += 1
    if not rows:
        raise TableError(f'{path}: no instance rows')
    return totals


def table_lines(label, totals):
    lines = [f'{label}',
             f'{"group":<18}{"cells":>9}{"internal":>11}{"switching":>11}{"leakage":>11}{"total":>11}  (mW)']
    whole = [0, 0.0, 0.0, 0.0, 0.0]
    for g in GROUPS:
        n, *w = totals[g]
        whole = [a + b for a, b in zip(whole, [n, *w])]
        lines.append(f'{g:<18}{n:>9}' + ''.join(f'{v * 1e3:>11.4f}' for v in w))
    n, *w = whole
    lines.append(f'{"all":<18}{n:>9}' + ''.join(f'{v * 1e3:>11.4f}' for v in w))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('tables', nargs='+')
    parser.add_argument('--labels', nargs='+')
    parser.add_argument('--out')
    args = parser.parse_args()
    if len(args.tables) > 2:
        parser.error('at most two tables')
    labels = args.labels or args.tables
    if len(labels) != len(args.tables):
        parser.error('one label for each table')
    try:
        sets = [read_table(t) for t in args.tables]
    except (OSError, TableError) as error:
        print(f'power_groups: {error}', file=sys.stderr)
        return 1
    lines = []
    for label, totals in zip(labels, sets):
        lines += table_lines(label, totals) + ['']
    if len(sets) == 2:
        change = {g: [b - a for a, b in zip(sets[0][g], sets[1][g])] for g in GROUPS}
        lines += table_lines(f'{labels[1]} less {labels[0]}', change)
    text = '\n'.join(lines).rstrip() + '\n'
    if args.out:
        with open(args.out, 'w') as f:
            f.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
