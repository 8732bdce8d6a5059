#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py NETLIST COPY [PORT...]: the copy holds each PORT as an internal wire")
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {source}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:match.start(2)] + kept + text[match.end(2):]
        text, count = re.subn(rf"\boutput(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", text)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
