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
    args = parser.parse_args()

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

    base_endpoints = base.endpoints()
    changed_endpoints = changed.endpoints()

    # Base nets by their words, and by their complement's, to reuse every existing gate of the same function
    base_by_value = {}
    for net in sorted(base.driver) + sorted(base.inputs):
        words = base.value(net)
        if matchable(words):
            base_by_value.setdefault(words.tobytes(), (net, False))
    for net in sorted(base.driver) + sorted(base.inputs):
        words = base.value(net)
        if matchable(words):
            base_by_value.setdefault((~words).tobytes(), (net, True))

    base_registers = {register_key(n): n for n, v in base.instances.items() if v[2]}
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

    # Endpoints whose function changed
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

    base_outputs = {driver: net for net, driver in base.driver.items()}

    # Copy each changed cone from the changed netlist, down to nets whose function the base already has
    new_cells = {}
    net_refs = {}
    exact_memo = {}
    inverters = []
    counter = [0]

    def new_net_name():
        counter[0] += 1
        return f'{args.tag}_net_{counter[0]}'

    def base_reference(base_net):
        if base_net in base.inputs:
            return ['port', base_net]
        driver = base.driver[base_net]
        loads = base.loads.get(base_net, [])[:4]
        return ['net', base_net, f'{driver[0]}/{driver[1]}'] + [f'{i}/{p}' for i, p in loads]

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if net in ("1'b0", "1'b1"):
            ref = ['const', net[-1]]
        elif net in changed.inputs:
            ref = ['port', net]
        elif net not in changed.driver:
            raise SystemExit(f'eco diff: net {net} of the changed netlist has no driver')
        else:
            name, pin = changed.driver[net]
            cell, connections, sequential = changed.instances[name]
            key = register_key(name)
            words = changed.value(net).tobytes()
            if sequential and key in base_registers:
                ref = base_reference(base_outputs[(base_registers[key], pin)])
            elif not sequential and reuse[0] and words in base_by_value:
                base_net, inverted = base_by_value[words]
                ref = base_reference(base_net)
                if inverted:
                    output = ['new', new_net_name()]
                    inverters.append({'name': f'{args.tag}_inv_{len(inverters)}', 'cell': args.inverter,
                                      'sequential': False, 'pins': {'A': ref, 'Y': output}})
                    ref = output
            else:
                key = (name, reuse[0]) if not sequential else name
                if key in new_cells:
                    raise SystemExit(f'eco diff: {name} copied, but its output {net} has no reference')
                ref = ['new', new_net_name()]
                net_refs[net] = ref
                copy(name)
                return ref
        net_refs[net] = ref
        return ref

    def exact_reference(net):
        """Reference a net through a copy of its cone that reuses only registers, ports and exact copies"""
        saved = dict(net_refs)
        exact_refs = {n: r for n, r in exact_memo.items()}
        net_refs.clear()
        net_refs.update(exact_refs)
        ref = reference(net)
        exact_memo.update(net_refs)
        net_refs.clear()
        net_refs.update(saved)
        return ref

    def copy(name):
        cell, connections, sequential = changed.instances[name]
        key = name if sequential else (name, reuse[0])
        if key in new_cells:
            return
        if sequential:
            new_name = register_key(name)
        else:
            new_name = f'{args.tag}_{name}' if reuse[0] else f'{args.tag}_exact_{name}'
        entry = {'name': new_name, 'cell': cell, 'sequential': sequential, 'pins': {}}
        new_cells[key] = entry
        for pin, net in sorted(connections.items()):
            if changed.is_output(cell, pin) and net not in net_refs:
                net_refs[net] = ['new', new_net_name()]
        for pin, net in sorted(connections.items()):
            entry['pins'][pin] = net_refs[net] if changed.is_output(cell, pin) else reference(net)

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
    reuse = [True]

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
            if sequential or cell.rsplit('_', 1)[0] not in ('sg13g2_buf', 'sg13g2_dlygate4sd3', 'sg13g2_dlygate4sd1'):
                break
            net = connections['A']
    for key in [k for k, (net, inverted) in base_by_value.items() if net in changing or net in banned]:
        del base_by_value[key]

    # Connect each changed endpoint to its new cone, and copy each new register
    for key in added:
        copy(changed_registers[key])
    for key in added:
        cell, connections, sequential = changed.instances[changed_registers[key]]
        for pin, net in connections.items():
            if changed.is_output(cell, pin):
                exact_memo[net] = net_refs[net]
    rewires = []
    for owner, pin in differing:
        if owner == 'port':
            rewires.append(['port', pin, reference(pin)])
            continue
        cell, connections, sequential = changed.instances[changed_registers[owner]]
        new_net = connections[pin]
        if (owner, pin) in exact:
            reuse[0] = False
            rewires.append([base_registers[owner], pin, exact_reference(new_net)])
            reuse[0] = True
            continue
        rewires.append([base_registers[owner], pin, reference(new_net)])

    entries = list(new_cells.values()) + inverters
    gates = sum(1 for e in entries if not e['sequential'])
    print(f'eco diff: {gates} new gates ({len(inverters)} inverters), {len(entries) - gates} new registers, '
          f'{len(rewires)} pins to connect again')

    def tcl(value):
        return '{' + ' '.join('{' + str(v) + '}' for v in value) + '}'

    with open(args.out, 'w') as out:
        out.write(f'# Written by scripts/eco_diff.py from {args.base} and {args.changed}\n')
        out.write('set eco_cells {\n')
        for entry in entries:
            pins = ' '.join(f'{pin} {tcl(ref)}' for pin, ref in sorted(entry['pins'].items()))
            out.write(f"  {{{{{entry['name']}}} {entry['cell']} {int(entry['sequential'])} {{{pins}}}}}\n")
        out.write('}\n')
        out.write('set eco_rewires {\n')
        for owner, pin, ref in rewires:
            out.write(f'  {{{{{owner}}} {pin} {tcl(ref)}}}\n')
        out.write('}\n')


if __name__ == '__main__':
    main()
