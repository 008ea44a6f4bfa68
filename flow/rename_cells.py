#!/usr/bin/env python3
# copy of a flat netlist with some instances renamed, for a comparison that
# pairs registers by name; connections are left as they are
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_cells.py IN.v OUT.v NAMES")
    source, target, names = sys.argv[1:]
    pairs = [line.split() for line in open(names) if line.strip() and not line.startswith("#")]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"{names}: each line must hold an old and a new instance name")
    with open(source) as handle:
        text = handle.read()
    for old, new in pairs:
        instance = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(old)) + r"(\s*\()", re.MULTILINE)
        if len(instance.findall(text)) != 1:
            sys.exit(f"{source}: instance {old} not found once")
        if re.search(r"^\s*\w+\s+" + re.escape(escaped(new)) + r"\s*\(", text, re.MULTILINE):
            sys.exit(f"{source}: instance {new} exists already")
        text = instance.sub(lambda match: match.group(1) + escaped(new) + match.group(2), text)
        print(f"renamed {old} to {new}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
