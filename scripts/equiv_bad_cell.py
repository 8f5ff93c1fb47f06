#!/usr/bin/env python3
"""Bad copy of a routed netlist for a must-fail equivalence case"""
import argparse
import itertools
import re
import sys

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(' + NAME + r')\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(' + NAME + r"|\d+'b[01])?\s*\)")
KEYWORDS = {'module', 'input', 'output', 'wire', 'inout', 'assign', 'endmodule', 'reg'}


def clean(name):
    return name[1:].strip() if name.startswith('\\') else name.strip()


def read_liberty(paths):
    """Input pins, output pins with their functions, and whether a cell holds state"""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            inputs, outputs = [], {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                following = re.compile(r'\bpin\s*\(').search(body, pin.end())
                pin_body = body[pin.end():following.start() if following else len(body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*\(', body))
            cells[match.group(1)] = (sorted(inputs), outputs, sequential)
    return cells


def truth_table(function, inputs):
    """The function's value for every assignment of the inputs, as a tuple"""
    expression = function.strip().replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r'\w\s+\w', expression) or re.search(r'[^\w\s~&|^()]', expression):
        raise SystemExit(f'equiv-bad: FAIL a Liberty function that this script does not read: {function}')
    code = compile(expression, function, 'eval')
    rows = []
    for values in itertools.product([0, 1], repeat=len(inputs)):
        rows.append(eval(code, {}, dict(zip(inputs, values))) & 1)
    return tuple(rows)


def complements(cells):
    """For each single-output combinational cell, the cells with the same inputs and the complement"""
    tables = {}
    for name, (inputs, outputs, sequential) in cells.items():
        if sequential or len(outputs) != 1 or not inputs:
            continue
        (pin, function), = outputs.items()
        if function is None or len(inputs) > 6:
            continue
        tables[name] = (tuple(inputs), pin, truth_table(function, inputs))
    found = {}
    for name, (inputs, pin, table) in tables.items():
        inverse = tuple(1 - value for value in table)
        matches = sorted(other for other, (other_inputs, _, other_table) in tables.items()
                         if other_inputs == inputs and other_table == inverse)
        if matches:
            found[name] = (pin, matches[0], tables[matches[0]][1])
    return found


def read_netlist(path):
    text = open(path).read()
    body_start = text.index(');') + 2
    instances = {}
    for match in INSTANCE.finditer(text, body_start):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins) if net}
        instances[clean(name)] = (cell, connections, match.span(), match.span(1))
    return text, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True, help='netlist of the database the revision starts from')
    parser.add_argument('--revision', required=True, help="the revision's routed netlist")
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True, help='the bad copy of the revision netlist')
    parser.add_argument('--registers-out', required=True, help='file of the registers that the cell drives')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    inverse = complements(cells)
    _, start = read_netlist(args.start)
    text, revision = read_netlist(args.revision)
    missing = sorted({cell for cell, _, _, _ in revision.values()} - set(cells))
    if missing:
        sys.exit(f'equiv-bad: no library cell {" ".join(missing)}')

    # Find the cells of the change: new, or with another master or other nets than at the start
    changed = sorted(name for name, (cell, connections, _, _) in revision.items()
                     if name not in start or start[name][0] != cell or start[name][1] != connections)
    loads = {}
    for name, (cell, connections, _, _) in revision.items():
        inputs = cells[cell][0]
        for pin, net in connections.items():
            if pin in inputs:
                loads.setdefault(net, []).append((name, cell, pin))

    def registers_fed(name):
        cell, connections, _, _ = revision[name]
        out_pin = inverse[cell][0]
        net = connections.get(out_pin)
        return net, sorted(load for load, load_cell, pin in loads.get(net, [])
                           if pin == 'D' and cells[load_cell][2])

    # Take the first by name that drives a register's D pin and has a complement in the library, so that
    # the register's next state differs in every state
    candidates = [name for name in changed if revision[name][0] in inverse and registers_fed(name)[1]]
    print(f'equiv-bad: {len(changed)} cells of the change against {args.start}; '
          f'{len(candidates)} with a complementary cell drive the D pin of a register')
    if not candidates:
        sys.exit('equiv-bad: FAIL no cell of the change has a complement in the library and drives a register')
    chosen = candidates[0]
    cell, connections, span, cell_span = revision[chosen]
    out_pin, new_cell, new_pin = inverse[cell]
    net, registers = registers_fed(chosen)

    statement = text[span[0]:span[1]]
    offset = cell_span[0] - span[0]
    statement = statement[:offset] + new_cell + statement[offset + len(cell):]
    statement, count = re.subn(r'\.%s(\s*\()' % re.escape(out_pin), r'.%s\1' % new_pin, statement)
    if count != 1:
        sys.exit(f'equiv-bad: FAIL output pin {out_pin} of {chosen} not found once')
    with open(args.out, 'w') as handle:
        handle.write(text[:span[0]] + statement + text[span[1]:])
    print(f'equiv-bad: cell {chosen} ({cell}) becomes {new_cell}, the complement; '
          f'its output {new_pin} stays on net {net}')
    for register in registers:
        print(f'equiv-bad: net {net} drives D of register {register} ({revision[register][0]})')
    with open(args.registers_out, 'w') as handle:
        handle.write(''.join(f'{register}\n' for register in registers))
    print(f'equiv-bad: wrote {args.out}')


if __name__ == '__main__':
    main()
