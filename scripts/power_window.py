#!/usr/bin/env python3
# usage: power_window.py VCD START_NS END_NS NETLIST OUT.json
# Counts, in the window of a netlist dump, the core clock cycles, the hits
# taken at the intake and the cycles in which each macro is selected. A macro
# counts as selected on a rising edge of its own clock pin with one of its
# selects high just before that edge, so a select held behind a stopped clock
# is not counted.
import json
import re
import sys

from check_netlist import read_netlist

SELECTS = {
    "fakeram_256x64": (["clk"], ["ce_in"]),
    "fakeregfile_64x64": (["rclk", "wclk"], ["ren_in", "wen_in"]),
}
CLOCK = "core_clk"
HANDSHAKE = ["hit_valid", "hit_ready"]

vcd_path, start_ns, end_ns, netlist_path, out_path = sys.argv[1:]

# macros and the nets on their clock and select pins
macros = {}
for cell, (master, pins) in read_netlist(netlist_path).items():
    if master in SELECTS:
        clocks, selects = SELECTS[master]
        missing = [pin for pin in clocks + selects if pin not in pins]
        if missing:
            sys.exit(f"power window: {cell} has no net on {', '.join(missing)}")
        macros[cell] = (master, [pins[pin] for pin in clocks], [pins[pin] for pin in selects])
if not macros:
    sys.exit(f"power window: no macro in {netlist_path}")
wanted = {CLOCK, *HANDSHAKE}
for master, clocks, selects in macros.values():
    wanted.update(clocks + selects)

# codes of the wanted nets, as (code, bit)
scale_ps = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
unit_ps = None
where = {}
widths = {}
with open(vcd_path) as vcd:
    for line in vcd:
        if "$enddefinitions" in line:
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(vcd)
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)\b", text)
            unit_ps = int(match.group(1)) * scale_ps[match.group(2)]
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
            widths[code] = width
            index = words[5] if len(words) > 5 and words[5] != "$end" else ""
            if width == 1:
                names = [name + index]
            else:
                high, low = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", index).groups())
                step = -1 if high >= low else 1
                names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            for bit, bit_name in enumerate(names):
                if bit_name in wanted and bit_name not in where:
                    where[bit_name] = (code, bit)
    if unit_ps is None:
        sys.exit("power window: the dump has no timescale")
    absent = sorted(wanted - set(where))
    if absent:
        sys.exit(f"power window: {len(absent)} nets are not in the dump, such as {absent[:3]}")

    # values before and after each time step
    start = float(start_ns) * 1e3 / unit_ps
    end = float(end_ns) * 1e3 / unit_ps
    codes = {code for code, bit in where.values()}
    value = {code: "x" * widths[code] for code in codes}
    changes = {}
    cycles = 0
    hits = 0
    selected = dict.fromkeys(macros, 0)
    now = 0.0

    def bit_of(values, net):
        code, bit = where[net]
        return values[code][bit]

    def rises(net):
        code, bit = where[net]
        return code in changes and value[code][bit] != "1" and changes[code][bit] == "1"

    def step():
        global cycles, hits
        if start < now <= end:
            if rises(CLOCK):
                cycles += 1
                hits += all(bit_of(value, net) == "1" for net in HANDSHAKE)
            for cell, (master, clocks, selects) in macros.items():
                if any(rises(net) for net in clocks) and any(bit_of(value, net) == "1" for net in selects):
                    selected[cell] += 1
        for code, values in changes.items():
            value[code] = values
        changes.clear()

    for line in vcd:
        kind = line[:1]
        if not kind.strip():
            continue
        if kind == "#":
            step()
            now = float(line[1:])
            if now > end:
                break
        elif kind in "bB":
            values, code = line[1:].split()
            if code in codes:
                width = widths[code]
                values = values.lower()
                values = values.rjust(width, "0" if values[0] in "01" else values[0])[-width:]
                changes[code] = values
        elif kind in "01xXzZ":
            code = line[1:].strip()
            if code in codes:
                changes[code] = kind.lower()
    else:
        step()

if now < end:
    sys.exit(f"power window: the dump ends at {now * unit_ps / 1e3:.3f} ns, before the window ends at {end_ns} ns")
if cycles == 0:
    sys.exit("power window: no core clock edge in the window")

result = {
    "start_ns": float(start_ns),
    "end_ns": float(end_ns),
    "cycles": cycles,
    "hits": hits,
    "macros": {cell: {"master": macros[cell][0], "selected": selected[cell]} for cell in sorted(macros)},
}
with open(out_path, "w") as out:
    json.dump(result, out, indent=1)
    out.write("\n")
busy = sum(1 for count in selected.values() if count)
print(f"{out_path}: {cycles} cycles, {hits} hits, {busy} of {len(macros)} macros selected")
