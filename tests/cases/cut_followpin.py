#!/usr/bin/env python3
"""Copy a DEF with the longest M1 followpin of one supply net cut to a tenth of its length."""
import re
import sys

source, net, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
special = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS", text, re.S | re.M)
start = special.group(0).find(f"\n    - {net} ")
end = special.group(0).find(";", start)
if start < 0:
    raise SystemExit(f"cut_followpin: no special net {net}")
wiring = special.group(0)[start:end]
shapes = list(re.finditer(r"M1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) (\*|-?\d+) \)", wiring))
longest = max(shapes, key=lambda match: abs(int(match.group(3)) - int(match.group(1))))
left, right = sorted((int(longest.group(1)), int(longest.group(3))))
cut = longest.group(0).replace(f"( {longest.group(3)} ", f"( {left + (right - left) // 10} ")
cut = cut.replace(f"( {longest.group(1)} ", f"( {left} ", 1)
wiring = wiring[:longest.start()] + cut + wiring[longest.end():]
block = special.group(0)[:start] + wiring + special.group(0)[end:]
open(target, "w").write(text[:special.start()] + block + text[special.end():])
