#!/usr/bin/env python3
import argparse
import re
import sys

# Reserved M7 tracks, in DEF units of 1 nm: the top owns tracks 0, 3, 6 ... from x = 16.
FIRST_TRACK = 16
PITCH = 192
HALF_WIDTH = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="top_track_")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.read().split("\n")

    units = next((int(m.group(1)) for line in lines if (m := re.match(r"UNITS DISTANCE MICRONS (\d+)", line))), None)
    if units != 1000:
        sys.exit(f"fill: expected 1000 DEF units a micron, found {units}")
    die = next((m for line in lines if (m := re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line))), None)
    if die is None:
        sys.exit("fill: no DIEAREA")
    left, bottom, right, top = (int(value) for value in die.groups())

    tracks = []
    x = FIRST_TRACK
    while x + HALF_WIDTH <= right:
        tracks.append(x)
        x += PITCH

    # OBSTRUCTIONS
    # The reserved tracks' obstructions come out, since wires now stand in their place.
    reserved = {(x - HALF_WIDTH, x + HALF_WIDTH) for x in tracks}
    blockage = re.compile(rf"^\s*- LAYER M7 RECT \( (\d+) {bottom} \) \( (\d+) {top} \) ;$")
    output = []
    removed = 0
    for line in lines:
        match = blockage.match(line)
        if match and (int(match.group(1)), int(match.group(2))) in reserved:
            removed += 1
            continue
        output.append(line)
    if removed != len(tracks):
        sys.exit(f"fill: {len(tracks)} reserved tracks but {removed} matching obstructions")
    output = [re.sub(r"^BLOCKAGES (\d+) ;$", lambda m: f"BLOCKAGES {int(m.group(1)) - removed} ;", line)
              for line in output]

    # WIRES
    # One net a track, over the whole die height. The ends are pulled in by half the width, which
    # the DEF adds back as the wire's end extension.
    nets = [f"    - {args.prefix}{index} + USE SIGNAL\n"
            f"      + ROUTED M7 ( {x} {bottom + HALF_WIDTH} ) ( * {top - HALF_WIDTH} ) ;"
            for index, x in enumerate(tracks)]
    end = output.index("END NETS")
    output[end:end] = nets

    # Extraction passes over a net with no terminal, so each wire gets a pin at the north edge.
    pins = [f"    - {args.prefix}{index} + NET {args.prefix}{index} + DIRECTION INPUT + USE SIGNAL\n"
            f"      + PORT + LAYER M7 ( {-HALF_WIDTH} {-2 * HALF_WIDTH} ) ( {HALF_WIDTH} 0 ) + FIXED ( {x} {top} ) N ;"
            for index, x in enumerate(tracks)]
    end = output.index("END PINS")
    output[end:end] = pins

    for section in ("NETS", "PINS"):
        counted = 0
        for index, line in enumerate(output):
            match = re.match(rf"^{section} (\d+) ;$", line)
            if match:
                output[index] = f"{section} {int(match.group(1)) + len(tracks)} ;"
                counted += 1
        if counted != 1:
            sys.exit(f"fill: no single {section} section")

    with open(args.out, "w") as target:
        target.write("\n".join(output))
    print(f"fill: {len(tracks)} reserved M7 tracks wired from y = {bottom / 1000:.3f} to {top / 1000:.3f} um, "
          f"{removed} obstructions removed")


if __name__ == "__main__":
    main()
