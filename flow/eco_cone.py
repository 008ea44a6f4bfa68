#!/usr/bin/env python3
"""Writes the edit list of a functional ECO: the fan-in cones of the changed
registers in the resynthesized netlist, as cells and nets to copy into the
routed database, and the routed nets on which each cone begins. A cone stops at
registers, macros and ports, and at any net that the routed netlist already
has. A net is taken as the same when its structure back to registers and ports
is the same, buffers aside, or when both nets depend on at most 20 registers,
macro pins and ports, the same ones, and give the same value for every input
combination. Random patterns only pick the candidates, since a wide decode is
0 in nearly every random pattern. The routed netlist, not the release's
synthesized one, is compared, because the repairs of the layout flow change
the function of some synthesized nets that keep their names and drivers.

usage: eco_cone.py NEW_NETLIST ROUTED_NETLIST REGISTERS EDITS LIBERTY...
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
    expression = re.sub(r'\b1\b', 'mask', re.sub(r'\b0\b', '0', expression))
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return eval(f'lambda pins, mask: {expression}')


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
                if re.match(r'(BUF|HB)\d', cell) and len(inputs) == 1:
                    memo[current] = memo[inputs[0][1]]
                    stack.pop()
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
EXACT_INPUTS = 20


def leaf_value(key):
    digest = b''.join(hashlib.sha256(f'{key}:{part}'.encode()).digest() for part in range(PATTERNS // 256))
    return int.from_bytes(digest, 'little') & MASK


def leaf_key(net, drivers, instances):
    if net not in drivers:
        return ('port', net)
    name, pin = drivers[net]
    if sequential(instances[name][0]):
        return ('register', name, pin)
    return None


def simulate(net, drivers, instances, directions, functions, memo, leaf=leaf_value, mask=MASK):
    """The net's values over the patterns that leaf gives each register, macro
    and port."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(current, drivers, instances)
        if current in ("1'b0", "1'h0"):
            value = 0
        elif current in ("1'b1", "1'h1"):
            value = mask
        elif key is not None:
            value = leaf(key)
        else:
            name, pin = drivers[current]
            cell, pins = instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if directions[cell][input_pin] == 'input'}
            waiting = [input_net for input_net in inputs.values() if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if pin not in functions.get(cell, {}):
                raise SystemExit(f'eco_cone: no function for {cell}/{pin}')
            value = functions[cell][pin]({input_pin: memo[input_net] for input_pin, input_net in inputs.items()}, mask) & mask
        memo[current] = value
        stack.pop()
    return memo[net]


def support(net, drivers, instances, directions, memo, limit):
    """The registers, macro pins and ports that the net depends on, or None
    where they are more than limit."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(current, drivers, instances)
        if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
            leaves = frozenset()
        elif key is not None:
            leaves = frozenset([key])
        else:
            name, pin = drivers[current]
            cell, pins = instances[name]
            inputs = [input_net for input_pin, input_net in pins.items() if directions[cell][input_pin] == 'input']
            waiting = [input_net for input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            leaves = frozenset()
            for input_net in inputs:
                if memo[input_net] is None:
                    leaves = None
                    break
                leaves |= memo[input_net]
            if leaves is not None and len(leaves) > limit:
                leaves = None
        memo[current] = leaves
        stack.pop()
    return memo[net]


def truth_tables(leaves):
    """Each leaf's column of the full truth table over the leaves."""
    count = len(leaves)
    size = 1 << count
    tables = {}
    for index, key in enumerate(sorted(leaves)):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, size, 2 << index):
            pattern |= block << start
        tables[key] = pattern
    return tables, (1 << size) - 1


def port_bit(net, ports):
    base = re.sub(r'\[\d+\]$', '', net)
    return base in ports


def main():
    netlist, routed_netlist, register_file, edits, *liberty = sys.argv[1:]
    directions, functions = read_directions(liberty)
    ports, instances = read_netlist(netlist)
    routed_ports, routed_instances = read_netlist(routed_netlist)
    routed_drivers = find_drivers(routed_instances, directions)
    registers = [line.strip() for line in open(register_file) if line.strip()]
    drivers = find_drivers(instances, directions)

    # nets of the routed netlist by structure and by simulated values
    numbers = {}
    start_signatures = {}
    start_values = {}
    start_memo = {}
    start_value_memo = {}
    for net in sorted(routed_drivers):
        if port_bit(net, routed_ports):
            continue
        start_signatures.setdefault(signature(net, routed_drivers, routed_instances, directions, start_memo, numbers), net)
        value = simulate(net, routed_drivers, routed_instances, directions, functions, start_value_memo)
        start_values.setdefault(value, []).append(net)
    memo = {}
    value_memo = {}
    support_memo = {}
    start_support_memo = {}
    matched = {'structure': 0, 'values': 0}

    def same_function(net, start_net):
        leaves = support(net, drivers, instances, directions, support_memo, EXACT_INPUTS)
        start_leaves = support(start_net, routed_drivers, routed_instances, directions, start_support_memo, EXACT_INPUTS)
        if leaves is None or leaves != start_leaves:
            return False
        tables, mask = truth_tables(leaves)
        value = simulate(net, drivers, instances, directions, functions, {}, tables.__getitem__, mask)
        start_value = simulate(start_net, routed_drivers, routed_instances, directions, functions, {}, tables.__getitem__, mask)
        return value == start_value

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
        candidates = []
        if support(net, drivers, instances, directions, support_memo, EXACT_INPUTS) is not None:
            candidates = start_values.get(simulate(net, drivers, instances, directions, functions, value_memo), [])
        for start_net in candidates:
            if same_function(net, start_net):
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

    # gates of the routed netlist that will drive nothing once the registers
    # take the new cones, as the layout script then removes them
    routed_loads = {}
    for name, (cell, pins) in routed_instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == 'input':
                routed_loads.setdefault(net, set()).add((name, pin))
    kept = set()
    for kind, reference, reference_pin in boundary.values():
        if kind == 'net':
            kept.add(reference)
        elif kind == 'pin':
            kept.add(routed_instances[reference][1][reference_pin])
        else:
            kept.add(reference)
            for load, _ in routed_loads.get(reference, ()):
                kept.add(routed_instances[load][1].get('Y'))
    removed_loads = {(register, 'D') for register, _ in targets}
    dead = set()
    pending = [routed_instances[register][1]['D'] for register, _ in targets]
    while pending:
        net = pending.pop()
        if net in kept or port_bit(net, routed_ports) or net not in routed_drivers \
                or routed_loads.get(net, set()) - removed_loads:
            continue
        name, _ = routed_drivers[net]
        cell, pins = routed_instances[name]
        if sequential(cell) or name in dead:
            continue
        dead.add(name)
        for pin, input_net in pins.items():
            if directions[cell].get(pin) == 'input':
                removed_loads.add((name, pin))
                pending.append(input_net)

    with open(edits, 'w') as out:
        out.write('# generated by flow/eco_cone.py from the resynthesized netlist; do not edit\n')
        out.write(f'# cone of {" ".join(registers)}: {len(cone)} cells, {len(boundary)} start nets, '
                  f'{matched["structure"]} matched by structure and {matched["values"]} by their truth tables\n')
        out.write(f'# gates of the release that will drive nothing: {len(dead)}\n\n')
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
    print(f'eco_cone: {len(registers)} registers, {len(cone)} cells, {len(dead)} gates left driving nothing, {len(boundary)} start nets, '
          f'{matched["structure"]} nets matched by structure and {matched["values"]} by their truth tables')


if __name__ == '__main__':
    main()
