#!/usr/bin/env python3
# the kit's macro views carry placeholder energies and leakage; sign-off adds the
# specified macro power instead, so this copy keeps timing and drops the rest
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"unbalanced braces after {name} at offset {match.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_power_view.py KIT.lib OUT.lib")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{source}: no internal_power group found")

    text, leakages = re.subn(r"cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", text)
    if leakages == 0:
        sys.exit(f"{source}: no cell_leakage_power found")

    with open(target, "w") as handle:
        handle.write(f"/* written by scripts/macro_power_view.py from {source.split('/')[-1]} */\n")
        handle.write(text)
    print(f"{target}: {removed} internal_power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
