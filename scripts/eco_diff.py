#!/usr/bin/env python3
"""Netlist difference for a functional ECO"""

import argparse
import fnmatch
import hashlib
import re
import sys

import numpy as np

sys.setrecursionlimit(1000000)

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*(\w+)\s+(' + NAME + r')\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
REGISTER_SUFFIX = re.compile(r'\$_\w+_$')
BIT_INDEX = re.compile(r'\[(\d+)\]')

# Simulation words: uniform; strongly and mildly biased to 1 and to 0, so that long carries and wide ANDs occur;
# and words in which every register holds nearly the same value bit by bit, so that comparisons between
# registers come out true as often as false
WORDS_UNIFORM = 16
WORDS_STRONG = 8
WORDS_MILD = 4
WORDS_ALIKE = 24
WORDS = WORDS_UNIFORM + 2 * WORDS_STRONG + 2 * WORDS_MILD + WORDS_ALIKE
VECTORS = 64 * WORDS

# A net that is 1 (or 0) in fewer vectors than this is not matched with another net
MIN_ONES = 64


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip()
    return name


def register_key(name):
    """Register names carry the cell kind that synthesis chose (such as DFF_PP0 or DFFE_PP0P), which a change can alter"""
    return REGISTER_SUFFIX.sub('', name)


def random_words(key, count):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    return np.random.default_rng(seed).integers(0, 2**64, size=count, dtype=np.uint64)


# Bits shared by all registers in the words of alike values, by bit index
SHARED = [random_words(f'shared {index}', WORDS_ALIKE) for index in range(64)]


def leaf_words(key):
    """The same random values for the same leaf in both netlists"""
    def biased(tag, count, rounds, towards_one):
        words = random_words(f'{key} {tag} 0', count)
        for round_number in range(1, rounds):
            other = random_words(f'{key} {tag} {round_number}', count)
            words = words | other if towards_one else words & other
        return words
    uniform = random_words(key + ' uniform', WORDS_UNIFORM)
    strong_ones = biased('strong ones', WORDS_STRONG, 5, True)
    strong_zeros = biased('strong zeros', WORDS_STRONG, 5, False)
    mild_ones = biased('mild ones', WORDS_MILD, 2, True)
    mild_zeros = biased('mild zeros', WORDS_MILD, 2, False)
    index = BIT_INDEX.findall(key)
    shared = SHARED[int(index[-1]) % 64 if index else 0]
    flips = biased('flip', WORDS_ALIKE, 4, False)
    return np.concatenate([uniform, strong_ones, strong_zeros, mild_ones, mild_zeros, shared ^ flips])


