#!/usr/bin/env python3
# ===========================================================================
# eco_derive.py  Functional patch from two netlists onto spare cells
# ===========================================================================
"""Finds the logic that a patched netlist adds to a routed one and maps it
onto free spare cells.

Both netlists are simulated with the same random values on every port,
register and macro output; registers match by instance name. A register,
macro input or output port whose input differs is a changed point. From
each, the patched netlist is walked back until a net is met whose values a
net of the routed design already carries; the gates passed on the way are
the new logic. They are rebuilt from the spare islands' cell types, on the
nearest free spares, and written as connection edits for the layout's ECO
stage."""

import argparse
import copy
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

# Patterns come in blocks of one bias each: a source is 1 with probability
# 1/2, or 2^-k or 1 - 2^-k for k up to 9, so that wide AND and OR cones (a
# full store is 256 bits at 1) take both values.
BLOCK = 256
BIASES = [1, 1, 1, 1] + [k for k in range(2, 10)] + [-k for k in range(2, 10)]
PATTERNS = BLOCK * len(BIASES)
SEED = [1]
MASK = (1 << PATTERNS) - 1


def random_word(key):
    # Each source draws from its own generator, seeded by its name, so that
    # the values do not depend on the order in which nets are worked out.
    generator = random.Random('%d %r' % (SEED[0], key))
    word = 0
    for index, bias in enumerate(BIASES):
        block = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            block &= generator.getrandbits(BLOCK)
        if bias < 0:
            block ^= (1 << BLOCK) - 1
        word |= block << (index * BLOCK)
    return word


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------
def cell_key(name):
    return re.sub(r'_ASAP7_75t_(R|L|SL|SRAM)$', '', name)


def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = cell_key(match.group(1))
                    functions.setdefault(cell, {})
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*(\w+)', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions, directions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = expression()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        node = primary()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = product()
        while peek() == '^':
            take()
            node = ('xor', node, product())
        return node

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return MASK if node[1] else 0
    if kind == 'not':
        return ~evaluate(node[1], values) & MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# ---------------------------------------------------------------------------
# Verilog netlists
# ---------------------------------------------------------------------------
def unescape(name):
    """Names as the layout database keeps them: an escaped identifier's
    brackets carry a backslash, a bus bit's do not."""
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


class Netlist:
    def __init__(self, path, macros):
        self.ports = {}          # bit name -> direction
        self.cells = {}          # instance -> (cell, {pin: [bit nets]})
        self.aliases = {}        # net -> net it is tied to
        self.macros = macros
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        widths = {}
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('module') or statement == 'endmodule':
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ('input', 'output', 'inout', 'wire'):
                rest = words[1]
                match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
                bits = None
                if match:
                    bits = (int(match.group(1)), int(match.group(2)))
                    rest = match.group(3)
                for name in rest.split(','):
                    name = unescape(name)
                    if not name:
                        continue
                    if bits:
                        widths[name] = bits
                    if keyword != 'wire':
                        for bit in self.expand(name, widths):
                            self.ports[bit] = keyword
                continue
            if keyword == 'assign':
                left, right = words[1].split('=', 1)
                left_bits = self.bits(left, widths)
                right_bits = self.bits(right, widths)
                for target, source in zip(left_bits, right_bits):
                    self.aliases[target] = source
                continue
            if statement.startswith('endmodule'):
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                continue
            cell, instance, body = match.groups()
            pins = {}
            for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body, re.S):
                pins[pin] = self.bits(connection, widths)
            self.cells[unescape(instance)] = (cell, pins)

    @staticmethod
    def expand(name, widths):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        return [name]

    def bits(self, text, widths):
        text = text.strip()
        if not text:
            return []
        if text.startswith('{'):
            result = []
            for part in split_concatenation(text[1:-1]):
                result.extend(self.bits(part, widths))
            return result
        if text.startswith('\\'):
            parts = text.split(None, 1)
            name = unescape(parts[0])
            select = parts[1].strip() if len(parts) > 1 else ''
            match = re.match(r'\[(\d+):(\d+)\]$', select)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
            match = re.match(r'\[(\d+)\]$', select)
            if match:
                return ['%s[%s]' % (name, match.group(1))]
            return self.expand(name, widths)
        match = re.match(r"(\d+)'b([01]+)$", text)
        if match:
            return ['1\'b' + bit for bit in match.group(2)]
        match = re.match(r'(\\\S+|[^\s\[]+)\s*\[(\d+):(\d+)\]$', text)
        if match:
            name = unescape(match.group(1))
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        match = re.match(r'(\\\S+|[^\s\[]+)\s*\[(\d+)\]$', text)
        if match:
            return ['%s[%s]' % (unescape(match.group(1)), match.group(2))]
        name = unescape(text)
        return self.expand(name, widths)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def split_concatenation(text):
    parts, depth, current = [], 0, ''
    for char in text:
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        depth += char == '{'
        depth -= char == '}'
        current += char
    if current.strip():
        parts.append(current)
    return parts


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def is_register(cell):
    return re.match(r'(DFF|SDF)', cell_key(cell)) is not None


def is_clock_gate(cell):
    return cell_key(cell).startswith('ICG')


