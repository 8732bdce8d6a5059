#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

COLORS = {
    'R': (46, 139, 87),
    'L': (230, 160, 40),
    'SL': (200, 30, 30),
    'macro': (150, 150, 150),
    'empty': (250, 250, 250),
    'outline': (40, 40, 40),
}


def read_def(path):
    units = None
    die = None
    cells = []
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                in_components = False
            elif in_components:
                match = re.match(r'\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    cells.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None or die is None or not cells:
        sys.exit(f'{path}: no units, die area or placed components')
    return units, die, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                elif words[:1] == ['SIZE'] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as image:
        image.write(b'\x89PNG\r\n\x1a\n')
        image.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        image.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='definition', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--resolution', type=float, default=0.2)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    units, die, cells = read_def(args.definition)
    sizes = read_sizes(args.lef)
    scale = 1.0 / (args.resolution * units)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [COLORS['empty']] * (width * height)

    # CELLS
    # Each placed cell is filled in its flavor's color, and each macro in grey. Fill and tap
    # cells stay blank.
    counts = {}
    for master, x, y, orient in cells:
        if master.startswith(('FILLER', 'TAPCELL')):
            continue
        match = re.search(r'_ASAP7_75t_(R|L|SL)$', master)
        kind = match.group(1) if match else 'macro'
        if master not in sizes:
            sys.exit(f'no LEF size for {master}')
        size_x, size_y = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            size_x, size_y = size_y, size_x
        counts[kind] = counts.get(kind, 0) + 1
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x - die[0] + size_x * units) * scale))
        bottom = int((y - die[1]) * scale)
        top = max(bottom + 1, int((y - die[1] + size_y * units) * scale))
        for row in range(bottom, min(top, height)):
            base = (height - 1 - row) * width
            for column in range(left, min(right, width)):
                pixels[base + column] = COLORS[kind]

    for column in range(width):
        pixels[column] = pixels[(height - 1) * width + column] = COLORS['outline']
    for row in range(height):
        pixels[row * width] = pixels[row * width + width - 1] = COLORS['outline']
    write_png(args.out, width, height, pixels)
    print(f'{args.out}: {width} x {height} pixels, ' + ', '.join(f'{kind} {count}' for kind, count in sorted(counts.items())))


if __name__ == '__main__':
    main()
