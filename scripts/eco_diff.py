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

# Simulation words: uniform, biased to 1, biased to 0, and words in which every register holds nearly the
# same value bit by bit, so that comparisons between registers come out true as often as false
WORDS_UNIFORM = 16
WORDS_BIASED = 8
WORDS_ALIKE = 32
WORDS = WORDS_UNIFORM + 2 * WORDS_BIASED + WORDS_ALIKE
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
    uniform = random_words(key + ' uniform', WORDS_UNIFORM)
    ones = np.full(WORDS_BIASED, np.uint64(2**64 - 1), dtype=np.uint64)
    zeros = np.zeros(WORDS_BIASED, dtype=np.uint64)
    for round_number in range(3):
        ones &= ~random_words(f'{key} high {round_number}', WORDS_BIASED) | random_words(f'{key} high x {round_number}', WORDS_BIASED)
        zeros |= random_words(f'{key} low {round_number}', WORDS_BIASED) & random_words(f'{key} low x {round_number}', WORDS_BIASED)
    index = BIT_INDEX.findall(key)
    shared = SHARED[int(index[-1]) % 64 if index else 0]
    flips = random_words(key + ' flip a', WORDS_ALIKE) & random_words(key + ' flip b', WORDS_ALIKE) \
        & random_words(key + ' flip c', WORDS_ALIKE) & random_words(key + ' flip d', WORDS_ALIKE)
    return np.concatenate([uniform, ones, zeros, shared ^ flips])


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


def matchable(words):
    ones = int(sum(bin(int(w)).count('1') for w in words))
    return MIN_ONES <= ones <= VECTORS - MIN_ONES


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
    inverters = []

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
            elif not sequential and words in base_by_value:
                base_net, inverted = base_by_value[words]
                ref = base_reference(base_net)
                if inverted:
                    output = ['new', f'{args.tag}_net_{len(net_refs)}']
                    inverters.append({'name': f'{args.tag}_inv_{len(inverters)}', 'cell': args.inverter,
                                      'sequential': False, 'pins': {'A': ref, 'Y': output}})
                    ref = output
            else:
                ref = ['new', f'{args.tag}_net_{len(net_refs)}']
                net_refs[net] = ref
                copy(name)
                return ref
        net_refs[net] = ref
        return ref

    def copy(name):
        if name in new_cells:
            return
        cell, connections, sequential = changed.instances[name]
        new_name = register_key(name) if sequential else f'{args.tag}_{name}'
        entry = {'name': new_name, 'cell': cell, 'sequential': sequential, 'pins': {}}
        new_cells[name] = entry
        for pin, net in sorted(connections.items()):
            if changed.is_output(cell, pin) and net not in net_refs:
                net_refs[net] = ['new', f'{args.tag}_net_{len(net_refs)}']
        for pin, net in sorted(connections.items()):
            entry['pins'][pin] = net_refs[net] if changed.is_output(cell, pin) else reference(net)

    for key in added:
        copy(changed_registers[key])
    rewires = []
    for owner, pin in differing:
        if owner == 'port':
            rewires.append(['port', pin, reference(pin)])
        else:
            cell, connections, sequential = changed.instances[changed_registers[owner]]
            rewires.append([base_registers[owner], pin, reference(connections[pin])])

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