class Model:
    """Values of every net of one netlist under shared random sources."""

    def __init__(self, netlist, library, sources, clock_ports):
        self.netlist = netlist
        self.functions, self.directions = library
        self.sources = sources
        self.drivers = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.clock_nets = set()
        self.registers = {}
        self.build(clock_ports)

    def pin_direction(self, cell, pin):
        key = cell_key(cell)
        if key in self.directions and pin in self.directions[key]:
            return self.directions[key][pin]
        if cell in self.netlist.macros:
            return self.netlist.macros[cell].get(pin, 'input')
        return 'input'

    def build(self, clock_ports):
        netlist = self.netlist
        for instance, (cell, pins) in netlist.cells.items():
            for pin, nets in pins.items():
                direction = self.pin_direction(cell, pin)
                for index, net in enumerate(nets):
                    net = netlist.resolve(net)
                    if direction == 'output':
                        self.drivers[net] = (instance, pin, index)
                    else:
                        self.loads[net].append((instance, pin, index))
            if is_register(cell):
                self.registers[instance] = cell

        # Clock network: from the clock ports through buffers and gates
        frontier = [netlist.resolve(port) for port in clock_ports]
        while frontier:
            net = frontier.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for instance, pin, _ in self.loads[net]:
                cell, pins = netlist.cells[instance]
                if is_register(cell) or cell in netlist.macros:
                    continue
                if is_clock_gate(cell) and pin != 'CLK':
                    continue
                for out_pin, nets in pins.items():
                    if self.pin_direction(cell, out_pin) == 'output':
                        frontier.extend(netlist.resolve(net) for net in nets)

    def support(self, net):
        """Registers, ports and macro outputs that a net's value comes from."""
        net = self.netlist.resolve(net)
        if not hasattr(self, 'supports'):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.supports[current] = frozenset([('port', current)])
                stack.pop()
                continue
            instance, pin, index = driver
            cell, pins = self.netlist.cells[instance]
            if is_register(cell) or cell in self.netlist.macros or is_clock_gate(cell):
                self.supports[current] = frozenset([('cell', instance, pin if cell in self.netlist.macros else '',
                                                     index if cell in self.netlist.macros else 0)])
                stack.pop()
                continue
            inputs = [self.netlist.resolve(nets[0]) for name, nets in pins.items()
                      if name != pin and nets and self.pin_direction(cell, name) != 'output']
            missing = [item for item in inputs if item not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[item] for item in inputs]) \
                if inputs else frozenset()
            stack.pop()
        return self.supports[net]

    def source_value(self, key):
        if key not in self.sources:
            self.sources[key] = random_word(key)
        return self.sources[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.try_value(current, stack)
            if result is not None:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def try_value(self, net, stack):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net not in self.drivers:
            if net in self.netlist.ports:
                return self.source_value(('port', net))
            return self.source_value(('undriven', net))
        instance, pin, index = self.drivers[net]
        cell, pins = self.netlist.cells[instance]
        key = cell_key(cell)
        if is_register(cell):
            state = self.source_value(('register', instance))
            return (~state & MASK) if pin.startswith('QN') else state
        if cell in self.netlist.macros:
            return self.source_value(('macro', instance, pin, index))
        if is_clock_gate(cell):
            return self.source_value(('clock', instance))
        if key.startswith('TIELO'):
            return 0
        if key.startswith('TIEHI'):
            return MASK
        function = self.functions.get(key, {}).get(pin)
        if function is None:
            raise SystemExit('no function for %s pin %s (%s)' % (cell, pin, instance))
        tree = parse_function(function)
        inputs = {}
        missing = []
        for name in variables(tree):
            source = self.netlist.resolve(pins[name][0]) if pins.get(name) else "1'b0"
            if source in self.values:
                inputs[name] = self.values[source]
            else:
                missing.append(source)
        if missing:
            stack.extend(missing)
            return None
        return evaluate(tree, inputs)


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def focus(sources, patterns):
    # Blocks 1 to 3, unbiased, take the copies; block 0 and the biased
    # blocks stay as they are.
    first, last = BLOCK, 4 * BLOCK
    region = ((1 << last) - 1) ^ ((1 << first) - 1)
    slots = {pattern: 0 for pattern in patterns}
    for slot in range(first, last):
        slots[patterns[slot % len(patterns)]] |= 1 << slot
    for key in sorted(sources, key=repr):
        value = sources[key]
        copied = 0
        for pattern, mask in slots.items():
            if (value >> pattern) & 1:
                copied |= mask
        generator = random.Random('focus %d %r' % (SEED[0], key))
        flips = generator.getrandbits(PATTERNS)
        for _ in range(3):
            flips &= generator.getrandbits(PATTERNS)
        sources[key] = (value & ~region) | ((copied ^ flips) & region)


# ---------------------------------------------------------------------------
# Observation points
# ---------------------------------------------------------------------------
FUNCTIONAL_DATA = {'DFF': 'D', 'SDF': 'D'}


def observation_points(model):
    netlist = model.netlist
    points = {}
    for instance, (cell, pins) in netlist.cells.items():
        if is_register(cell):
            points[('register', instance)] = (instance, 'D', 0)
        elif cell in netlist.macros:
            for pin, nets in pins.items():
                if model.pin_direction(cell, pin) != 'output':
                    for index in range(len(nets)):
                        points[('macro', instance, pin, index)] = (instance, pin, index)
    for port, direction in netlist.ports.items():
        if direction == 'output':
            points[('port', port)] = None
    return points


def point_net(model, key, where):
    netlist = model.netlist
    if key[0] == 'port':
        return netlist.resolve(key[1])
    instance, pin, index = where
    nets = netlist.cells[instance][1].get(pin)
    return netlist.resolve(nets[index]) if nets else "1'b0"


# ---------------------------------------------------------------------------
# Spare cell types
# ---------------------------------------------------------------------------
# Each spare type by its function over its input pins, and the output pin.
SPARE_TYPES = {
    'INVx1': ('Y', ['A'], lambda a: ~a),
    'BUFx2': ('Y', ['A'], lambda a: a),
    'NAND2x1': ('Y', ['A', 'B'], lambda a, b: ~(a & b)),
    'NOR2x1': ('Y', ['A', 'B'], lambda a, b: ~(a | b)),
    'AND2x2': ('Y', ['A', 'B'], lambda a, b: a & b),
    'OR2x2': ('Y', ['A', 'B'], lambda a, b: a | b),
    'AOI21x1': ('Y', ['A1', 'A2', 'B'], lambda a1, a2, b: ~((a1 & a2) | b)),
    'OAI21x1': ('Y', ['A1', 'A2', 'B'], lambda a1, a2, b: ~((a1 | a2) & b)),
    'AO22x1': ('Y', ['A1', 'A2', 'B1', 'B2'], lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
    'XOR2x1': ('Y', ['A', 'B'], lambda a, b: a ^ b),
}


def truth_table(function, count):
    """Truth table of a Liberty function tree over its ordered inputs."""
    table = 0
    for row in range(1 << count):
        values = {}
        for index in range(count):
            values[index] = MASK if (row >> index) & 1 else 0
        if function(values) & 1:
            table |= 1 << row
    return table


class Mapper:
    """Rebuilds a function of a few inputs from spare types.

    Search goes by cost: a table of every function reached by one or two
    spare gates over the inputs and their complements, then Shannon
    expansion on the first input through an AO22 and an inverter."""

    def __init__(self, count):
        self.count = count
        self.rows = 1 << count
        self.full = (1 << self.rows) - 1
        self.inputs = []
        for index in range(count):
            table = 0
            for row in range(self.rows):
                if (row >> index) & 1:
                    table |= 1 << row
            self.inputs.append(table)

    def apply(self, spare, arguments):
        function = SPARE_TYPES[spare][2]
        return function(*arguments) & self.full

    def search(self, target):
        known = {}
        for index, table in enumerate(self.inputs):
            known.setdefault(table, ('input', index))
        if target in known:
            return known[target]
        frontier = dict(known)
        for depth in range(2):
            found = {}
            tables = list(frontier.items())
            for spare, (_, pins, _) in SPARE_TYPES.items():
                for combination in product_indices(len(tables), len(pins)):
                    arguments = [tables[index][0] for index in combination]
                    result = self.apply(spare, arguments)
                    if result in frontier or result in found:
                        continue
                    node = (spare, [tables[index][1] for index in combination])
                    if result == target:
                        return node
                    found[result] = node
            frontier.update(found)
        return None


def product_indices(size, arity):
    if arity == 1:
        for index in range(size):
            yield (index,)
    elif arity == 2:
        for first in range(size):
            for second in range(first, size):
                yield (first, second)
    else:
        limit = min(size, 10)
        for combination in _product([range(limit)] * arity):
            yield combination


def _product(ranges):
    if not ranges:
        yield ()
        return
    for head in ranges[0]:
        for tail in _product(ranges[1:]):
            yield (head,) + tail


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
class Patch:
    def __init__(self, base, patched, spares, positions, prefix):
        self.base = base
        self.patched = patched
        self.spares = spares          # type -> list of free (instance, x, y)
        self.positions = positions
        self.prefix = prefix
        self.by_value = {}
        self.by_complement = {}
        self.new_nets = 0
        self.gates = []               # (spare instance, type, {pin: net}, output net)
        self.registers = []           # (spare flop, patched register, data net, output net, clock)
        self.resolved = {}
        self.built = {}
        self.base_values = []
        self.same_value = defaultdict(list)
        self.point_edits = {}
        self.index_base_values()

    def index_base_values(self):
        model = self.base
        for net in list(model.drivers) + [port for port, direction in model.netlist.ports.items()
                                          if direction == 'input']:
            if net in model.clock_nets:
                continue
            driver = model.drivers.get(net)
            if driver:
                cell = model.netlist.cells[driver[0]][0]
                if driver[0].startswith(self.prefix):
                    continue
                if cell_key(cell).startswith('TIE'):
                    continue
            value = model.value(net)
            self.by_value.setdefault(value, net)
            self.same_value[value].append(net)
            self.base_values.append((net, value))

    # Of the routed design's nets that carry a value, a new gate taps the one
    # with the strongest driver, since the tap adds a branch of wire to an
    # island (an INVxp33 went over its capacitance limit so).
    # A net driven by a size below 1 (xp33, xp5) is tapped through its
    # complement and a spare inverter where the complement's driver is
    # stronger.
    def strength(self, net):
        driver = self.base.drivers.get(net)
        if not driver:
            return 1.0
        match = re.search(r'x(p?)(\d+)', cell_key(self.base.netlist.cells[driver[0]][0]))
        if not match:
            return 1.0
        return float('0.' + match.group(2)) if match.group(1) else float(match.group(2))

    def strongest(self, value, nets=None):
        nets = nets if nets is not None else self.same_value[value]
        return max(nets, key=lambda net: (self.strength(net), net == self.by_value.get(value)))

    def new_net(self):
        self.new_nets += 1
        return 'eco_net_%d' % self.new_nets

    def location(self, net):
        """Centre of the cells of the routed design on a net."""
        model = self.base
        places = []
        for instance, _, _ in model.loads.get(net, []) + ([model.drivers[net]] if net in model.drivers else []):
            if instance in self.positions:
                places.append(self.positions[instance])
        if not places:
            return None
        return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))

    def take_spare(self, spare_type, near):
        candidates = self.spares.get(spare_type, [])
        if not candidates:
            raise SystemExit('no free spare of type %s left' % spare_type)
        if near is None:
            near = (candidates[0][1], candidates[0][2])
        best = min(range(len(candidates)),
                   key=lambda index: abs(candidates[index][1] - near[0]) + abs(candidates[index][2] - near[1]))
        return candidates.pop(best)

    def resolve(self, net, near):
        """A net of the routed design, old or new, carrying a patched net's values."""
        net = self.patched.netlist.resolve(net)
        if net in self.resolved:
            return self.resolved[net]
        value = self.patched.value(net)
        if value == 0 or value == MASK:
            raise SystemExit('patched net %s is constant; not supported' % net)
        matches = [item for item in self.same_value.get(value, [])
                   if self.base.support(item) == self.patched.support(net)]
        if matches:
            chosen = self.strongest(value, matches)
            complement = ~value & MASK
            opposite = [item for item in self.same_value.get(complement, [])
                        if self.base.support(item) == self.patched.support(net)]
            if self.strength(chosen) < 1 and opposite and self.strength(self.strongest(complement, opposite)) >= 1:
                chosen = self.build('INVx1', [self.strongest(complement, opposite)], near)
            self.resolved[net] = chosen
            return self.resolved[net]
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise SystemExit('patched net %s has no driver and no match' % net)
        instance, pin, _ = driver
        cell, pins = self.patched.netlist.cells[instance]
        if is_register(cell):
            output = self.new_register(instance, near)
            result = output if pin.startswith('QN') else self.build('INVx1', [output], near)
            self.resolved[net] = result
            return result
        function = self.patched.functions[cell_key(cell)][pin]
        tree = parse_function(function)
        names = sorted(variables(tree))
        arguments = [self.resolve(pins[name][0], near) for name in names]
        places = [self.location(argument) for argument in arguments]
        places = [place for place in places if place] or [near]
        places = [place for place in places if place]
        here = (sum(place[0] for place in places) / len(places),
                sum(place[1] for place in places) / len(places)) if places else None
        if len(names) > 3:
            # Wider cells (AO32, OA211 and the like) are built from their
            # function's own and-or tree, two inputs a gate.
            result = self.map_tree(tree, dict(zip(names, arguments)), here)
        else:
            table = truth_table(lambda values: evaluate(tree, {name: values[index]
                                                               for index, name in enumerate(names)}),
                                len(names))
            result = self.cover(table, arguments, here)
        self.resolved[net] = result
        self.by_value[value] = result
        return result

    def map_tree(self, tree, nets, near):
        kind = tree[0]
        if kind == 'var':
            return nets[tree[1]]
        if kind == 'const':
            raise SystemExit('a constant in the new logic is not supported')
        if kind == 'not':
            inner = tree[1]
            if inner[0] in ('and', 'or'):
                gate = 'NAND2x1' if inner[0] == 'and' else 'NOR2x1'
                return self.build(gate, [self.map_tree(inner[1], nets, near),
                                         self.map_tree(inner[2], nets, near)], near)
            return self.build('INVx1', [self.map_tree(inner, nets, near)], near)
        gate = {'and': 'AND2x2', 'or': 'OR2x2', 'xor': 'XOR2x1'}[kind]
        return self.build(gate, [self.map_tree(tree[1], nets, near), self.map_tree(tree[2], nets, near)], near)

    def cover(self, table, arguments, near):
        """A net with the given truth table over the argument nets."""
        count = len(arguments)
        full = (1 << (1 << count)) - 1
        if count <= 3:
            plan = Mapper(count).search(table)
            if plan is not None:
                return self.realise(plan, arguments, near)
        if count == 0 or table in (0, full):
            raise SystemExit('a constant in the new logic is not supported')
        # Shannon expansion on the first argument
        rows = 1 << (count - 1)
        low = high = 0
        for row in range(rows):
            if (table >> (row << 1)) & 1:
                low |= 1 << row
            if (table >> ((row << 1) | 1)) & 1:
                high |= 1 << row
        select = arguments[0]
        rest = arguments[1:]
        ones = (1 << rows) - 1
        if low == high:
            return self.cover(low, rest, near)
        if low == 0:
            return self.build('AND2x2', [select, self.cover(high, rest, near)], near)
        if high == ones:
            return self.build('OR2x2', [select, self.cover(low, rest, near)], near)
        inverse = self.build('INVx1', [select], near)
        if high == 0:
            return self.build('AND2x2', [inverse, self.cover(low, rest, near)], near)
        if low == ones:
            return self.build('OR2x2', [inverse, self.cover(high, rest, near)], near)
        return self.mux(select, self.cover(high, rest, near), self.cover(low, rest, near), near)

    # A 2:1 mux is an AO22 with an inverter on the select, or three NAND2 or
    # two AND2 and an OR2 with it; the one whose spares lie nearest is taken,
    # since an island holds a single AO22.
    MUX_RECIPES = (('AO22x1',), ('NAND2x1', 'NAND2x1', 'NAND2x1'), ('AND2x2', 'AND2x2', 'OR2x2'))

    def recipe_distance(self, recipe, near):
        if near is None:
            return 0
        used = defaultdict(int)
        total = 0
        for spare_type in recipe:
            places = sorted(abs(x - near[0]) + abs(y - near[1]) for _, x, y in self.spares.get(spare_type, []))
            if used[spare_type] >= len(places):
                return float('inf')
            total += places[used[spare_type]]
            used[spare_type] += 1
        return total / len(recipe)

    def mux(self, select, when_high, when_low, near):
        inverse = self.build('INVx1', [select], near)
        recipe = min(self.MUX_RECIPES, key=lambda item: self.recipe_distance(item, near))
        if recipe[0] == 'AO22x1':
            return self.build('AO22x1', [select, when_high, inverse, when_low], near)
        if recipe[0] == 'NAND2x1':
            first = self.build('NAND2x1', [select, when_high], near)
            second = self.build('NAND2x1', [inverse, when_low], near)
            return self.build('NAND2x1', [first, second], near)
        first = self.build('AND2x2', [select, when_high], near)
        second = self.build('AND2x2', [inverse, when_low], near)
        return self.build('OR2x2', [first, second], near)

    def realise(self, plan, arguments, near):
        if plan[0] == 'input':
            return arguments[plan[1]]
        spare_type, children = plan
        inputs = [self.realise(child, arguments, near) for child in children]
        return self.build(spare_type, inputs, near)

    # Equivalent forms of each gate from other spare types, for when the
    # type asked for is used up nearby; an island holds only one or two of
    # each.
    ALTERNATIVES = {
        'AND2x2': (('NAND2x1', 'INVx1'), ('INVx1', 'INVx1', 'NOR2x1')),
        'OR2x2': (('NOR2x1', 'INVx1'), ('INVx1', 'INVx1', 'NAND2x1')),
        'NAND2x1': (('AND2x2', 'INVx1'),),
        'NOR2x1': (('OR2x2', 'INVx1'),),
        'BUFx2': (('INVx1', 'INVx1'),),
    }

    def build(self, spare_type, inputs, near):
        key = (spare_type, tuple(inputs))
        if key in self.built:
            return self.built[key]
        place = self.input_place(inputs) or near
        alternatives = self.ALTERNATIVES.get(spare_type, ())
        if place is not None and alternatives:
            own = self.recipe_distance((spare_type,), place)
            best = min(alternatives, key=lambda recipe: self.recipe_distance(recipe, place))
            if self.recipe_distance(best, place) + 5000 < own:
                result = self.build_form(spare_type, best, inputs, near)
                self.built[key] = result
                return result
        return self.build_one(spare_type, inputs, near)

    def tap(self, net):
        complement = ~self.base.value(net) & MASK
        opposite = [item for item in self.same_value.get(complement, [])
                    if self.base.support(item) == self.base.support(net)]
        if opposite and self.strength(self.strongest(complement, opposite)) >= 1:
            return self.build_one('INVx1', [self.strongest(complement, opposite)], None, tap=True)
        place = self.positions.get(self.base.drivers[net][0])
        if place is not None and self.recipe_distance(('INVx1', 'INVx1'), place) + 20000 < \
                self.recipe_distance(('BUFx2',), place):
            first = self.build_one('INVx1', [net], place, tap=True)
            return self.build_one('INVx1', [first], place, tap=True)
        return self.build_one('BUFx2', [net], place, tap=True)

    def input_place(self, inputs):
        drivers = [self.positions[self.base.drivers[net][0]] for net in inputs
                   if net in self.base.drivers and self.base.drivers[net][0] in self.positions]
        if not drivers:
            return None
        return (sum(place[0] for place in drivers) / len(drivers), sum(place[1] for place in drivers) / len(drivers))

    def build_form(self, spare_type, recipe, inputs, near):
        first, second = inputs[0], inputs[-1]
        if recipe == ('NAND2x1', 'INVx1'):
            return self.build_one('INVx1', [self.build_one('NAND2x1', inputs, near)], near)
        if recipe == ('NOR2x1', 'INVx1'):
            return self.build_one('INVx1', [self.build_one('NOR2x1', inputs, near)], near)
        if recipe == ('AND2x2', 'INVx1'):
            return self.build_one('INVx1', [self.build_one('AND2x2', inputs, near)], near)
        if recipe == ('OR2x2', 'INVx1'):
            return self.build_one('INVx1', [self.build_one('OR2x2', inputs, near)], near)
        if recipe == ('INVx1', 'INVx1', 'NOR2x1'):
            return self.build_one('NOR2x1', [self.build_one('INVx1', [first], near),
                                             self.build_one('INVx1', [second], near)], near)
        if recipe == ('INVx1', 'INVx1', 'NAND2x1'):
            return self.build_one('NAND2x1', [self.build_one('INVx1', [first], near),
                                              self.build_one('INVx1', [second], near)], near)
        if recipe == ('INVx1', 'INVx1'):
            return self.build_one('INVx1', [self.build_one('INVx1', [first], near)], near)
        raise SystemExit('no form %s for %s' % (recipe, spare_type))

    def build_one(self, spare_type, inputs, near, tap=False):
        # A routed net of a driver below size 1 feeds new gates through one
        # spare buffer beside that driver, so that it gains a single short
        # branch (two branches to islands 40 um apart broke the slew limit).
        if not tap:
            inputs = [self.tap(net) if net in self.base.drivers and self.strength(net) < 1 else net
                      for net in inputs]
        key = (spare_type, tuple(inputs))
        if key in self.built:
            return self.built[key]
        # The inverse of an inverter's output is its input.
        if spare_type == 'INVx1' and not tap:
            for (other_type, other_inputs), output in self.built.items():
                if other_type == 'INVx1' and output == inputs[0]:
                    return other_inputs[0]
        # A gate that reads a net of the routed design stands by that net's
        # driver, so that the net gains a short branch and little load.
        drivers = [self.positions[self.base.drivers[net][0]] for net in inputs
                   if net in self.base.drivers and self.base.drivers[net][0] in self.positions]
        if drivers:
            near = (sum(place[0] for place in drivers) / len(drivers),
                    sum(place[1] for place in drivers) / len(drivers))
        instance, x, y = self.take_spare(spare_type, near)
        output_pin, input_pins, _ = SPARE_TYPES[spare_type]
        output = self.new_net()
        connections = dict(zip(input_pins, inputs))
        self.gates.append((instance, spare_type, connections, output_pin, output))
        self.positions[instance] = (x, y)
        self.built[key] = output
        return output

    # -----------------------------------------------------------------------
    # Rectification by rewiring
    # -----------------------------------------------------------------------
    # A changed point is first mended in the routed design's own logic: going
    # back from the point through gates that feed nothing else, one input pin
    # of one gate is moved to a net that gives the patched function. The net
    # is an existing one where one fits on every pattern that the pin
    # decides, or else is built from the patched netlist.
    MIN_CARE = 256

    def base_gate(self, instance, pin, forced):
        model = self.base
        cell, pins = model.netlist.cells[instance]
        outputs = [name for name in pins if model.pin_direction(cell, name) == 'output']
        if len(outputs) != 1 or is_register(cell) or cell in model.netlist.macros or is_clock_gate(cell):
            return None
        function = self.patched.functions.get(cell_key(cell), {}).get(outputs[0])
        if function is None:
            return None
        tree = parse_function(function)
        values = {}
        for name in variables(tree):
            if name == pin:
                values[name] = forced
            else:
                values[name] = model.value(pins[name][0]) if pins.get(name) else 0
        return evaluate(tree, values)

    # A net of the routed design stands for a patched one only when its
    # values agree and it reads nothing that the patched function does not:
    # a net that equalled ~enable_held on every pattern but also read a
    # rare term of the store-full check failed the equivalence proof.
    def find_base(self, required, care, allowed=None):
        for net, value in self.base_values:
            if not (value ^ required) & care and (allowed is None or self.base.support(net) <= allowed):
                return net
        return None

    def cone(self, net, limit=4000):
        model = self.patched
        seen = []
        queue = [model.netlist.resolve(net)]
        marked = set(queue)
        while queue and len(seen) < limit:
            current = queue.pop(0)
            if current in model.clock_nets:
                continue
            seen.append(current)
            driver = model.drivers.get(current)
            if not driver:
                continue
            cell, pins = model.netlist.cells[driver[0]]
            if is_register(cell) or cell in model.netlist.macros:
                continue
            for name, nets in pins.items():
                if name == driver[1]:
                    continue
                for item in nets:
                    item = model.netlist.resolve(item)
                    if item not in marked:
                        marked.add(item)
                        queue.append(item)
        return seen

    def trial_cost(self, net, near):
        saved = (copy.deepcopy(self.spares), list(self.gates), list(self.registers), dict(self.resolved),
                 dict(self.by_value), dict(self.built), self.new_nets, dict(self.positions))
        try:
            self.resolve(net, near)
            cost = len(self.gates) - len(saved[1]) + 4 * (len(self.registers) - len(saved[2]))
        except SystemExit:
            cost = None
        (self.spares, self.gates, self.registers, self.resolved, self.by_value, self.built,
         self.new_nets, self.positions) = saved
        return cost

    def rectify(self, consumer, old_net, target, near, depth_limit=5):
        model = self.base
        wanted = self.patched.value(target)
        self.allowed = self.patched.support(target) | self.base.support(old_net)
        candidates = [(net, self.patched.value(net)) for net in self.cone(target)]
        frontier = [(consumer, old_net, wanted, MASK, 0)]
        options = []
        while frontier:
            consumer, net, required, care, depth = frontier.pop(0)
            if bin(care).count('1') < self.MIN_CARE:
                continue
            match = self.find_base(required, care, self.allowed)
            if match is not None:
                return [(consumer, net, match)], 0
            for candidate, value in candidates:
                if not (value ^ required) & care:
                    options.append((consumer, net, candidate, None))
                    break
            self.mux_options(consumer, net, required, care, candidates, options)
            loads = model.loads.get(net, [])
            driver = model.drivers.get(net)
            if depth >= depth_limit or len(loads) != 1 or driver is None or net in model.netlist.ports:
                continue
            instance = driver[0]
            cell, pins = model.netlist.cells[instance]
            for pin, nets in pins.items():
                if pin == driver[1] or model.pin_direction(cell, pin) == 'output' or not nets:
                    continue
                low = self.base_gate(instance, pin, 0)
                high = self.base_gate(instance, pin, MASK)
                if low is None:
                    break
                sensitive = (low ^ high) & care
                if (low ^ required) & care & ~sensitive:
                    continue
                frontier.append(((instance, pin), model.netlist.resolve(nets[0]),
                                 (required ^ low) & sensitive, sensitive, depth + 1))
        best = None
        for consumer, net, candidate, select in options:
            if select is None:
                cost = self.trial_cost(candidate, near)
            else:
                cost = self.trial_mux_cost(net, select, candidate, near)
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, consumer, net, candidate, select)
        if best is None:
            return None, None
        cost, consumer, net, candidate, select = best
        if select is None:
            return [(consumer, net, self.resolve(candidate, near))], cost
        return [(consumer, net, self.build_mux(net, select, candidate, near))], cost

    # The patched function at a pin can often be had as a 2:1 mux of the
    # pin's own net and one other, under a select that covers every pattern
    # where the two differ.
    def mux_options(self, consumer, net, required, care, candidates, options, tries=6):
        old = self.base.value(net)
        differ = (required ^ old) & care
        if not differ:
            return
        selects = []
        for name, value in self.base_values:
            if self.base.support(name) - self.allowed:
                continue
            for polarity, effective in ((1, value), (0, ~value & MASK)):
                if not differ & ~effective:
                    selects.append((bin(effective & care).count('1'), name, polarity, effective))
        # Selects from the patched netlist, built once and shared
        for name, value in candidates:
            for polarity, effective in ((1, value), (0, ~value & MASK)):
                if not differ & ~effective:
                    selects.append((bin(effective & care).count('1'), ('patched', name), polarity, effective))
        selects.sort(key=lambda item: (item[0], isinstance(item[1], tuple)))
        # Data nets for a select made of two nets: the new registers' outputs
        registers = [(net, value) for net, value in candidates
                     if self.patched.drivers.get(net) and is_register(self.patched.netlist.cells[
                         self.patched.drivers[net][0]][0]) and not self.base.netlist.cells.get(
                         self.patched.drivers[net][0])]
        pairs = []
        for _, name, polarity, effective in [item for item in selects if not isinstance(item[1], tuple)][:tries]:
            first = effective & care
            for other, value in self.base_values:
                if self.base.support(other) - self.allowed:
                    continue
                for other_polarity, other_effective in ((1, value), (0, ~value & MASK)):
                    chosen = first & other_effective
                    if differ & ~chosen or bin(chosen).count('1') < self.MIN_CARE:
                        continue
                    for candidate, data in registers:
                        for inverted, data_value in ((False, data), (True, ~data & MASK)):
                            if not (data_value ^ required) & chosen:
                                pairs.append((bin(chosen).count('1'), (name, polarity), (other, other_polarity),
                                              candidate, inverted))
        pairs.sort()
        for _, first, second, candidate, inverted in pairs[:tries]:
            options.append((consumer, net, ('inverted patched' if inverted else 'patched', candidate),
                            ('pair', first, second)))
        for _, name, polarity, effective in selects[:tries]:
            chosen = effective & care
            if bin(chosen).count('1') < self.MIN_CARE:
                continue
            match = self.find_base(required, chosen, self.allowed)
            if match is not None:
                options.append((consumer, net, ('base', match), (name, polarity)))
                continue
            match = self.find_base(~required & MASK, chosen, self.allowed)
            if match is not None:
                options.append((consumer, net, ('inverted base', match), (name, polarity)))
            for candidate, value in candidates:
                if not (value ^ required) & chosen:
                    options.append((consumer, net, ('patched', candidate), (name, polarity)))
                    break
                if not (~value ^ required) & chosen & MASK:
                    options.append((consumer, net, ('inverted patched', candidate), (name, polarity)))
                    break

    def data_net(self, candidate, near):
        kind, name = candidate
        net = name if kind.endswith('base') else self.resolve(name, near)
        if kind.startswith('inverted'):
            net = self.build('INVx1', [net], near)
        return net

    def build_mux(self, net, select, candidate, near):
        data = self.data_net(candidate, near)
        if select[0] == 'pair':
            inputs = []
            for name, polarity in select[1:]:
                inputs.append(name if polarity else self.build('INVx1', [name], near))
            name = self.build('AND2x2', inputs, near)
            polarity = 1
        else:
            name, polarity = select
            if isinstance(name, tuple):
                name = self.resolve(name[1], near)
        if polarity:
            return self.mux(name, data, net, near)
        return self.mux(name, net, data, near)

    def trial_mux_cost(self, net, select, candidate, near):
        saved = (copy.deepcopy(self.spares), list(self.gates), list(self.registers), dict(self.resolved),
                 dict(self.by_value), dict(self.built), self.new_nets, dict(self.positions))
        try:
            self.build_mux(net, select, candidate, near)
            cost = len(self.gates) - len(saved[1]) + 4 * (len(self.registers) - len(saved[2]))
        except SystemExit:
            cost = None
        (self.spares, self.gates, self.registers, self.resolved, self.by_value, self.built,
         self.new_nets, self.positions) = saved
        return cost

    def new_register(self, instance, near):
        # The flop stands by the logic that feeds it, since the path into it
        # is the stage's own and the path out of it reaches a mux of the
        # routed design. Its net is known before its data cone, which may
        # loop back.
        cell, pins = self.patched.netlist.cells[instance]
        # The flop's output net takes the register's name, by which the
        # equivalence check pairs a renamed register. The name is a plain
        # bus bit: with escaped brackets the netlist writer gave the driver
        # and the loads two different names.
        output = instance.split('$')[0].replace('\\', '')
        self.resolved[self.patched.netlist.resolve(pins['QN'][0])] = output
        data = self.resolve(pins['D'][0], near)
        source = self.net_driver_place(data) or near
        flop, x, y = self.take_spare('DFFHQNx1', source)
        self.positions[flop] = (x, y)
        clock = self.clock_source(self.patched.netlist.resolve(pins['CLK'][0]))
        self.registers.append((flop, instance, data, output, clock))
        return output

    def net_driver_place(self, net):
        if net in self.base.drivers:
            return self.positions.get(self.base.drivers[net][0])
        for instance, _, _, _, output in self.gates:
            if output == net:
                return self.positions.get(instance)
        for flop, _, _, output, _ in self.registers:
            if output == net:
                return self.positions.get(flop)
        return None

    # -----------------------------------------------------------------------
    # Joint placement
    # -----------------------------------------------------------------------
    # Spares are first taken as each gate is built, near its inputs alone.
    # Once the whole patch is known, each gate and flop is moved in turn to
    # the free spare of its type nearest to the centre of every pin that it
    # connects, the routed design's and the other new cells', a few times
    # over, so that the patch gathers round the points that it changes.
    def place_jointly(self, edits, rounds=4):
        cells = [('gate', index) for index in range(len(self.gates))] + \
                [('register', index) for index in range(len(self.registers))]

        def name_of(cell):
            kind, index = cell
            return self.gates[index][0] if kind == 'gate' else self.registers[index][0]

        def nets_of(cell):
            kind, index = cell
            if kind == 'gate':
                instance, spare_type, connections, output_pin, output = self.gates[index]
                return list(connections.values()) + [output]
            flop, register, data, output, clock = self.registers[index]
            return [data, output]

        def pin_places(net, exclude):
            places = []
            if net in self.base.drivers and self.base.drivers[net][0] in self.positions:
                places.append(self.positions[self.base.drivers[net][0]])
            for instance, _, _ in self.base.loads.get(net, []):
                if instance in self.positions and len(places) < 8:
                    places.append(self.positions[instance])
            for cell in cells:
                if cell != exclude and net in nets_of(cell):
                    places.append(self.positions[name_of(cell)])
            for edit in edits:
                if edit[0] == 'sink' and edit[3] == net and edit[1][0] in self.positions:
                    places.append(self.positions[edit[1][0]])
            return places

        for _ in range(rounds):
            for cell in cells:
                places = []
                for net in nets_of(cell):
                    places.extend(pin_places(net, cell))
                if not places:
                    continue
                centre = (sum(place[0] for place in places) / len(places),
                          sum(place[1] for place in places) / len(places))
                kind, index = cell
                old = name_of(cell)
                spare_type = self.gates[index][1] if kind == 'gate' else 'DFFHQNx1'
                here = self.positions[old]
                self.spares[spare_type].append((old, here[0], here[1]))
                instance, x, y = self.take_spare(spare_type, centre)
                self.positions[instance] = (x, y)
                if kind == 'gate':
                    entry = self.gates[index]
                    self.gates[index] = (instance,) + tuple(entry[1:])
                else:
                    entry = self.registers[index]
                    self.registers[index] = (instance,) + tuple(entry[1:])

    # -----------------------------------------------------------------------
    # Repeaters
    # -----------------------------------------------------------------------
    # A new net whose load lies more than REACH away from its driver gets
    # spare buffers along the way, one for each REACH, since a spare gate of
    # size 1 on a long wire breaks the slew limit (an INVx1 on about 100 um
    # gave 0.69 ns at SS). Where the buffers run out, two inverters serve.
    REACH = 60000

    def repeat_long_nets(self, edits):
        loads = defaultdict(list)
        for index, (instance, spare_type, connections, output_pin, output) in enumerate(self.gates):
            for pin, net in connections.items():
                loads[net].append(('gate', index, pin, self.positions.get(instance)))
        for index, (flop, register, data, output, clock) in enumerate(self.registers):
            loads[data].append(('register', index, 'D', self.positions.get(flop)))
        for index, edit in enumerate(edits):
            if edit[0] == 'sink':
                loads[edit[3]].append(('edit', index, None, self.positions.get(edit[1][0])))
        added = 0
        new_nets = {output for _, _, _, _, output in self.gates} | {output for _, _, _, output, _ in self.registers}
        for net, sinks in list(loads.items()):
            if net not in new_nets:
                continue
            start = self.net_driver_place(net)
            if start is None:
                continue
            for kind, index, pin, place in sinks:
                if place is None:
                    continue
                distance = abs(place[0] - start[0]) + abs(place[1] - start[1])
                steps = int(distance // self.REACH)
                current = net
                for step in range(1, steps + 1):
                    fraction = step / (steps + 1)
                    point = (start[0] + (place[0] - start[0]) * fraction,
                             start[1] + (place[1] - start[1]) * fraction)
                    # A buffer, or else two inverters, near the point; none
                    # where the nearest lie further off than half a reach.
                    repeater = min((('BUFx2',), ('INVx1', 'INVx1')),
                                   key=lambda recipe: self.recipe_distance(recipe, point))
                    if self.recipe_distance(repeater, point) > self.REACH / 2:
                        break
                    for spare_type in repeater:
                        instance, x, y = self.take_spare(spare_type, point)
                        output = self.new_net()
                        self.gates.append((instance, spare_type, {'A': current}, 'Y', output))
                        self.positions[instance] = (x, y)
                        current = output
                        added += 1
                if current == net:
                    continue
                if kind == 'gate':
                    entry = self.gates[index]
                    entry[2][pin] = current
                elif kind == 'register':
                    flop, register, data, output, clock = self.registers[index]
                    self.registers[index] = (flop, register, current, output, clock)
                else:
                    edit = edits[index]
                    edits[index] = (edit[0], edit[1], edit[2], current)
        return added

    def clock_source(self, net):
        """Clock gate instance (or port) that a patched clock net comes from."""
        model = self.patched
        seen = 0
        while net in model.drivers and seen < 50:
            instance, pin, _ = model.drivers[net]
            cell, pins = model.netlist.cells[instance]
            if is_clock_gate(cell):
                return ('gate', instance)
            net = model.netlist.resolve(pins[[name for name in pins if name != pin][0]][0])
            seen += 1
        return ('port', net)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def read_positions(path):
    positions = {}
    text = open(path).read()
    start = text.find('\nCOMPONENTS')
    end = text.find('END COMPONENTS', start)
    for match in re.finditer(r'\n\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             text[start:end]):
        positions[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return positions


def read_macro_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
                match = re.search(r'DIRECTION\s+(\w+)', pin_body)
                name = re.sub(r'\[\d+\]$', '', pin)
                pins[name] = (match.group(1).lower() if match else 'input')
            macros[macro] = pins
    return macros


def derive(arguments, base, patched, changed, base_points, patched_points, spares, positions, exact):
    base_netlist = base.netlist
    patch = Patch(base, patched, spares, positions, arguments.prefix)
    edits = []
    rectified = []
    for key in changed:
        where = patched_points[key]
        target = point_net(patched, key, where)
        if key[0] == 'port':
            port = key[1]
            net = base_netlist.resolve(port)
            driver = base.drivers.get(net)
            # A port buffer stays; its input takes the change.
            if driver and cell_key(base_netlist.cells[driver[0]][0]).startswith('BUF'):
                sink = (driver[0], 'A')
                old = base_netlist.resolve(base_netlist.cells[driver[0]][1]['A'][0])
                near = positions.get(driver[0])
                new = patch.resolve(target, near)
                edits.append(('sink', sink, old, new))
            else:
                near = positions.get(driver[0]) if driver else None
                new = patch.resolve(target, near)
                edits.append(('port', port, net, new))
        else:
            instance, pin, index = base_points[key]
            old = point_net(base, key, base_points[key])
            near = positions.get(instance)
            rewired, cost = (None, None) if key in exact else patch.rectify((instance, pin), old, target, near)
            if rewired is not None:
                rectified.append((key, cost, len(rewired)))
                for consumer, net, new in rewired:
                    edits.append(('sink', consumer, net, new))
            else:
                new = patch.resolve(target, near)
                edits.append(('sink', (instance, pin), old, new))
        patch.point_edits[key] = len(edits)

    patch.place_jointly(edits)
    patch.REACH = arguments.reach * 1000
    repeaters = patch.repeat_long_nets(edits)
    return patch, edits, rectified, repeaters


class EditedNetlist:
    """The routed netlist with a patch's connections made."""

    def __init__(self, netlist, patch, edits):
        self.ports = netlist.ports
        self.macros = netlist.macros
        self.aliases = dict(netlist.aliases)
        self.cells = dict(netlist.cells)
        for instance, spare_type, connections, output_pin, output in patch.gates:
            cell = self.cells[instance][0]
            self.cells[instance] = (cell, dict({pin: [net] for pin, net in connections.items()},
                                               **{output_pin: [output]}))
        for flop, register, data, output, clock in patch.registers:
            cell, pins = self.cells[flop]
            self.cells[flop] = (cell, dict(pins, D=[data], QN=[output]))
        for edit in edits:
            if edit[0] == 'sink':
                (instance, pin), old, new = edit[1], edit[2], edit[3]
                cell, pins = self.cells[instance]
                self.cells[instance] = (cell, dict(pins, **{pin: [new]}))
            else:
                self.aliases[edit[1]] = edit[3]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def verify(arguments, library, macros, base_netlist, patched_netlist, patch, edits, changed,
           base_points, patched_points, seeds=(7, 101, 202, 303)):
    edited = EditedNetlist(base_netlist, patch, edits)
    failing = set()
    saved = SEED[0]
    for seed in seeds:
        SEED[0] = seed
        sources = {}
        for flop, register, data, output, clock in patch.registers:
            sources[('register', flop)] = random_word(('register', register))
        model = Model(edited, library, sources, arguments.clock)
        reference = Model(patched_netlist, library, sources, arguments.clock)
        for key in changed:
            if key[0] == 'port':
                mine = model.value(edited.resolve(key[1]))
            else:
                instance, pin, index = base_points[key]
                mine = model.value(edited.cells[instance][1][pin][index])
            if mine != reference.value(point_net(reference, key, patched_points[key])):
                failing.add(key)
        for flop, register, data, output, clock in patch.registers:
            cell, pins = patched_netlist.cells[register]
            if model.value(data) != reference.value(pins['D'][0]):
                raise SystemExit('the data of spare flop %s differs from %s' % (flop, register))
    SEED[0] = saved
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='routed netlist')
    parser.add_argument('--base-def', required=True, help='routed DEF, for places')
    parser.add_argument('--patched', required=True, help='netlist of the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-lef', nargs='*', default=[])
    parser.add_argument('--clock', nargs='+', default=['clk'])
    parser.add_argument('--prefix', default='spare')
    parser.add_argument('--ignore-ports', nargs='*', default=['scan_out*'],
                        help='outputs that the layout adds or rewires')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--reach', type=float, default=60.0,
                        help='longest new wire without a repeater, um')
    parser.add_argument('--out', required=True, help='connection edits for the ECO stage')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    SEED[0] = arguments.seed
    random.seed(arguments.seed)
    library = read_liberty(arguments.liberty)
    macros = read_macro_pins(arguments.macro_lef)
    base_netlist = Netlist(arguments.base, macros)
    patched_netlist = Netlist(arguments.patched, macros)
    sources = {}
    base = Model(base_netlist, library, sources, arguments.clock)
    patched = Model(patched_netlist, library, sources, arguments.clock)

    # Changed points. Changes that random values reach only rarely (a
    # refused insert at the reply stage, say) show on few patterns. Three
    # blocks of patterns are then taken again from those that showed a
    # change, each source flipped with a probability of 1/16, every value is
    # worked out anew, and the points are compared again, until no new one
    # shows.
    base_points = observation_points(base)
    patched_points = observation_points(patched)
    new_registers = [key[1] for key in patched_points if key[0] == 'register' and key not in base_points]
    for key in patched_points:
        if key not in base_points and key[0] != 'register':
            raise SystemExit('point %s of the patched netlist is missing from the routed one' % (key,))
    compared = [key for key in sorted(patched_points, key=str) if key in base_points and not (
        key[0] == 'port' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_ports))]

    def differences():
        found = {}
        for key in compared:
            differ = patched.value(point_net(patched, key, patched_points[key])) ^ \
                base.value(point_net(base, key, base_points[key]))
            if differ:
                found[key] = differ
        return found

    found = differences()
    for round_number in range(3):
        seen = set()
        for key, differ in found.items():
            index = 0
            taken = 0
            while differ and taken < 8:
                if differ & 1:
                    seen.add(index)
                    taken += 1
                differ >>= 1
                index += 1
        if not seen:
            break
        focus(sources, sorted(seen))
        base.values.clear()
        patched.values.clear()
        again = differences()
        if set(again) == set(found):
            found = again
            break
        found = again
    changed = sorted(found, key=str)

    removed = [key for key in base_points if key not in patched_points and key[0] == 'register'
               and not key[1].startswith(arguments.prefix)]

    # Free spares by type
    positions = read_positions(arguments.base_def)
    spares = defaultdict(list)
    for instance, (cell, pins) in base_netlist.cells.items():
        if not instance.startswith(arguments.prefix + '_'):
            continue
        key = cell_key(cell)
        if key.startswith('TIE'):
            continue
        outputs = [nets for pin, nets in pins.items() if base.pin_direction(cell, pin) == 'output']
        used = any(base.loads.get(base_netlist.resolve(net)) for nets in outputs for net in nets)
        if not used and instance in positions:
            spares[key].append((instance, positions[instance][0], positions[instance][1]))

    # The patch is derived, then checked on fresh patterns of other seeds. A
    # point whose mended pin or chosen net fails there is derived again
    # from the patched netlist alone, and a point that still fails stops
    # the derivation.
    exact = set()
    for attempt in range(3):
        patch, edits, rectified, repeaters = derive(arguments, base, patched, changed, base_points,
                                                    patched_points, copy.deepcopy(spares), dict(positions),
                                                    exact)
        failing = verify(arguments, library, macros, base_netlist, patched_netlist, patch, edits,
                         changed, base_points, patched_points)
        if not failing:
            break
        if failing <= exact:
            raise SystemExit('the patch differs from the patched netlist at %s' % sorted(failing, key=str)[:4])
        exact |= failing
    else:
        raise SystemExit('the patch still differs from the patched netlist after three attempts')

    # Tie cells left with no load once their sinks move
    moved_from = defaultdict(int)
    for edit in edits:
        moved_from[edit[2]] += 1
    freed = []
    for net, count in moved_from.items():
        driver = base.drivers.get(net)
        if driver and cell_key(base_netlist.cells[driver[0]][0]).startswith('TIE') \
                and count >= len(base.loads.get(net, [])) + (1 if net in base_netlist.ports else 0):
            freed.append(driver[0])

    with open(arguments.out, 'w') as handle:
        handle.write('# Generated by scripts/eco_derive.py from %s and %s\n' % (arguments.base, arguments.patched))
        for instance, spare_type, connections, output_pin, output in patch.gates:
            handle.write('eco_gate {%s} {%s} {%s}\n' % (
                instance, output,
                ' '.join('%s %s' % (pin, tcl_word(net)) for pin, net in connections.items())))
        for flop, register, data, output, clock in patch.registers:
            handle.write('eco_register {%s} {%s} {%s} {%s %s} {%s}\n' % (
                flop, output, tcl_word(data), clock[0], clock[1], register))
        for kind, where, old, new in edits:
            if kind == 'sink':
                handle.write('eco_sink {%s} {%s} {%s} {%s}\n' % (where[0], where[1], old, new))
            else:
                handle.write('eco_port {%s} {%s} {%s}\n' % (where, old, new))
        for tie in freed:
            handle.write('eco_free_tie {%s}\n' % tie)

    with open(arguments.report, 'w') as handle:
        handle.write('changed points: %d\n' % len(changed))
        for key in changed:
            handle.write('  %s\n' % ' '.join(str(part) for part in key))
        handle.write('new registers: %d\n' % len(new_registers))
        for name in new_registers:
            handle.write('  %s\n' % name)
        handle.write('registers of the routed design gone from the patched one: %d\n' % len(removed))
        for key in removed[:20]:
            handle.write('  %s\n' % key[1])
        handle.write('points mended by moving one pin of the routed logic: %d\n' % len(rectified))
        for key, cost, count in rectified:
            handle.write('  %s (%d new gates)\n' % (' '.join(str(part) for part in key), cost))
        handle.write('spare gates used: %d\n' % len(patch.gates))
        for instance, spare_type, connections, output_pin, output in patch.gates:
            handle.write('  %-28s %-8s %s -> %s\n' % (instance, spare_type,
                                                     ' '.join('%s=%s' % item for item in connections.items()), output))
        handle.write('spare buffers and inverters among them, as repeaters on long new nets: %d\n' % repeaters)
        handle.write('spare flops used: %d\n' % len(patch.registers))
        for flop, register, data, output, clock in patch.registers:
            handle.write('  %-28s for %s, clock %s %s\n' % (flop, register, clock[0], clock[1]))
        handle.write('tie cells freed: %d\n' % len(freed))
    undriven = sorted({key[1] for key in sources if key[0] == 'undriven'})
    if undriven:
        raise SystemExit('%d nets read with no driver, such as %s' % (len(undriven), undriven[:5]))
    print('changed points %d, new registers %d, spare gates %d, spare flops %d, ties freed %d' % (
        len(changed), len(new_registers), len(patch.gates), len(patch.registers), len(freed)))
    if removed:
        print('registers gone from the patched netlist: %d' % len(removed))
    return 0


def tcl_word(net):
    return net.replace('{', '').replace('}', '')


if __name__ == '__main__':
    sys.exit(main())
