# flat gate-level netlist and the pin directions of its cells, for the check scripts
import re
from collections import defaultdict


def output_pins(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Cells as {name: (master, {pin: net})}, names without their escapes."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not followed")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
    cells = {}
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "wire", "inout"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in connection.findall(pins) if net})
    return cells
