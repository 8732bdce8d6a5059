#!/usr/bin/env python3
import re
import sys

definition, swaps, step = sys.argv[1], sys.argv[2], int(sys.argv[3])

with open(swaps) as table:
    next(table)
    name, before, after = next(table).rstrip('\n').split('\t')

# MOVE
# The first swapped cell moves east, and every other line stays.
pattern = re.compile(r'^(\s*- ' + re.escape(name) + r' ' + re.escape(after) + r' \+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$')
lines = open(definition).read().split('\n')
moved = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = f'{match.group(1)}{int(match.group(2)) + step}{match.group(3)}'
        moved += 1
if moved != 1:
    sys.exit(f'{name} ({after}) found placed {moved} times in {definition}')
open(definition, 'w').write('\n'.join(lines))
print(f'{name} moved {step} units east')
