#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", action="append", default=[], metavar="FACTOR=FILE", required=True)
    parser.add_argument("--prefix", default="top_track_")
    parser.add_argument("--nets", help="table of each net's coupling to the top's wires, in fF")
    args = parser.parse_args()

    outputs = []
    for item in args.out:
        factor, _, path = item.partition("=")
        outputs.append((float(factor), path))

    with open(args.spef) as source:
        lines = source.read().split("\n")

    # NAMES
    names = {}
    unit = None
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
        match = re.match(r"^\*C_UNIT (\S+) (\S+)$", line)
        if match:
            unit = float(match.group(1)) * UNITS[match.group(2).upper()]
    if unit is None:
        sys.exit("scale: no *C_UNIT")
    top = {index for index, name in names.items() if name.startswith(args.prefix)}
    if not top:
        sys.exit(f"scale: no net named {args.prefix}* in {args.spef}")

    def on_top(node):
        if node.startswith(args.prefix):
            return True
        match = re.match(r"^\*(\d+)(:\d+)?$", node)
        return bool(match) and match.group(1) in top

    # NETS
    # Each net is cut into its header, its capacitors and the rest. A coupling to a top wire is kept
    # apart, to be written as a grounded capacitor times the factor on the net's own node.
    header = []
    nets = []
    net = None
    section = None
    for line in lines:
        if line.startswith("*D_NET "):
            _, name, total = line.split()
            net = {"name": name, "total": float(total), "before": [], "caps": [], "top": [], "after": []}
            nets.append(net)
            section = "before"
            continue
        if net is None:
            if not (re.match(r"^\*(\d+) (\S+)$", line) and re.match(r"^\*(\d+)", line).group(1) in top) \
                    and not re.match(rf"^{re.escape(args.prefix)}\d+ [IOB]\b", line):
                header.append(line)
            continue
        if line == "*CAP":
            section = "caps"
            continue
        if line.startswith("*RES") or line == "*END":
            section = "after"
        if section == "caps":
            fields = line.split()
            if len(fields) == 4 and (on_top(fields[1]) or on_top(fields[2])):
                own = fields[2] if on_top(fields[1]) else fields[1]
                net["top"].append((fields[0], own, float(fields[3])))
                continue
            net["caps"].append(line)
            continue
        net[section].append(line)
        if line == "*END":
            net = None

    kept = [net for net in nets if not (net["name"].lstrip("*") in top)]
    dropped = len(nets) - len(kept)
    if dropped != len(top):
        sys.exit(f"scale: {len(top)} top wires named but {dropped} of their nets found")

    for factor, path in outputs:
        with open(path, "w") as target:
            target.write("\n".join(header).rstrip("\n") + "\n")
            for net in kept:
                coupling = sum(value for _, _, value in net["top"])
                target.write(f"*D_NET {net['name']} {net['total'] + (factor - 1.0) * coupling:.6g}\n")
                target.write("\n".join(net["before"]) + "\n*CAP\n")
                if net["caps"]:
                    target.write("\n".join(net["caps"]) + "\n")
                for index, node, value in net["top"]:
                    if factor > 0:
                        target.write(f"{index} {node} {factor * value:.6g}\n")
                target.write("\n".join(net["after"]) + "\n\n")

    # AFFECTED NETS
    coupled = sorted(((sum(value for _, _, value in net["top"]) * unit, net["total"] * unit,
                       names.get(net["name"].lstrip("*"), net["name"])) for net in kept if net["top"]), reverse=True)
    if args.nets:
        with open(args.nets, "w") as table:
            table.write("coupling_ff\ttotal_ff\tnet\n")
            for coupling, total, name in coupled:
                table.write(f"{coupling:.3f}\t{total:.3f}\t{name}\n")
    total_coupling = sum(coupling for coupling, _, _ in coupled)
    print(f"scale: {len(top)} top wires, {len(coupled)} nets coupled to them, {total_coupling:.1f} fF in all, "
          f"largest {coupled[0][0]:.2f} fF on {coupled[0][2]}" if coupled else "scale: no net couples to the top wires")


if __name__ == "__main__":
    main()