def read_liberty(paths):
    """Pin directions, output functions and sequential cells of the libraries"""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            directions = {}
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                following = re.compile(r'\b(pin|bus)\s*\(').search(body, pin.end())
                pin_body = body[pin.end():following.start() if following else len(body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if direction:
                    directions.setdefault(pin.group(2), direction.group(1))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[pin.group(2)] = function.group(1)
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*\(', body)) \
                or name.startswith('RM_')
            cells[name] = (directions, functions, sequential)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over numpy words"""
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if expression.strip() == '0':
        return lambda pins: np.zeros(WORDS, dtype=np.uint64)
    if expression.strip() == '1':
        return lambda pins: np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
    code = compile(expression, text, 'eval')
    return lambda pins: eval(code, {}, pins)


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if high == '' else [f'{name}[{i}]' for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == 'input' else self.outputs).update(bits)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ('module', 'input', 'output', 'wire', 'inout'):
                continue
            if cell not in cells:
                raise SystemExit(f'eco diff: no library cell {cell} for {clean(name)}')
            directions, functions, sequential = cells[cell]
            name = clean(name)
            connections = {}
            for pin, value in PIN.findall(pins):
                value = value.strip()
                if value.startswith('{'):
                    bits = [clean(b) for b in re.findall(NAME + r"|1'b[01]", value[1:-1] + ' ')]
                    for index, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
                elif value:
                    connections[pin] = clean(value)
            self.instances[name] = (cell, connections, sequential)
            for pin, net in connections.items():
                if directions.get(pin.split('[')[0]) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cells = cells
        self.values = {}

    def add_instance(self, name, cell, connections, sequential):
        """A new cell of the change, so that the netlist can be simulated with it"""
        self.instances[name] = (cell, dict(connections), sequential)
        for pin, net in connections.items():
            if self.is_output(cell, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def connect(self, name, pin, net):
        """Connect an input pin of a cell to another net"""
        cell, connections, sequential = self.instances[name]
        old = connections.get(pin)
        if old is not None and (name, pin) in self.loads.get(old, []):
            self.loads[old].remove((name, pin))
        connections[pin] = net
        self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell, pin):
        return self.cells[cell][0].get(pin.split('[')[0]) == 'output'

    def value(self, net):
        """The net's words under the shared random leaf values"""
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            result = np.zeros(WORDS, dtype=np.uint64)
        elif net == "1'b1":
            result = np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
        elif net in self.inputs:
            result = leaf_words('port ' + net)
        elif net not in self.driver:
            result = np.zeros(WORDS, dtype=np.uint64)
        else:
            name, pin = self.driver[net]
            cell, connections, sequential = self.instances[name]
            if sequential:
                result = leaf_words(f'{register_key(name)} {pin}')
            else:
                function = FUNCTIONS[(cell, pin)]
                inputs = {p: self.value(n) for p, n in connections.items() if not self.is_output(cell, p)}
                result = function(inputs)
        self.values[net] = result
        return result

    def endpoints(self):
        """Every input pin of a sequential cell or macro, and every output port, with its words"""
        found = {}
        for name, (cell, connections, sequential) in self.instances.items():
            if not sequential:
                continue
            for pin, net in connections.items():
                if not self.is_output(cell, pin):
                    found[(register_key(name), pin)] = self.value(net).tobytes()
        for port in self.outputs:
            found[('port', port)] = self.value(port).tobytes()
        return found


FUNCTIONS = {}


def ones(words):
    return int(sum(bin(int(w)).count('1') for w in words))


def matchable(words):
    return MIN_ONES <= ones(words) <= VECTORS - MIN_ONES


BUFFER_KINDS = ('sg13g2_buf', 'sg13g2_dlygate4sd3', 'sg13g2_dlygate4sd1')
INVERTER_KINDS = ('sg13g2_inv',)


def cell_kind(cell):
    return cell.rsplit('_', 1)[0]


def smt_function(text, pins):
    """A Liberty function in SMT-LIB, with each pin replaced by the term that drives it"""
    import ast
    tree = ast.parse(text.replace('!', '~').replace('*', '&').replace('+', '|'), mode='eval').body

    def walk(node):
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return 'true' if node.value else 'false'
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f'(not {walk(node.operand)})'
        if isinstance(node, ast.BinOp):
            op = {ast.BitAnd: 'and', ast.BitOr: 'or', ast.BitXor: 'xor'}[type(node.op)]
            return f'({op} {walk(node.left)} {walk(node.right)})'
        raise SystemExit(f'eco diff: function not understood: {text}')
    return walk(tree)


class Smt:
    """Cones of nets of several netlists as SMT-LIB definitions over shared leaves (registers and ports)"""

    def __init__(self):
        self.lines = []
        self.leaves = set()
        self.names = {}

    def leaf(self, name):
        symbol = '|leaf ' + name.replace('|', '/') + '|'
        if symbol not in self.leaves:
            self.leaves.add(symbol)
            self.lines.append(f'(declare-const {symbol} Bool)')
        return symbol

    def term(self, netlist, tag, net):
        if net == "1'b0":
            return 'false'
        if net == "1'b1":
            return 'true'
        key = (tag, net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                stack.pop()
                continue
            if current in netlist.inputs:
                self.names[(tag, current)] = self.leaf('port ' + current)
                stack.pop()
                continue
            if current not in netlist.driver:
                self.names[(tag, current)] = 'false'
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, connections, sequential = netlist.instances[name]
            if sequential:
                self.names[(tag, current)] = self.leaf(f'{register_key(name)} {pin}')
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if not netlist.is_output(cell, p)}
            missing = [n for n in inputs.values() if (tag, n) not in self.names and n not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: ('false' if n == "1'b0" else 'true' if n == "1'b1" else self.names[(tag, n)])
                    for p, n in inputs.items()}
            symbol = f'|{tag} {len(self.names)}|'
            self.lines.append(f'(define-fun {symbol} () Bool {smt_function(netlist.cells[cell][1][pin], pins)})')
            self.names[(tag, current)] = symbol
            stack.pop()
        return self.names[key]

    def prove(self, left, right, timeout=60):
        """True when the two terms are equal for every value of the leaves, False when z3 finds them apart"""
        import subprocess
        text = '\n'.join(self.lines + [f'(assert (not (= {left} {right})))', '(check-sat)']) + '\n'
        result = subprocess.run(['z3', '-smt2', f'-T:{timeout}', '-in'], input=text, capture_output=True,
                                text=True)
        answer = result.stdout.strip().split('\n')[0] if result.stdout.strip() else ''
        if answer == 'unsat':
            return True
        if answer == 'sat':
            return False
        raise SystemExit(f'eco diff: z3 gave no answer ({answer or result.stderr.strip()[:200]})')


RESUB_CONE_LIMIT = 6000
RESUB_TRIES = 300


def cone_nets(netlist, net, limit=RESUB_CONE_LIMIT):
    """Nets of the combinational fan-in cone, nearest first"""
    order = [net]
    found = {net}
    position = 0
    while position < len(order) and len(order) < limit:
        current = order[position]
        position += 1
        if current not in netlist.driver:
            continue
        name, pin = netlist.driver[current]
        cell, connections, sequential = netlist.instances[name]
        if sequential:
            continue
        for p, n in sorted(connections.items()):
            if not netlist.is_output(cell, p) and n not in found and n in netlist.driver:
                found.add(n)
                order.append(n)
    return order


def resubstitute(change, copier, target, old, label, old_inverted=False):
    """A reference for a net of the changed netlist (target) made from the base net that the endpoint reads now
    (old, or its complement where old_inverted) and at most two nets of the target's cone, by one gate, when that
    is cheaper than copying the cone; each candidate is proved by z3 before it is taken"""
    source, base = copier.source, change.base
    f_new = source.value(target)
    f_old = ~base.value(old) if old_inverted else base.value(old)
    # The complement of the old net costs an inverter, unless the base has a net of that function
    extra = 1 if old_inverted else 0

    def old_reference():
        ref = change.reference_base(old)
        if not old_inverted:
            return ref
        # A new inverter on the old net, since a base net that only the vectors find equal to its complement
        # could be another function
        out = ['new', change.new_net()]
        change.add_cell(f'{change.tag}_resub_{len(change.cells)}_old', change.inverter, False, {'A': ref, 'Y': out})
        return out

    def old_term_of(smt):
        term = smt.term(base, 'b', old)
        return f'(not {term})' if old_inverted else term

    diff = f_new ^ f_old
    if not diff.any():
        # Equal on every vector, which a rare condition such as a write select can fake
        smt = Smt()
        if smt.prove(old_term_of(smt), smt.term(source, 'c', target)):
            return old_reference(), 0
        print(f'eco diff: {label}: equal to the net it reads now on the vectors but not in z3')

    # Gates that a copy of each net's cone would add
    unmatched = {}

    def gates(net):
        if net in unmatched:
            return unmatched[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in unmatched:
                stack.pop()
                continue
            if current in copier.refs or current in ("1'b0", "1'b1") or current in source.inputs \
                    or current not in source.driver:
                unmatched[current] = frozenset()
                stack.pop()
                continue
            name, pin = source.driver[current]
            cell, connections, sequential = source.instances[name]
            if sequential or (copier.reuse and source.value(current).tobytes() in change.by_value):
                unmatched[current] = frozenset()
                stack.pop()
                continue
            inputs = [n for p, n in connections.items() if not source.is_output(cell, p)]
            missing = [n for n in inputs if n not in unmatched]
            if missing:
                stack.extend(missing)
                continue
            unmatched[current] = frozenset([name]).union(*[unmatched[n] for n in inputs])
            stack.pop()
        return unmatched[net]

    full_cost = len(gates(target))
    nets = cone_nets(source, target)
    words = np.stack([source.value(n) for n in nets])
    costs = np.array([len(gates(n)) for n in nets])
    candidates = []

    def inside(m, lower, upper):
        return ~((m & ~upper) | (lower & ~m)).any(axis=-1)

    forms = [('xor', diff, diff)]
    if not (f_old & ~f_new).any():
        forms.append(('or', f_new & ~f_old, f_new))
    if not (f_new & ~f_old).any():
        forms.append(('and', f_new, f_new | ~f_old))
    both = np.concatenate([words, ~words])
    both_costs = np.concatenate([costs, costs + 1])
    # Nets that cost little to reach, for the operands of a second gate
    cheap = [int(i) for i in np.argsort(both_costs, kind='stable') if both_costs[i] <= 6][:800]
    cheap_words = both[cheap]
    for form, lower, upper in forms:
        for index in np.nonzero(inside(both, lower, upper))[0]:
            candidates.append((int(both_costs[index]) + 1, form, [(index % len(nets), index >= len(nets))]))
        for position, first in enumerate(cheap):
            for op, values in (('and', both[first] & cheap_words), ('or', both[first] | cheap_words)):
                for other in np.nonzero(inside(values, lower, upper))[0]:
                    if other <= position:
                        continue
                    second = cheap[other]
                    cost = len(gates(nets[first % len(nets)]) | gates(nets[second % len(nets)])) \
                        + (first >= len(nets)) + (second >= len(nets)) + 2
                    candidates.append((cost, form, [(first % len(nets), first >= len(nets)),
                                                    (second % len(nets), second >= len(nets))], op))
    # A choice: where the select is 1, the data; elsewhere the old value. The select is a net or the AND of two
    # cheap nets, and the data a net
    def operand(index):
        return (index % len(nets), index >= len(nets))

    def operand_gates(index):
        return gates(nets[index % len(nets)])

    selects = [(int(s_index),) for s_index in np.nonzero(~(diff & ~both).any(axis=-1))[0]]
    for position, first in enumerate(cheap):
        values = both[first] & cheap_words
        for second in np.nonzero(~(diff & ~values).any(axis=-1))[0]:
            if second > position:
                selects.append((first, cheap[second]))
    def select_words_of(select):
        return both[select[0]] if len(select) == 1 else both[select[0]] & both[select[1]]

    # The cheapest selects first, and among them the narrowest, since a select that is 1 in most vectors
    # covers the difference by chance
    selects.sort(key=lambda select: (len(frozenset().union(*[operand_gates(i) for i in select])) + len(select),
                                     ones(select_words_of(select))))
    for select in selects[:400]:
        select_words = select_words_of(select)
        agree = ~((both ^ f_new) & select_words).any(axis=-1)
        for data in np.nonzero(agree)[0]:
            used = operand_gates(data).union(*[operand_gates(i) for i in select])
            cost = len(used) + sum(i >= len(nets) for i in select) + (data >= len(nets)) + len(select)
            candidates.append((cost, 'mux', [operand(i) for i in select] + [operand(data)]))
    candidates = [(c[0] + extra,) + tuple(c[1:]) for c in candidates]
    candidates.sort(key=lambda c: (c[0], c[1], [tuple(map(int, x)) for x in c[2]]))
    candidates = [c for c in candidates if c[0] < full_cost]
    if not candidates:
        return None, full_cost

    smt = Smt()
    new_term = smt.term(source, 'c', target)
    old_term = old_term_of(smt)
    for candidate in candidates[:RESUB_TRIES]:
        cost, form, operands = candidate[:3]
        terms = []
        for index, inverted in operands:
            term = smt.term(source, 'c', nets[index])
            terms.append(f'(not {term})' if inverted else term)
        if form == 'mux':
            select_term = terms[0] if len(terms) == 2 else f'(and {terms[0]} {terms[1]})'
            expression = f'(ite {select_term} {terms[-1]} {old_term})'
        else:
            m = terms[0] if len(terms) == 1 else f'({candidate[3]} {terms[0]} {terms[1]})'
            expression = f'({form} {old_term} {m})'
        if not smt.prove(expression, new_term):
            print(f'eco diff: {label}: a candidate ({form}, {cost} cells) matched on the vectors but not in z3')
            continue
        refs = []
        for index, inverted in operands:
            ref = copier.reference(nets[index])
            refs.append(change.complement(ref) if inverted else ref)
        old_ref = old_reference()
        out = ['new', change.new_net()]
        number = len(change.cells)
        if form == 'mux':
            if len(refs) == 3:
                joined = ['new', change.new_net()]
                change.add_cell(f'{change.tag}_resub_{number}_select', 'sg13g2_and2_1', False,
                                {'A': refs[0], 'B': refs[1], 'X': joined})
                refs = [joined, refs[2]]
            change.add_cell(f'{change.tag}_resub_{number}', 'sg13g2_mux2_1', False,
                            {'S': refs[0], 'A1': refs[1], 'A0': old_ref, 'X': out})
        else:
            if len(refs) == 2:
                joined = ['new', change.new_net()]
                change.add_cell(f'{change.tag}_resub_{number}', f'sg13g2_{candidate[3]}2_1', False,
                                {'A': refs[0], 'B': refs[1], 'X': joined})
                refs = [joined]
            change.add_cell(f'{change.tag}_resub_{number}_out', f'sg13g2_{form}2_1', False,
                            {'A': old_ref, 'B': refs[0], 'X': out})
        return out, full_cost
    return None, full_cost


class Change:
    """New cells and connections, applied to the base netlist as they are made, so that it can be simulated"""

    def __init__(self, base, tag, inverter):
        self.base = base
        self.tag = tag
        self.inverter = inverter
        self.cells = []
        self.rewires = []
        self.counter = 0
        self.new_nets = set()
        self.register_nets = {}
        self.register_cells = {}
        self.complements = {}
        self.by_value = {}
        self.all_by_value = {}
        self.banned = set()
        self.original_outputs = {driver: net for net, driver in base.driver.items()}

    def new_net(self):
        self.counter += 1
        name = f'{self.tag}_net_{self.counter}'
        self.new_nets.add(name)
        return name

    def index(self):
        """Simulate the base as it now stands; its nets by their words, and by their complement's"""
        self.base.values = {}
        self.by_value = {}
        self.all_by_value = {}
        nets = sorted(self.base.driver) + sorted(self.base.inputs)
        for net in nets:
            words = self.base.value(net)
            if matchable(words) and net not in self.banned:
                self.by_value.setdefault(words.tobytes(), (net, False))
                self.all_by_value.setdefault(words.tobytes(), []).append(net)
        for net in nets:
            words = self.base.value(net)
            if matchable(words) and net not in self.banned:
                self.by_value.setdefault((~words).tobytes(), (net, True))

    def least_loaded(self, words, net):
        """Of the base's nets with these words, the one with the fewest loads, so that a new load breaks no
        fanout limit where a copy of the net has room"""
        choices = [n for n in self.all_by_value.get(words, [net]) if n not in self.banned]
        return min(choices or [net], key=lambda n: (len(self.base.loads.get(n, [])), n != net))

    def reference_base(self, net):
        if net in self.new_nets:
            return ['new', net]
        if net in self.base.inputs:
            return ['port', net]
        name, pin = self.base.driver[net]
        return ['net', net, f'{name}/{pin}']

    @staticmethod
    def net_of(ref):
        if ref[0] == 'const':
            return f"1'b{ref[1]}"
        return ref[1]

    def add_cell(self, name, cell, sequential, pins):
        self.cells.append({'name': name, 'cell': cell, 'sequential': sequential, 'pins': pins})
        self.base.add_instance(name, cell, {pin: self.net_of(ref) for pin, ref in pins.items()}, sequential)

    def register_net(self, key, pin, cell):
        """Output net of a new register; the register itself stands in the base from its first use"""
        if (key, pin) not in self.register_nets:
            net = self.new_net()
            self.register_nets[(key, pin)] = net
            if key not in self.register_cells:
                self.register_cells[key] = {}
            self.register_cells[key][pin] = net
            self.base.add_instance(key, cell, dict(self.register_cells[key]), True)
        return self.register_nets[(key, pin)]

    def complement(self, ref):
        """A reference to the complement of a net: an existing net of that function, or a new inverter"""
        net = self.net_of(ref)
        if net in self.complements:
            return self.complements[net]
        words = self.base.value(net)
        found = self.by_value.get((~words).tobytes())
        if found and not found[1]:
            result = self.reference_base(found[0])
        else:
            result = ['new', self.new_net()]
            self.add_cell(f'{self.tag}_inv_{len(self.complements)}', self.inverter, False, {'A': ref, 'Y': result})
        self.complements[net] = result
        return result

    def rewire(self, owner, pin, ref):
        self.rewires.append([owner, pin, ref])
        if owner != 'port':
            self.base.connect(owner, pin, self.net_of(ref))


class Copier:
    """Copies cones of a source netlist into the change, down to registers, ports and base nets of equal function"""

    def __init__(self, change, source, base_registers, added, reuse=True, label=''):
        self.change = change
        self.source = source
        self.base_registers = base_registers
        self.added = added
        self.reuse = reuse
        self.label = label
        self.refs = {}
        self.copied = set()

    def reference(self, net):
        if net in self.refs:
            return self.refs[net]
        change, source = self.change, self.source
        if net in ("1'b0", "1'b1"):
            ref = ['const', net[-1]]
        elif net in source.inputs:
            ref = ['port', net]
        elif net not in source.driver:
            raise SystemExit(f'eco diff: net {net} of {self.label} has no driver')
        else:
            name, pin = source.driver[net]
            cell, connections, sequential = source.instances[name]
            key = register_key(name)
            words = source.value(net).tobytes()
            if sequential and key in self.base_registers:
                ref = change.reference_base(change.original_outputs[(self.base_registers[key], pin)])
            elif sequential and key in self.added:
                ref = ['new', change.register_net(key, pin, cell)]
            elif sequential:
                raise SystemExit(f'eco diff: register {name} of {self.label} is neither in the base nor new')
            elif self.reuse and words in change.by_value:
                base_net, inverted = change.by_value[words]
                base_net = change.least_loaded((~source.value(net)).tobytes() if inverted else words, base_net)
                ref = change.reference_base(base_net)
                if inverted:
                    ref = change.complement(ref)
            elif self.reuse and cell_kind(cell) in BUFFER_KINDS:
                # A buffer of the synthesis passes its input; the layout buffers where its wires need it
                ref = self.reference(connections['A'])
            elif self.reuse and cell_kind(cell) in INVERTER_KINDS and self.inverter_input(connections['A']):
                # Two inverters in a row pass the first one's input
                ref = self.reference(self.inverter_input(connections['A']))
            else:
                self.copy(name)
                return self.refs[net]
        self.refs[net] = ref
        return ref

    def inverter_input(self, net):
        """The input of the inverter of the source that drives a net, or None"""
        if net not in self.source.driver:
            return None
        cell, connections, sequential = self.source.instances[self.source.driver[net][0]]
        if sequential or cell_kind(cell) not in INVERTER_KINDS:
            return None
        return connections.get('A')

    def copy(self, name):
        change, source = self.change, self.source
        if name in self.copied:
            raise SystemExit(f'eco diff: {name} of {self.label} copied twice')
        self.copied.add(name)
        cell, connections, sequential = source.instances[name]
        if sequential:
            key = register_key(name)
            new_name = key
        else:
            new_name = f'{change.tag}_{name}' if self.reuse else f'{change.tag}_exact_{name}'
        pins = {}
        for pin, net in sorted(connections.items()):
            if source.is_output(cell, pin):
                ref = ['new', change.register_net(key, pin, cell) if sequential else change.new_net()]
                self.refs[net] = ref
                pins[pin] = ref
        for pin, net in sorted(connections.items()):
            if not source.is_output(cell, pin):
                pins[pin] = self.reference(net)
        change.add_cell(new_name, cell, sequential, pins)


def read_points(path, old, new):
    """Pairs of nets (old netlist, new netlist) from lines 'point INSTANCE FILE OLD NEW'"""
    pairs = []
    for line in open(path):
        fields = line.split('#')[0].split()
        if not fields or fields[0] == 'keep':
            continue
        if fields[0] != 'point' or len(fields) != 5:
            raise SystemExit(f'eco diff: line not understood in {path}: {line.strip()}')
        instance, _, old_signal, new_signal = fields[1:]

        def bits(netlist, signal):
            pattern = re.compile(re.escape(f'{instance}.{signal}') + r'(\[\d+\])?$')
            return {m.group(1) or '': net for net in netlist.driver if (m := pattern.match(net))}
        old_bits = bits(old, old_signal)
        new_bits = bits(new, new_signal)
        if not old_bits or set(old_bits) != set(new_bits):
            raise SystemExit(f'eco diff: point {instance}.{old_signal} / {new_signal}: bits {sorted(old_bits)} '
                             f'in the old netlist, {sorted(new_bits)} in the new')
        for index in sorted(old_bits, key=lambda b: int(b[1:-1]) if b else -1):
            pairs.append((old_bits[index], new_bits[index]))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist that the routed database was built from')
    parser.add_argument('--changed', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--tag', required=True, help='prefix of new instance and net names')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--inserted', action='append', default=[],
                        help='output ports that the layout drives and the RTL ties (scan outputs), left alone')
    parser.add_argument('--out', required=True, help='Tcl file with the change')
    parser.add_argument('--exact', help='file of endpoints (register pin) whose new cones are copied down to '
                        'registers and ports, reusing no gate, and of nets (net NAME) never reused')
    parser.add_argument('--points', help="file of points where the change enters: lines 'point INSTANCE FILE OLD "
                        "NEW' name an RTL signal before and after the change")
    parser.add_argument('--points-old', help='netlist of the unchanged RTL with the old point signals kept')
    parser.add_argument('--points-new', help='netlist of the changed RTL with the new point signals kept')
    parser.add_argument('--spares', help='name pattern of the base\'s spare cells, which are neither registers of the '
                        'base nor reused by the change')
    parser.add_argument('--plant-fault', action='store_true',
                        help="for the script's own test: connect the first changed pin to its old net again, "
                        "which the final comparison must find")
    args = parser.parse_args()
    if bool(args.points) != bool(args.points_old) or bool(args.points) != bool(args.points_new):
        raise SystemExit('eco diff: --points needs --points-old and --points-new')

    cells = read_liberty(args.liberty)
    for cell, (directions, functions, sequential) in cells.items():
        if not sequential:
            for pin, function in functions.items():
                FUNCTIONS[(cell, pin)] = compile_function(function)
    print(f'eco diff: {len(cells)} library cells')
    base = Netlist(args.base, cells)
    changed = Netlist(args.changed, cells)
    print(f'eco diff: base {len(base.instances)} instances, changed {len(changed.instances)}')
    print(f'eco diff: simulating {VECTORS} vectors')

    spares = {n for n in base.instances if args.spares and fnmatch.fnmatchcase(n, args.spares)}
    if args.spares:
        print(f'eco diff: {len(spares)} spare cells of the base left out')
    base_registers = {register_key(n): n for n, v in base.instances.items() if v[2] and n not in spares}
    changed_registers = {register_key(n): n for n, v in changed.instances.items() if v[2]}
    removed = sorted(set(base_registers) - set(changed_registers))
    added = sorted(set(changed_registers) - set(base_registers))
    if removed:
        print('eco diff: registers or macros that the change removes:')
        for key in removed:
            print(f'  {base_registers[key]}')
        raise SystemExit('eco diff: the change removes registers, which this script does not handle')
    for key in added:
        print(f'eco diff: new register {changed_registers[key]} ({changed.instances[changed_registers[key]][0]})')

    exact = set()
    banned = set()
    if args.exact:
        for line in open(args.exact):
            fields = line.split('#')[0].split()
            if len(fields) == 2 and fields[0] == 'net':
                banned.add(fields[1])
            elif len(fields) == 2:
                exact.add((fields[0], fields[1]))
            elif fields:
                raise SystemExit(f'eco diff: line not understood in {args.exact}: {line.strip()}')
        print(f'eco diff: {len(exact)} endpoints copied whole, reusing no gate; {len(banned)} nets never reused')

    # A spare's output is constant or a free register, and no change may take it for a net of the base
    banned |= {net for net, (name, pin) in base.driver.items() if name in spares}

    change = Change(base, args.tag, args.inverter)
    change.banned = set(banned)
    change.index()
    changed_endpoints = changed.endpoints()

    # First, replace the base's nets that carry a point's old function by the point's new function, so that the
    # logic behind the point is kept
    if args.points:
        points_old = Netlist(args.points_old, cells)
        points_new = Netlist(args.points_new, cells)
        for netlist, label in ((points_old, 'old'), (points_new, 'new')):
            keys = {register_key(n) for n, v in netlist.instances.items() if v[2]}
            wanted = set(base_registers) if label == 'old' else set(changed_registers)
            if keys != wanted:
                raise SystemExit(f'eco diff: the registers of the {label} point netlist differ from its design')
        point_copier = Copier(change, points_new, base_registers, set(added), label='the new point netlist')

        # The base's nets of each point's old function, proved by z3
        points = []
        for old_net, new_net in read_points(args.points, points_old, points_new):
            words = points_old.value(old_net)
            if not matchable(words):
                print(f'eco diff: point {old_net}: its old function is too rarely 1 or 0 to be matched; left')
                continue
            same = change.all_by_value.get(words.tobytes(), [])
            inverse = change.all_by_value.get((~words).tobytes(), [])
            # Keep the matches that z3 proves, not those that only the vectors find
            smt = Smt()
            old_term = smt.term(points_old, 'o', old_net)
            same = [net for net in same if smt.prove(old_term, smt.term(base, 'b', net))]
            inverse = [net for net in inverse if smt.prove(f'(not {old_term})', smt.term(base, 'b', net))]
            if not same and not inverse:
                print(f'eco diff: point {old_net}: no net of the base has its old function; left')
                continue
            matches = {net: False for net in same}
            matches.update({net: True for net in inverse})

            # The loads of each net that old logic drives take the new function; buffers and inverters behind
            # such a net keep their trees
            def follows(net, matches=matches):
                if net not in base.driver:
                    return False
                cell, connections, sequential = base.instances[base.driver[net][0]]
                return not sequential and cell_kind(cell) in BUFFER_KINDS + INVERTER_KINDS \
                    and connections.get('A') in matches
            roots = {net: inverted for net, inverted in matches.items() if not follows(net)}
            points.append((old_net, new_net, same, inverse, roots))

        # Every net that the rewiring of the points' loads alters: the nets of the old functions, whose loads
        # move, and the combinational fan-out of those loads. A new cone that reused one of them could read a
        # function that a later rewiring changes, or close a loop through the loads that it feeds.
        altered = set()
        work = []
        for _, _, same, inverse, roots in points:
            altered |= set(same) | set(inverse)
            work.extend(owner for net in roots for owner, _ in base.loads.get(net, []))
        while work:
            owner = work.pop()
            cell, connections, sequential = base.instances[owner]
            if sequential:
                continue
            for pin, net in connections.items():
                if base.is_output(cell, pin) and net not in altered:
                    altered.add(net)
                    work.extend(load for load, _ in base.loads.get(net, []))
        print(f'eco diff: {len(altered)} nets of the base that the points alter, not reused by their cones')
        banned_before = set(change.banned)
        change.banned |= altered
        change.index()

        rewired = 0
        for old_net, new_net, same, inverse, roots in points:
            count = len(change.cells)
            ref = None
            # The new function may be built from the old one, read from a net that old logic drives: its loads
            # move to the new function, but its driver stays. A buffer or inverter behind it moves with them.
            first = [(net, inverted) for net, inverted in sorted(roots.items(), key=lambda item: item[1])
                     if net in base.driver and cell_kind(base.instances[base.driver[net][0]][0]) not in BUFFER_KINDS]
            if first:
                ref, full = resubstitute(change, point_copier, new_net, first[0][0], f'point {old_net}',
                                         old_inverted=first[0][1])
            if ref is None:
                ref = point_copier.reference(new_net)
            cone = len(change.cells) - count
            made = {entry['name'] for entry in change.cells[count:]}
            loads = 0
            for net, inverted in sorted(roots.items()):
                for owner, pin in list(base.loads.get(net, [])):
                    if owner in made:
                        continue
                    change.rewire(owner, pin, change.complement(ref) if inverted else ref)
                    loads += 1
            rewired += loads
            print(f'eco diff: point {old_net} -> {new_net}: {len(same)} nets of the base with its old function '
                  f'and {len(inverse)} with its complement, {len(roots)} of them driven by old logic, {loads} loads '
                  f'connected again; {cone} cells for its new cone, {len(change.cells) - count - cone} inverters')
        print(f'eco diff: {len(change.cells)} cells for the points, {rewired} loads connected again')
        # With every point in place the altered nets carry their final functions, which the endpoints' cones
        # may reuse: those end at register pins and close no loop
        change.banned = banned_before
        change.index()

    base_endpoints = base.endpoints()

    # Endpoints whose function still differs
    differing = []
    for key, words in sorted(changed_endpoints.items()):
        owner, pin = key
        if owner != 'port' and owner in added:
            continue
        if owner == 'port' and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
            continue
        if base_endpoints.get(key) != words:
            differing.append(key)
    print(f'eco diff: {len(differing)} endpoints change their function')
    for owner, pin in differing:
        print(f'  {owner} {pin}')

    # The nets between each changed endpoint and the gate that drives it change or die, so nothing may reuse them
    changing = set()
    for owner, pin in differing:
        if owner == 'port':
            continue
        net = base.instances[base_registers[owner]][1][pin]
        while net in base.driver:
            changing.add(net)
            name, driver_pin = base.driver[net]
            cell, connections, sequential = base.instances[name]
            if sequential or cell_kind(cell) not in BUFFER_KINDS:
                break
            net = connections['A']
    change.banned |= changing
    change.index()

    # Copy each new register, and connect each changed endpoint to its new cone
    # Cones come from the netlist with the kept point signals where there is one: it computes what the changed
    # netlist computes, and its kept signals give the choices above more nets to choose from
    source = points_new if args.points else changed
    label = 'the new point netlist' if args.points else 'the changed netlist'
    source_registers = {register_key(n): n for n, v in source.instances.items() if v[2]}
    copier = point_copier if args.points else Copier(change, changed, base_registers, set(added), label=label)
    exact_copier = Copier(change, source, base_registers, set(added), reuse=False, label=label)
    before = len(change.cells)
    for key in added:
        count = len(change.cells)
        copier.copy(source_registers[key])
        print(f'eco diff: new register {key}: {len(change.cells) - count} cells')
    for owner, pin in differing:
        count = len(change.cells)
        if owner == 'port':
            change.rewire('port', pin, copier.reference(pin))
        cell, connections, sequential = source.instances[source_registers[owner]]
        if (owner, pin) in exact:
            ref = exact_copier.reference(connections[pin])
        else:
            old = base.instances[base_registers[owner]][1][pin]
            ref, full = resubstitute(change, copier, connections[pin], old, f'{owner} {pin}')
            if ref is None:
                ref = copier.reference(connections[pin])
        change.rewire(base_registers[owner], pin, ref)
        print(f'eco diff: endpoint {owner} {pin}: {len(change.cells) - count} cells')
    print(f'eco diff: {len(change.cells) - before} cells for the new registers and the changed endpoints')

    if args.plant_fault:
        owner, pin, ref = change.rewires[0]
        if owner == 'port':
            raise SystemExit('eco diff: no fault planted, since the first changed pin is a port')
        print(f'eco diff: fault planted: {owner} {pin} back on its old net')
        original = Netlist(args.base, cells)
        base.connect(owner, pin, original.instances[owner][1][pin])

    # The changed base must now compute every endpoint of the changed netlist
    base.values = {}
    port_refs = {pin: ref for owner, pin, ref in change.rewires if owner == 'port'}
    wrong = []
    for (owner, pin), words in sorted(changed_endpoints.items()):
        if owner == 'port':
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
                continue
            net = change.net_of(port_refs[pin]) if pin in port_refs else pin
        else:
            name = base_registers.get(owner, owner)
            net = base.instances[name][1].get(pin)
        if net is None or base.value(net).tobytes() != words:
            wrong.append(f'{owner} {pin}')
    if wrong:
        raise SystemExit('eco diff: the changed base differs from the changed netlist at ' + ', '.join(wrong[:10]))
    print(f'eco diff: the changed base matches the changed netlist at all {len(changed_endpoints)} endpoints')

    gates = sum(1 for e in change.cells if not e['sequential'])
    inverters = sum(1 for e in change.cells if e['cell'] == args.inverter and e['name'].startswith(f'{args.tag}_inv_'))
    print(f'eco diff: {gates} new gates ({inverters} inverters), {len(change.cells) - gates} new registers, '
          f'{len(change.rewires)} pins to connect again')

    def tcl(value):
        return '{' + ' '.join('{' + str(v) + '}' for v in value) + '}'

    with open(args.out, 'w') as out:
        out.write(f'# Written by scripts/eco_diff.py from {args.base} and {args.changed}\n')
        out.write('set eco_cells {\n')
        for entry in change.cells:
            pins = ' '.join(f'{pin} {tcl(ref)}' for pin, ref in sorted(entry['pins'].items()))
            out.write(f"  {{{{{entry['name']}}} {entry['cell']} {int(entry['sequential'])} {{{pins}}}}}\n")
        out.write('}\n')
        out.write('set eco_rewires {\n')
        for owner, pin, ref in change.rewires:
            out.write(f'  {{{{{owner}}} {pin} {tcl(ref)}}}\n')
        out.write('}\n')


if __name__ == '__main__':
    main()
