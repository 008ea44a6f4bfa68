#!/usr/bin/env python3
# usage: check_vcd_saif.py VCD START_NS END_NS NETLIST SAIF
# Counts the time at 0 and 1 and the toggles of every net in the VCD between
# START_NS and END_NS and writes them as SAIF on the pins of every cell of the
# netlist, since the timer takes activity by pin and not by the nets of a flat
# netlist. Brackets in names are escaped, since the names are not buses.
import re
import sys
from collections import defaultdict

from check_netlist import read_netlist

vcd_path, start_ns, end_ns, netlist_path, saif_path = sys.argv[1:]

scale_ps = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
bits = {}
scopes = []
scope_path = None
unit_ps = 1.0
with open(vcd_path) as vcd:
    header = []
    for line in vcd:
        header.append(line)
        if "$enddefinitions" in line:
            break
    tokens = " ".join(header).split()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(tokens[position + 1:position + 3]))
            unit_ps = int(match.group(1)) * scale_ps[match.group(2)]
        elif token == "$scope":
            scopes.append(tokens[position + 2])
        elif token == "$upscope":
            scopes.pop()
        elif token == "$var":
            width, code, name = int(tokens[position + 2]), tokens[position + 3], tokens[position + 4]
            if scope_path is None:
                scope_path = list(scopes)
            elif scopes != scope_path:
                sys.exit(f"vcd to saif: nets in more than one scope ({'.'.join(scopes)})")
            name = name.lstrip("\\")
            index = tokens[position + 5]
            if width == 1:
                names = [name if index == "$end" else name + index]
            else:
                high, low = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", index).groups())
                step = -1 if high >= low else 1
                names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            bits.setdefault(code, [])
            if not bits[code]:
                bits[code] = names
        position += 1

    start = float(start_ns) * 1e3 / unit_ps
    end = float(end_ns) * 1e3 / unit_ps
    state = {code: ["x"] * len(names) for code, names in bits.items()}
    since = {code: [start] * len(names) for code, names in bits.items()}
    counts = {code: [[0.0, 0.0, 0.0, 0] for _ in names] for code, names in bits.items()}
    now = 0.0

    def change(code, values):
        width = len(bits[code])
        values = values.rjust(width, "0" if values[0] in "01" else values[0])[-width:]
        for bit, value in enumerate(values):
            old = state[code][bit]
            if value == old:
                continue
            if now > start:
                held = min(now, end) - since[code][bit]
                counts[code][bit]["01".find(old) if old in "01" else 2] += held
                if now <= end and old in "01" and value in "01":
                    counts[code][bit][3] += 1
            since[code][bit] = max(now, start)
            state[code][bit] = value

    for line in vcd:
        if not line.strip() or line[0] == "$":
            continue
        if line[0] == "#":
            now = float(line[1:])
            if now > end:
                break
        elif line[0] in "bB":
            values, code = line[1:].split()
            change(code, values.lower())
        elif line[0] in "rR":
            continue
        else:
            change(line[1:].strip(), line[0].lower())

if now < end:
    sys.exit(f"vcd to saif: the dump ends at {now * unit_ps / 1e3:.3f} ns, before the window ends at {end_ns} ns")
for code, names in bits.items():
    for bit in range(len(names)):
        old = state[code][bit]
        counts[code][bit]["01".find(old) if old in "01" else 2] += end - since[code][bit]

def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)

def entry(name, activity):
    low, high, unknown, toggles = activity
    return f"({escape(name)} (T0 {low:.0f}) (T1 {high:.0f}) (TX {unknown:.0f}) (TC {toggles}) (IG 0))\n"

by_net = {}
for code, names in bits.items():
    for bit, name in enumerate(names):
        by_net[name] = counts[code][bit]
pins_by_cell = defaultdict(list)
missing = set()
for cell, (master, pins) in read_netlist(netlist_path).items():
    for pin, net in pins.items():
        if net in by_net:
            pins_by_cell[cell].append((pin, by_net[net]))
        else:
            missing.add(net)
if missing:
    sys.exit(f"vcd to saif: {len(missing)} nets of the netlist are not in the dump, such as {sorted(missing)[:3]}")

with open(saif_path, "w") as saif:
    saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
    saif.write('(PROGRAM_NAME "check_vcd_saif.py")\n(DIVIDER / )\n')
    saif.write(f"(TIMESCALE {unit_ps:g} ps)\n(DURATION {end - start:.0f})\n")
    for scope in scope_path:
        saif.write(f"(INSTANCE {escape(scope)}\n")
    saif.write("(NET\n")
    for name, activity in by_net.items():
        saif.write(entry(name, activity))
    saif.write(")\n")
    for cell, pins in pins_by_cell.items():
        saif.write(f"(INSTANCE {escape(cell)}\n(NET\n")
        for pin, activity in pins:
            saif.write(entry(pin, activity))
        saif.write("))\n")
    saif.write(")\n" * len(scope_path) + ")\n")
print(f"{saif_path}: {len(by_net)} nets on {len(pins_by_cell)} cells over {start_ns} to {end_ns} ns")
