#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"^module \w+\s*\((.*?)\);", text, re.S | re.M)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    # the ports stay as inner wires, so their drivers keep their loads
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
