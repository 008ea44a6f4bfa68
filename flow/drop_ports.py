#!/usr/bin/env python3
# copy of a flat netlist with some output ports turned into plain wires, for a
# comparison with a reference that lacks them
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r",\s*\\?" + re.escape(port) + r"\b\s*", "", header)
        if count != 1:
            sys.exit(f"{source}: port {port} not found in the module header")
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    with open(target, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
