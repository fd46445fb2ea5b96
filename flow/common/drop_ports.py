#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {source}")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {source}")
        names.remove(port)
        text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {source}")
        print(f"drop_ports: {port} is a wire now")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
