#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|"
    r"(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|"
    r"(?P<number>\d+)|(?P<symbol>[()\[\]{};,.:=])",
    re.S,
)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule", re.S | re.M)

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def read_net(tokens, index):
    kind, value = tokens[index]
    if kind == "constant":
        return "'" + value, index + 1
    if kind != "name":
        raise NetlistError(f"expected a net, found {value!r}")
    index += 1
    if index < len(tokens) and tokens[index][1] == "[":
        if tokens[index + 1][0] != "number" or tokens[index + 2][1] != "]":
            raise NetlistError(f"unsupported select on {value}")
        value = f"{value}[{tokens[index + 1][1]}]"
        index += 3
    return value, index


def read_netlist(path):
    tokens = tokenize(open(path).read())
    ports = {}
    aliases = {}
    instances = {}
    index = 0
    while index < len(tokens):
        kind, word = tokens[index]
        end = index
        while end < len(tokens) and tokens[end][1] != ";" and tokens[end][1] != "endmodule":
            end += 1
        statement = tokens[index:end]
        index = end + 1
        if word == "endmodule":
            continue
        if word == "module":
            continue
        if word in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if statement[position][1] == "[":
                width = (int(statement[position + 1][1]), int(statement[position + 3][1]))
                position += 5
            names = [value for kind, value in statement[position:] if kind == "name"]
            if word != "wire":
                for name in names:
                    if width is None:
                        ports[name] = word
                    else:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = word
            continue
        if word == "assign":
            target, position = read_net(statement, 1)
            if statement[position][1] != "=":
                raise NetlistError(f"unsupported assignment to {target}")
            source, position = read_net(statement, position + 1)
            if position != len(statement):
                raise NetlistError(f"unsupported assignment to {target}")
            if target in aliases:
                raise NetlistError(f"{target} is assigned twice")
            aliases[target] = source
            continue
        if kind != "name" or len(statement) < 3 or statement[1][0] != "name" or statement[2][1] != "(":
            raise NetlistError(f"cannot read the statement that starts with {word!r}")
        master, name = word, statement[1][1]
        pins = {}
        position = 3
        while statement[position][1] == ".":
            pin = statement[position + 1][1]
            if statement[position + 2][1] != "(":
                raise NetlistError(f"{name}: cannot read pin {pin}")
            position += 3
            if statement[position][1] == ")":
                position += 1
            elif statement[position][1] == "{":
                nets = []
                position += 1
                while True:
                    net, position = read_net(statement, position)
                    nets.append(net)
                    if statement[position][1] != ",":
                        break
                    position += 1
                if statement[position][1] != "}" or statement[position + 1][1] != ")":
                    raise NetlistError(f"{name}: cannot read the nets on pin {pin}")
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
                position += 2
            else:
                net, position = read_net(statement, position)
                if statement[position][1] != ")":
                    raise NetlistError(f"{name}: cannot read the net on pin {pin}")
                pins[pin] = net
                position += 1
            if statement[position][1] == ",":
                position += 1
        if statement[position][1] != ")" or position + 1 != len(statement):
            raise NetlistError(f"{name}: cannot read its connections")
        if name in instances:
            raise NetlistError(f"{name} is declared twice")
        instances[name] = (master, pins)
    return ports, aliases, instances


def read_outputs(paths):
    outputs = {}
    for path in paths:
        for module in MODULE.finditer(open(path).read()):
            body = module.group(2)
            outputs[module.group(1)] = {pin for direction, pin in DIRECTION.findall(body) if direction == "output"}
    return outputs


def read_record(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5 and words[4] in ("plain", "inverted"):
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]),
                               "inverted": words[4] == "inverted", "flops": []}
        elif line.startswith(" ") and len(words) == 1 and current is not None:
            chains[current]["flops"].append(words[0].replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: cannot read {line.rstrip()!r}")
    return chains


def trace(chain, ports, aliases, instances, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[master]:
                drivers.setdefault(net, []).append(name)

    flops = []
    inverters = 0
    buffers = 0
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    seen = set()
    while net != start:
        if net in seen:
            raise NetlistError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if ports.get(net) == "input":
            raise NetlistError(f"chain {chain} starts at {net}, not at {start}")
        found = drivers.get(net, [])
        if len(found) != 1:
            raise NetlistError(f"chain {chain}: net {net} has {len(found)} drivers")
        master, pins = instances[found[0]]
        if SCAN_FLOP.match(master):
            flops.append(found[0])
            net = pins.get("SI")
        elif BUFFER.match(master):
            buffers += 1
            net = pins.get("A")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        else:
            raise NetlistError(f"chain {chain} passes through {master} {found[0]}")
        if net is None or net.startswith("'"):
            raise NetlistError(f"chain {chain} is cut at {found[0]}")
    flops.reverse()
    return flops, inverters, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="chain order written by the stitch stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()

    try:
        ports, aliases, instances = read_netlist(args.netlist)
        outputs = read_outputs(args.models)
        record = read_record(args.record)
        missing = sorted({master for master, pins in instances.values()} - set(outputs))
        if missing:
            raise NetlistError(f"no model for {', '.join(missing)}")
        if sorted(record) != list(range(args.chains)):
            raise NetlistError(f"the record lists chains {sorted(record)}")

        errors = []
        stitched = set()
        lines = []
        for chain in range(args.chains):
            flops, inverters, buffers = trace(chain, ports, aliases, instances, outputs)
            inverted = (len(flops) + inverters) % 2 == 1
            expected = record[chain]
            print(f"chain {chain}: {expected['clock']}, {len(flops)} flops, {inverters} inverters, "
                  f"{buffers} buffers, output {'inverted' if inverted else 'plain'}")
            if len(flops) != expected["length"] or len(expected["flops"]) != expected["length"]:
                errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {expected['length']} in the record")
            if inverted != expected["inverted"]:
                errors.append(f"chain {chain}: netlist and record disagree on the inversion")
            if flops != expected["flops"]:
                errors.append(f"chain {chain}: netlist and record list the flops in another order")
            overlap = stitched & set(flops)
            if overlap:
                errors.append(f"chain {chain}: {len(overlap)} flops are on another chain too")
            stitched |= set(flops)
            lines.append(f"+chain_length_{chain}={len(flops)}")
            lines.append(f"+chain_inverted_{chain}={int(inverted)}")

        scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
        if scan_flops - stitched:
            errors.append(f"{len(scan_flops - stitched)} scan flops are on no chain")
    except (NetlistError, OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL  scan chains: {error}")

    if errors:
        print("\n".join(errors))
        sys.exit("FAIL  scan chains: the netlist does not match the stitch record")
    with open(args.output, "w") as plusargs:
        plusargs.write("\n".join(lines) + "\n")
    print(f"{len(stitched)} scan flops on {args.chains} chains, matching the stitch record")


if __name__ == "__main__":
    main()
