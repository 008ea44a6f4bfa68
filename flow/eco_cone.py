#!/usr/bin/env python3
"""Writes the edit list of a functional ECO: the fan-in cones of the changed
registers in the resynthesized netlist, as cells and nets to copy into the
routed database, and the start database's pins and nets on which each cone
begins. A cone stops at registers, macros and ports, and at any net that the
start netlist already has, where the routed netlist still has that net, driven by
the same gate. A net is taken as the same when its structure back to registers
and ports is the same, or else when it gives the same values in a random
simulation of 256 patterns from the registers, macros and ports. The layout's
equivalence with the resynthesized netlist is then proved in full.

usage: eco_cone.py NEW_NETLIST START_NETLIST ROUTED_NETLIST REGISTERS EDITS LIBERTY...
"""
import gzip
import hashlib
import re
import sys


def read_directions(paths):
    directions = {}
    functions = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as lines:
            for line in lines:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return directions, functions


def compile_function(text):
    """A Liberty function as a Python expression on bit vectors of the pins.
    Liberty's !, *, ^ and + have the precedence of Python's ~, &, ^ and |."""
    if "'" in text:
        raise SystemExit(f'eco_cone: postfix negation in "{text}" is not read')
    expression = re.sub(r'[A-Za-z_]\w*', lambda match: f'pins["{match.group(0)}"]', text)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return eval(f'lambda pins: {expression}')


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    module = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in [n.strip() for n in names.split(',')]:
            ports[name] = (direction, width)
    if re.search(r'\bassign\b', body):
        raise SystemExit('eco_cone: the netlist has assign statements, which this reader does not follow')
    instances = {}
    instance_pattern = re.compile(r'(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);', re.S)
    connection_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
    for cell, name, connections in instance_pattern.findall(body):
        if cell in ('input', 'output', 'wire', 'module'):
            continue
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin, net in connection_pattern.findall(connections):
            net = net.strip()
            if net.startswith('\\'):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
    return ports, instances


def sequential(cell):
    return cell.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ICG', 'fakeram', 'fakeregfile'))


def find_drivers(instances, directions):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise SystemExit(f'eco_cone: no Liberty cell {cell} for {name}')
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise SystemExit(f'eco_cone: no direction for {cell}/{pin}')
            if direction == 'output':
                drivers[net] = (name, pin)
    return drivers


