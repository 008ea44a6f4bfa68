#!/usr/bin/env python3
# usage: check_scan_chains.py NETLIST PLUSARGS_OUT LEF...
# Traces every chain from scan_in[i] to scan_out[i] through scan flops (SI in,
# QN out) and buffers or inverters, and writes the lengths and polarities as
# plusargs for the shift bench.
import re
import sys
from collections import defaultdict

from check_netlist import output_pins, read_netlist

netlist_path, plusargs_path, *lef_paths = sys.argv[1:]

outputs = output_pins(lef_paths)
cells = read_netlist(netlist_path)
loads = defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin not in outputs[master]:
            loads[net].append((name, pin))

def is_repeater(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master) is not None

# next stage from a net: an SI pin or the scan_out port, through repeaters
def next_stage(net, port):
    found = []
    inversions = 0
    frontier = [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        if current == port:
            found.append((None, inverted))
        for name, pin in loads[current]:
            master, pins = cells[name]
            if pin == "SI":
                found.append((name, inverted))
            elif is_repeater(master):
                out_pin = next(iter(outputs[master]))
                frontier.append((pins[out_pin], inverted ^ master.startswith(("INV", "CKINV"))))
    return found

chains = []
index = 0
while f"scan_in[{index}]" in loads:
    port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
    net = port_in
    length = 0
    polarity = 0
    visited = set()
    while True:
        found = next_stage(net, port_out)
        if len(found) != 1:
            sys.exit(f"scan chains: chain {index} forks or ends after {length} flops at net {net}: {found[:4]}")
        name, inverted = found[0]
        polarity ^= inverted
        if name is None:
            break
        if name in visited:
            sys.exit(f"scan chains: chain {index} loops at {name}")
        visited.add(name)
        master, pins = cells[name]
        if "QN" in pins:
            net, polarity = pins["QN"], polarity ^ 1
        elif "Q" in pins:
            net = pins["Q"]
        else:
            sys.exit(f"scan chains: {name} ({master}) has no Q or QN connection")
        length += 1
    chains.append((length, polarity))
    print(f"chain {index}: {length} flops, {'inverted' if polarity else 'not inverted'}")
    index += 1

if not chains or min(length for length, _ in chains) == 0:
    sys.exit("scan chains: no chain with flops found in the netlist")
# spare flops with their clock on a tie cell stay off the chains until a fix uses them
tied = {pins.get("L") for master, pins in cells.values() if master.startswith("TIELO")}
scan_flops = sum(1 for master, pins in cells.values() if master.startswith("SDF") and pins.get("CLK") not in tied)
stitched = sum(length for length, _ in chains)
print(f"{stitched} of {scan_flops} scan flops on {len(chains)} chains")
if stitched != scan_flops:
    sys.exit(f"scan chains: {scan_flops - stitched} scan flops are on no chain")

# balance, since test time follows the longest chain
lengths = [length for length, _ in chains]
mean = sum(lengths) / len(lengths)
print(f"chain lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, limit 1.0% of the mean")
if max(lengths) - mean > 0.01 * mean or mean - min(lengths) > 0.01 * mean:
    sys.exit("scan chains: a chain is more than 1.0% from the mean length")

with open(plusargs_path, "w") as out:
    out.write(f"+chains={len(chains)}\n")
    for chain, (length, polarity) in enumerate(chains):
        out.write(f"+length{chain}={length}\n+inverted{chain}={polarity}\n")
