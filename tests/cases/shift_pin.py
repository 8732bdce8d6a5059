#!/usr/bin/env python3
"""Copy a DEF with one pin moved east, or north, by a number of database units."""
import re
import sys

source, name, step, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
axis = sys.argv[5] if len(sys.argv) > 5 else "x"
text = open(source).read()
pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
pattern = re.compile(rf"(^    - {name} .*?\+ (?:FIXED|PLACED) \( {'' if axis == 'x' else '-?[0-9]+ '})(-?\d+)", re.S | re.M)
block, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + step), pins.group(0), count=1)
if count != 1:
    raise SystemExit(f"shift_pin: no pin {name}")
open(target, "w").write(text[:pins.start()] + block + text[pins.end():])
