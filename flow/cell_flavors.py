#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

FLAVOR = re.compile(r'^(\w+)_ASAP7_75t_(R|L|SL)$')


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


# LIBERTY
# The state-independent leakage of each cell (the leakage_power groups without a condition), and
# the mean of every arc's cell_rise and cell_fall entry at the table's third slew and load.
def read_library(path):
    cells = {}
    cell = None
    group = None
    when = False
    table = None
    rows = []
    with open_text(path) as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r'cell \((\w+)\)', stripped)
            if match:
                cell = {'leakage': 0.0, 'delays': []}
                cells[match.group(1)] = cell
                continue
            if cell is None:
                continue
            if stripped.startswith('leakage_power ()'):
                group = 'leakage'
                when = False
                value = None
                continue
            if group == 'leakage':
                if stripped.startswith('when'):
                    when = True
                elif stripped.startswith('value'):
                    value = float(stripped.split(':')[1].strip(' ;"'))
                elif stripped == '}':
                    if value is None:
                        sys.exit(f'{path}: leakage group without a value')
                    if not when:
                        cell['leakage'] += value
                    group = None
                continue
            if re.match(r'(cell_rise|cell_fall) \(', stripped):
                table = []
                rows = None
                continue
            if table is not None:
                if stripped.startswith('values'):
                    rows = []
                if rows is not None:
                    rows += re.findall(r'"([^"]*)"', stripped)
                    if stripped.endswith(');'):
                        if len(rows) < 3:
                            sys.exit(f'{path}: table of {len(rows)} rows')
                        cell['delays'].append(float(rows[2].split(',')[2]))
                        table = None
                        rows = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tt', nargs='+', required=True)
    parser.add_argument('--ss', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    corners = {}
    for corner, paths in (('tt', args.tt), ('ss', args.ss)):
        corners[corner] = {}
        for path in paths:
            corners[corner].update(read_library(path))

    rows = []
    for name in sorted(corners['ss']):
        match = FLAVOR.match(name)
        if not match:
            continue
        if name not in corners['tt']:
            sys.exit(f'{name} has no TT view')
        ss = corners['ss'][name]
        delay = sum(ss['delays']) / len(ss['delays']) if ss['delays'] else 0.0
        rows.append((match.group(1), match.group(2), corners['tt'][name]['leakage'], ss['leakage'], delay))
    flavors = {row[1] for row in rows}
    if flavors != {'R', 'L', 'SL'}:
        sys.exit(f'flavors read: {sorted(flavors)}, expected R, L and SL')

    with open(args.out, 'w') as out:
        out.write('cell\tflavor\tleakage_tt_pw\tleakage_ss_pw\tdelay_ss_ps\n')
        for row in rows:
            out.write('%s\t%s\t%.3f\t%.3f\t%.2f\n' % row)
    print(f'{len(rows)} cells of {len({row[0] for row in rows})} functions in three flavors')


if __name__ == '__main__':
    main()