def signature(net, drivers, instances, directions, memo, numbers):
    """The net's structure back to registers, macros and ports, as a number
    that stands for a tuple of cell type, pin and the inputs' numbers, with the
    inputs of symmetric gates in sorted order. Deep logic is walked without
    recursion."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current not in drivers:
            key = ('port', current)
        else:
            name, pin = drivers[current]
            cell, pins = instances[name]
            if sequential(cell):
                key = ('register', name, pin)
            else:
                inputs = [(input_pin, input_net) for input_pin, input_net in sorted(pins.items())
                          if directions[cell][input_pin] == 'input']
                waiting = [input_net for _, input_net in inputs if input_net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if re.match(r'(AND|OR|NAND|NOR|XOR|XNOR)\d', cell):
                    key = (cell, pin, tuple(sorted(memo[input_net] for _, input_net in inputs)))
                else:
                    key = (cell, pin, tuple((input_pin, memo[input_net]) for input_pin, input_net in inputs))
        memo[current] = numbers.setdefault(key, len(numbers))
        stack.pop()
    return memo[net]


PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    digest = b''.join(hashlib.sha256(f'{key}:{part}'.encode()).digest() for part in range(PATTERNS // 256))
    return int.from_bytes(digest, 'little') & MASK


def simulate(net, drivers, instances, directions, functions, memo):
    """The net's values over the random patterns, from registers, macros and
    ports by name."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in ("1'b0", "1'h0"):
            value = 0
        elif current in ("1'b1", "1'h1"):
            value = MASK
        elif current not in drivers:
            value = leaf_value(('port', current))
        else:
            name, pin = drivers[current]
            cell, pins = instances[name]
            if sequential(cell):
                value = leaf_value(('register', name, pin))
            else:
                inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                          if directions[cell][input_pin] == 'input'}
                waiting = [input_net for input_net in inputs.values() if input_net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if pin not in functions.get(cell, {}):
                    raise SystemExit(f'eco_cone: no function for {cell}/{pin}')
                value = functions[cell][pin]({input_pin: memo[input_net] for input_pin, input_net in inputs.items()}) & MASK
        memo[current] = value
        stack.pop()
    return memo[net]


def same_driver(net, start_drivers, start_instances, routed_drivers, routed_instances):
    """The routed netlist has the net, driven by the same gate of the same
    function, perhaps of another size or threshold."""
    if net not in routed_drivers:
        return False
    start_name, start_pin = start_drivers[net]
    routed_name, routed_pin = routed_drivers[net]
    def function(cell):
        return re.sub(r'x[0-9p]+_ASAP7_75t_\w+$', '', cell)
    return (routed_name, routed_pin) == (start_name, start_pin) and \
        function(routed_instances[routed_name][0]) == function(start_instances[start_name][0])


def port_bit(net, ports):
    base = re.sub(r'\[\d+\]$', '', net)
    return base in ports


def main():
    netlist, start_netlist, routed_netlist, register_file, edits, *liberty = sys.argv[1:]
    directions, functions = read_directions(liberty)
    ports, instances = read_netlist(netlist)
    start_ports, start_instances = read_netlist(start_netlist)
    routed_ports, routed_instances = read_netlist(routed_netlist)
    routed_drivers = find_drivers(routed_instances, directions)
    registers = [line.strip() for line in open(register_file) if line.strip()]
    drivers = find_drivers(instances, directions)
    start_drivers = find_drivers(start_instances, directions)

    # nets of the start netlist that the routed netlist still has, by structure
    # and by simulated values
    numbers = {}
    start_signatures = {}
    start_values = {}
    start_memo = {}
    start_value_memo = {}
    for net in sorted(start_drivers):
        if port_bit(net, start_ports) or not same_driver(net, start_drivers, start_instances, routed_drivers, routed_instances):
            continue
        start_signatures.setdefault(signature(net, start_drivers, start_instances, directions, start_memo, numbers), net)
        value = simulate(net, start_drivers, start_instances, directions, functions, start_value_memo)
        if value not in (0, MASK):
            start_values.setdefault(value, net)
    memo = {}
    value_memo = {}
    matched = {'structure': 0, 'values': 0}

    cone = []
    boundary = {}
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net not in drivers:
            if port_bit(net, ports):
                boundary[net] = ('port', net, None)
                return
            raise SystemExit(f'eco_cone: net {net} has no driver')
        name, pin = drivers[net]
        cell, pins = instances[name]
        if sequential(cell):
            boundary[net] = ('pin', name, pin)
            return
        start_net = start_signatures.get(signature(net, drivers, instances, directions, memo, numbers))
        if start_net is not None:
            matched['structure'] += 1
            boundary[net] = ('net', start_net, None)
            return
        start_net = start_values.get(simulate(net, drivers, instances, directions, functions, value_memo))
        if start_net is not None:
            matched['values'] += 1
            boundary[net] = ('net', start_net, None)
            return
        cone.append(name)
        for input_pin, input_net in pins.items():
            if directions[cell][input_pin] == 'input':
                visit(input_net)

    targets = []
    for register in registers:
        if register not in instances:
            raise SystemExit(f'eco_cone: register {register} is not in the netlist')
        cell, pins = instances[register]
        if 'D' not in pins:
            raise SystemExit(f'eco_cone: register {register} has no D pin')
        targets.append((register, pins['D']))
        visit(pins['D'])

    def cell_name(name):
        return 'eco_' + re.sub(r'[^A-Za-z0-9]', '_', name)

    def net_name(net):
        return 'eco_net_' + re.sub(r'[^A-Za-z0-9]', '_', net)

    with open(edits, 'w') as out:
        out.write('# generated by flow/eco_cone.py from the resynthesized netlist; do not edit\n')
        out.write(f'# cone of {" ".join(registers)}: {len(cone)} cells, {len(boundary)} start nets, '
                  f'{matched["structure"]} matched by structure and {matched["values"]} by simulated values\n\n')
        out.write('# nets of the cones\n')
        for net in sorted(n for n in seen if n not in boundary):
            out.write(f'eco_net {net_name(net)}\n')
        out.write('\n# cells of the cones\n')
        for name in cone:
            cell, pins = instances[name]
            out.write(f'eco_cell {cell_name(name)} {cell}\n')
            for pin, net in sorted(pins.items()):
                if net in boundary:
                    kind, reference, reference_pin = boundary[net]
                    if kind == 'port':
                        out.write(f'eco_connect_port {cell_name(name)} {pin} {{{reference}}}\n')
                    elif kind == 'net':
                        out.write(f'eco_connect_net {cell_name(name)} {pin} {{{reference}}}\n')
                    else:
                        out.write(f'eco_connect_start {cell_name(name)} {pin} {{{reference}}} {reference_pin}\n')
                else:
                    out.write(f'eco_connect {cell_name(name)} {pin} {net_name(net)}\n')
        out.write('\n# registers that take the new cones\n')
        for register, net in targets:
            if net in boundary:
                raise SystemExit(f'eco_cone: register {register} takes its data straight from {net}')
            out.write(f'eco_replace_data {{{register}}} D {net_name(net)}\n')
    print(f'eco_cone: {len(registers)} registers, {len(cone)} cells, {len(boundary)} start nets, '
          f'{matched["structure"]} nets matched by structure and {matched["values"]} by simulated values')


if __name__ == '__main__':
    main()
