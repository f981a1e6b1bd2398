#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def remove_ports(text, ports):
    for port in ports:
        # drop the port from the module header
        text, count = re.subn(r"(\bmodule\s+\w+\s*\()([^;]*?)\);",
                              lambda match: match.group(1) + drop_name(match.group(2), port) + ");",
                              text, count=1, flags=re.S)
        if not count:
            raise SystemExit(f"remove_ports: no module header")
        # keep the nets as wires
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                              text, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"remove_ports: no output {port}")
    return text


def drop_name(header, port):
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        raise SystemExit(f"remove_ports: {port} is not in the module header")
    return ",\n    ".join(name for name in names if name != port)


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: remove_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(remove_ports(text, ports))
    print(f"remove_ports: {copy} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
