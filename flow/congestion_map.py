#!/usr/bin/env python3
"""Picture of global route usage in each gcell, from the routing guides and the router's totals."""
import argparse
import re
import struct
import zlib

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
HORIZONTAL = {"M2", "M4", "M6"}
BLOCKED_OVER_MACROS = {"M2", "M3", "M4"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    step = int(re.search(r"GCELLGRID X 0 DO \d+ STEP (\d+)", text).group(1))
    macros = []
    for match in re.finditer(r"^\s*- \S+ (fakeram\S*) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        macros.append((match.group(1), int(match.group(2)), int(match.group(3))))
    return units, die, step, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--macro-size", type=float, nargs=2, required=True, help="macro width and height in um")
    parser.add_argument("--log", required=True, help="global route log, whose last congestion table scales each layer")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    args = parser.parse_args()

    units, die, step, macros = read_def(args.def_file)
    columns = (die[2] + step - 1) // step
    rows = (die[3] + step - 1) // step
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    nets = 0
    for line in open(args.guides):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            nets += 1
        if len(words) != 5 or words[4] not in LAYERS:
            continue
        x0, y0, x1, y1 = (int(w) // step for w in words[:4])
        layer = words[4]
        along = (x1 - x0) if layer in HORIZONTAL else (y1 - y0)
        if along == 0:
            continue
        for row in range(y0, min(y1, rows)):
            for column in range(x0, min(x1, columns)):
                demand[layer][row][column] += 1

    width, height = (value * units for value in args.macro_size)
    blocked = [[False] * columns for _ in range(rows)]
    for _, mx, my in macros:
        for row in range(int(my // step), int((my + height) // step)):
            for column in range(int(mx // step), int((mx + width) // step)):
                blocked[row][column] = True

    # The guides cover more gcells than the routes, by a share that differs by layer, so each
    # layer's counts are scaled to the router's own demand, and each gcell's capacity is the
    # router's resource spread over the gcells that the layer may use.
    table = {}
    for line in open(args.log):
        words = line.split()
        if words[:1] == ["Final"]:
            table = {}
        elif len(words) >= 4 and words[0] in LAYERS and words[3].endswith("%"):
            table[words[0]] = (int(words[1]), int(words[2]))
    missing = [layer for layer in LAYERS if layer not in table]
    if missing:
        raise SystemExit(f"congestion_map: no congestion table row for {missing} in {args.log}")
    usage = [[0.0] * columns for _ in range(rows)]
    for layer, (resource, routed) in table.items():
        counted = sum(map(sum, demand[layer]))
        free = sum(1 for row in range(rows) for column in range(columns)
                   if not (blocked[row][column] and layer in BLOCKED_OVER_MACROS))
        if not counted or not resource:
            continue
        per_count = routed / counted
        per_gcell = resource / free
        for row in range(rows):
            for column in range(columns):
                if blocked[row][column] and layer in BLOCKED_OVER_MACROS:
                    continue
                usage[row][column] = max(usage[row][column], demand[layer][row][column] * per_count / per_gcell)

    # Blue below half, through green and yellow to red at full, white above; macros grey.
    def colour(value, macro):
        if macro and value == 0:
            return (90, 90, 90)
        if value > 1.0:
            return (255, 255, 255)
        if value < 0.5:
            return (0, int(255 * value * 2), int(255 * (1 - value * 2)))
        return (int(255 * min(1.0, (value - 0.5) * 4)), int(255 * min(1.0, (1.0 - value) * 4)), 0)

    scale = args.scale
    raw = bytearray()
    for row in reversed(range(rows)):
        line = bytearray([0])
        for column in range(columns):
            line += bytes(colour(usage[row][column], blocked[row][column])) * scale
        raw += bytes(line) * scale
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
    open(args.out, "wb").write(png)

    cells = [value for line in usage for value in line]
    print(f"congestion map: {nets} nets, {columns} x {rows} gcells of {step / units:.2f} um, "
          f"{sum(v > 0.9 for v in cells)} above 90% and {sum(v > 1.0 for v in cells)} above 100% on their fullest layer")


if __name__ == "__main__":
    main()
