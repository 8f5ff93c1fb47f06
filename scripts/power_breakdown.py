#!/usr/bin/env python3
# Power breakdown and clock-gating estimate

import argparse
import collections
import math
import re
import sys
import time

MAX_LEAVES = 16
RETRY_LEAVES = 20
MAX_TERMS = 3
MAX_DEPTH = 8
GROUP_SIZES = (1, 4, 8)
TOP_GROUPS = 20
GATE_CELL = "sg13g2_slgcp_1"


class InputError(Exception):
    pass


started = time.time()


def progress(message):
    print(f"[{time.time() - started:7.1f} s] {message}", file=sys.stderr, flush=True)


def fail(path, line, message):
    raise InputError(f"{path}:{line}: {message}")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: Liberty ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise InputError(f"{path}: expected {expected!r} at token {position}, found {token!r}")
        position += 1
        return token

    def parse_body(group):
        while True:
            token = take()
            if token == "}":
                return
            name = token
            mark = take()
            if mark == ":":
                value = take()
                take(";")
                group.attrs[name] = value.strip('"')
            elif mark == "(":
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    take(";")
            else:
                raise InputError(f"{path}: unexpected {mark!r} after {name!r} at token {position}")

    take("library")
    take("(")
    while take() != ")":
        pass
    take("{")
    library = Group("library", [])
    parse_body(library)
    return library


# Boolean functions on truth tables

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"cannot read Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in "(!01" or token[0].isalpha() or token[0] == "_")

    def operand():
        token = take()
        if token == "!":
            inner = operand()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise InputError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("pin", token)
        else:
            raise InputError(f"cannot read Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if index != len(tokens):
        raise InputError(f"trailing tokens in Liberty function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.function_inputs = {}
        self.kind = "logic"
        self.clock_pin = None
        self.data_pin = None
        self.enable_pin = None
        self.gated_pin = None
        self.inverting = False


def read_cells(path):
    library = parse_liberty(path)
    cells = {}
    for group in library.groups:
        if group.kind != "cell":
            continue
        cell = Cell(group.args[0])
        for pin in group.groups:
            if pin.kind != "pin":
                continue
            name = pin.args[0]
            direction = pin.attrs.get("direction")
            if direction == "input":
                cell.inputs.append(name)
                if pin.attrs.get("clock_gate_clock_pin") == "true":
                    cell.clock_pin = name
                if pin.attrs.get("clock_gate_enable_pin") == "true":
                    cell.enable_pin = name
            elif direction == "output":
                cell.outputs.append(name)
                if pin.attrs.get("clock_gate_out_pin") == "true":
                    cell.gated_pin = name
                if "function" in pin.attrs:
                    cell.functions[name] = compile_function(pin.attrs["function"])
                    cell.function_inputs[name] = sorted(function_pins(cell.functions[name]))
        kinds = {child.kind for child in group.groups}
        if "clock_gating_integrated_cell" in group.attrs:
            cell.kind = "clock gate"
            if not (cell.clock_pin and cell.gated_pin):
                raise InputError(f"{path}: clock gate {cell.name} without clock or gated pin")
        elif "ff" in kinds:
            ff = next(child for child in group.groups if child.kind == "ff")
            cell.kind = "flop"
            cell.clock_pin = ff.attrs["clocked_on"].strip()
            if "D" not in cell.inputs:
                raise InputError(f"{path}: flip-flop {cell.name} has no D pin")
            cell.data_pin = "D"
        elif "latch" in kinds:
            cell.kind = "latch"
        elif not cell.outputs:
            cell.kind = "antenna" if cell.inputs else "fill"
        elif len(cell.outputs) == 1 and cell.functions.get(cell.outputs[0]) in (("const", 0), ("const", 1)):
            cell.kind = "tie"
        elif len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.outputs[0] in cell.functions:
            tree = cell.functions[cell.outputs[0]]
            if tree == ("pin", cell.inputs[0]):
                cell.kind = "buffer"
            elif tree == ("not", ("pin", cell.inputs[0])):
                cell.kind = "buffer"
                cell.inverting = True
        if cell.kind == "logic" and any(output not in cell.functions for output in cell.outputs):
            cell.kind = "opaque"
        cells[cell.name] = cell
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]().,;{}:]|\S")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 8):position + 4])
            raise InputError(f"{path}: expected {expected!r}, found {token!r} near: {context}")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def net_reference():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(net_reference())
                if take() == "}":
                    return nets
        if "'" in token:
            raise InputError(f"{path}: constant {token} on a pin is not supported")
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    take("module")
    take()
    take("(")
    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            bits = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bits = (high, low)
            while True:
                name = name_of(take())
                if bits:
                    widths[name] = bits
                if token != "wire":
                    step = -1 if not bits or bits[0] >= bits[1] else 1
                    names = [f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)] if bits else [name]
                    for bit in names:
                        netlist.ports[bit] = token
                if take() == ";":
                    break
            continue
        if token == "assign":
            raise InputError(f"{path}: assign statements are not supported")
        cell_name = token
        instance = Instance(name_of(take()), cell_name)
        take("(")
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            nets = net_reference() if tokens[position] != ")" else []
            take(")")
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    instance.pins[f"{pin}[{bit}]"] = net
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if instance.name in netlist.instances:
            raise InputError(f"{path}: instance {instance.name} appears twice")
        netlist.instances[instance.name] = instance

    # index drivers and loads, inferring the macro pin directions
    for name, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[name] = (None, name)
        elif direction == "output":
            netlist.loads[name].append((None, name))
    unknown = []
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            unknown.append(instance)
            continue
        for pin, net in instance.pins.items():
            if pin in cell.outputs:
                if net in netlist.driver:
                    raise InputError(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (instance, pin)
            elif pin in cell.inputs:
                netlist.loads[net].append((instance, pin))
            else:
                raise InputError(f"{path}: {instance.name} connects {pin}, which {cell.name} does not have")
    for instance in unknown:
        if not instance.cell.startswith("RM_"):
            raise InputError(f"{path}: cell {instance.cell} of {instance.name} is not in the Liberty")
        for pin, net in instance.pins.items():
            if net in netlist.driver:
                netlist.loads[net].append((instance, pin))
    for instance in unknown:
        for pin, net in instance.pins.items():
            if net not in netlist.driver:
                netlist.driver[net] = (instance, pin)
    return netlist


# Power and activity

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Power:
    __slots__ = ("cell", "internal", "switching", "leakage", "total")


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(path, 1, f"header {header} is not {POWER_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(path, number, f"{len(fields)} fields, expected 6")
            row = Power()
            row.cell = fields[1]
            try:
                row.internal, row.switching, row.leakage, row.total = (float(field) for field in fields[2:])
            except ValueError:
                fail(path, number, f"cannot read the numbers in {line.strip()!r}")
            values = (row.internal, row.switching, row.leakage, row.total)
            if not all(math.isfinite(value) for value in values):
                fail(path, number, "a power value is not finite")
            if abs(row.internal + row.switching + row.leakage - row.total) > 1e-5 * abs(row.total) + 1e-15:
                fail(path, number, "total_w is not the sum of its parts")
            if fields[0] in rows:
                fail(path, number, f"instance {fields[0]} appears twice")
            rows[fields[0]] = row
    if not rows:
        fail(path, 2, "no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applying = 0
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            if applying:
                fail(path, number, "annotation after the loop that applies them")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(path, number, f"cannot read the numbers in {line!r}")
            if rate < 0 or not 0 <= duty <= 1:
                fail(path, number, f"toggle rate {rate} or duty {duty} out of range")
            if key in activity:
                fail(path, number, f"{key} annotated twice")
            activity[key] = (rate, duty)
        elif line.startswith("foreach ") and not applying:
            applying = number
        elif applying and (line.startswith(" ") or line == "}"):
            continue
        else:
            fail(path, number, f"cannot read {line!r}")
    if not activity:
        fail(path, 1, "no annotations")
    return activity, (len(lines) - applying + 1) if applying else 0


# Clock network

class ClockTree:
    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.sinks = {}
        self.other = []


def trace_clocks(netlist, cells, roots):
    tree = ClockTree()
    for root in roots:
        if netlist.ports.get(root) != "input":
            raise InputError(f"clock {root} is not an input port of the netlist")
        pending = collections.deque([(root, ())])
        while pending:
            net, gates = pending.popleft()
            if net in tree.nets:
                raise InputError(f"clock net {net} is reached twice")
            tree.nets[net] = (root, gates)
            for instance, pin in netlist.loads.get(net, ()):
                if instance is None:
                    continue
                cell = cells.get(instance.cell)
                if cell is None:
                    tree.sinks[instance.name] = (root, gates, net)
                elif cell.kind == "buffer":
                    tree.cells[instance.name] = "buffer"
                    pending.append((instance.pins[cell.outputs[0]], gates))
                elif cell.kind == "clock gate" and pin == cell.clock_pin:
                    tree.cells[instance.name] = "clock gate"
                    tree.sinks[instance.name] = (root, gates, net)
                    pending.append((instance.pins[cell.gated_pin], gates + (instance.name,)))
                elif cell.kind == "flop" and pin == cell.clock_pin:
                    tree.sinks[instance.name] = (root, gates, net)
                else:
                    tree.other.append((instance.name, pin, net))
    return tree


# Enable detection

class Enable:
    __slots__ = ("status", "candidates", "truncated")


patterns = {}


def variable_patterns(count):
    if count not in patterns:
        mask = (1 << (1 << count)) - 1
        rows = []
        for index in range(count):
            width = 1 << (index + 1)
            block = ((1 << (width // 2)) - 1) << (width // 2)
            rows.append(block * (mask // ((1 << width) - 1)))
        patterns[count] = (mask, rows)
    return patterns[count]


def depends_on(table, pattern, shift):
    return ((table & pattern) >> shift) != (table & ~pattern)


def analyse_flop(netlist, cells, flop, cell, probability, max_leaves):
    d_net = flop.pins.get(cell.data_pin)
    q_net = flop.pins.get(cell.outputs[0])
    if d_net is None or q_net is None:
        raise InputError(f"flip-flop {flop.name} has an open D or Q")
    result = Enable()
    result.candidates = []
    result.truncated = False

    # grow the D cone breadth first, with buffers free
    leaves = {d_net}
    expanded = {}
    pending = collections.deque([(d_net, 0)])
    while pending:
        net, depth = pending.popleft()
        if net == q_net or net in expanded or net not in leaves:
            continue
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            continue
        driver = cells.get(instance.cell)
        if driver is None or driver.kind not in ("logic", "buffer", "tie"):
            continue
        inputs = []
        for input_pin in driver.function_inputs[pin]:
            if input_pin not in instance.pins:
                raise InputError(f"{instance.name} leaves input {input_pin} open")
            inputs.append(instance.pins[input_pin])
        new = {item for item in inputs if item not in leaves and item not in expanded}
        if driver.kind != "buffer" and (depth >= MAX_DEPTH or len(leaves) - 1 + len(new) > max_leaves):
            result.truncated = True
            continue
        leaves.discard(net)
        expanded[net] = (instance, pin, driver)
        for item in sorted(new):
            leaves.add(item)
            pending.append((item, depth + (driver.kind != "buffer")))

    # evaluate every net of the cone over the leaves
    order = sorted(leaves)
    mask, rows = variable_patterns(len(order))
    tables = dict(zip(order, rows))
    visiting = set()

    def value(net):
        if net in tables:
            return tables[net]
        if net in visiting:
            raise InputError(f"combinational loop through {net} in the cone of {flop.name}")
        visiting.add(net)
        instance, pin, driver = expanded[net]
        values = {input_pin: value(instance.pins[input_pin]) for input_pin in driver.function_inputs[pin]}
        tables[net] = evaluate(driver.functions[pin], values, mask)
        visiting.discard(net)
        return tables[net]

    for net in expanded:
        value(net)
    if q_net not in leaves:
        result.status = "undetermined" if result.truncated else "no enable"
        return result
    q_index = order.index(q_net)
    q_pattern, q_shift = rows[q_index], 1 << q_index
    load = tables[d_net] ^ tables[q_net]
    if load == 0:
        result.status = "never loads"
        return result

    # take as enable each net whose inactive value forces D = Q
    # The leaves are taken as independent, so an enable found here is always safe, but one that
    # holds only through a correlation between leaves is missed.
    terms = []
    for net, table in tables.items():
        if net in (d_net, q_net) or table in (0, mask):
            continue
        if depends_on(table, q_pattern, q_shift):
            continue
        for asserted_high, asserted in ((True, table), (False, table ^ mask)):
            if load & asserted == 0:
                continue
            if load & ~asserted == 0:
                result.candidates.append(((net, asserted_high),))
            terms.append((net, asserted_high, asserted))

    # cover the load condition with an OR of up to three nets otherwise
    if not result.candidates and terms:
        remaining = load
        chosen = []
        while remaining and len(chosen) < MAX_TERMS:
            net, asserted_high, asserted = max(
                terms, key=lambda term: ((term[2] & remaining).bit_count(), -probability(term[0], term[1])))
            if asserted & remaining == 0:
                break
            chosen.append((net, asserted_high))
            remaining &= ~asserted
        if not remaining:
            result.candidates.append(tuple(chosen))
    if result.candidates:
        result.status = "enable"
    else:
        result.status = "undetermined" if result.truncated else "no enable"
    return result


def signal_root(netlist, cells, net):
    asserted_high = True
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            break
        cell = cells.get(instance.cell)
        if cell is None or cell.kind != "buffer":
            break
        if cell.inverting:
            asserted_high = not asserted_high
        net = instance.pins[cell.inputs[0]]
    return net, asserted_high


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise InputError(f"activity.tcl does not annotate {key}")
    return activity[key]


def net_probability(netlist, activity, net):
    instance, pin = netlist.driver.get(net, (None, None))
    keys = [net] if instance is None else [f"{instance.name}.{pin}"]
    keys += [f"{load.name}.{load_pin}" for load, load_pin in netlist.loads.get(net, ()) if load is not None]
    for key in keys:
        if key in activity:
            return activity[key][1]
    raise InputError(f"activity.tcl annotates no pin of net {net}")


# Grouping of instances

def unit_of(name, kind, tree):
    if name in tree.cells and tree.cells[name] == "buffer":
        return "clock tree"
    if kind == "spare":
        return "spare cells"
    if kind in ("fill", "antenna"):
        return "fill and antenna"
    if "." in name:
        return name.split(".", 1)[0]
    if "$_" in name:
        return "top level"
    if re.fullmatch(r"_\d+_", name):
        return "unnamed logic"
    return "repair and other"


def kind_of(name, cell_name, cells, tree):
    cell = cells.get(cell_name)
    if name.startswith("spare_"):
        return "spare"
    if cell is None:
        if cell_name.startswith("RM_"):
            return "SRAM macro"
        raise InputError(f"cell {cell_name} of {name} is neither in the Liberty nor an SRAM macro")
    if cell.kind in ("fill", "antenna", "tie"):
        return cell.kind
    if cell.kind == "clock gate":
        return "clock gate"
    if cell.kind == "flop":
        return "flip-flop"
    if name in tree.cells:
        return "clock buffer"
    return "other logic"


REGISTER_INDEX = re.compile(r"\[\d+\]$")


def register_of(name):
    return REGISTER_INDEX.sub("", name.split("$_", 1)[0])


def rtl_enable_mark(name):
    match = re.search(r"\$_([A-Z]+)_", name)
    return bool(match) and match.group(1).endswith("E")


# Report formatting

def table(title, headers, rows, note=None):
    text = [title, "=" * len(title)]
    cells_text = [[str(item) for item in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells_text]) for index, header in enumerate(headers)]

    def line(items):
        parts = []
        for index, item in enumerate(items):
            parts.append(item.ljust(widths[index]) if index == 0 else item.rjust(widths[index]))
        return "  ".join(parts).rstrip()

    text.append(line(headers))
    text.append(line(["-" * width for width in widths]))
    text.extend(line(row) for row in cells_text)
    if note:
        text.append("")
        text.extend(note.strip("\n").split("\n"))
    text.append("")
    print("\n".join(text), flush=True)


def mw(watts):
    return f"{watts * 1e3:.3f}" if abs(watts) >= 5e-7 else "0.000"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


# Clock power per sink

def fit_flop_energies(flops, power, activity):
    by_cell = collections.defaultdict(list)
    for name, cell in flops.items():
        clock = pin_activity(activity, name, "CLK")[0]
        data = pin_activity(activity, name, "Q")[0] + pin_activity(activity, name, "D")[0]
        by_cell[cell].append((power[name].internal, clock, data))

    def fit(rows):
        sxx = sum(clock * clock for _, clock, _ in rows)
        sxy = sum(clock * data for _, clock, data in rows)
        syy = sum(data * data for _, _, data in rows)
        sxp = sum(clock * internal for internal, clock, _ in rows)
        syp = sum(data * internal for internal, _, data in rows)
        determinant = sxx * syy - sxy * sxy
        if determinant <= 0:
            raise InputError("flip-flop clock and data rates are degenerate, cannot fit their energies")
        return (sxp * syy - syp * sxy) / determinant, (syp * sxx - sxp * sxy) / determinant

    pooled = fit([row for rows in by_cell.values() for row in rows])
    energies = {}
    for cell, rows in by_cell.items():
        energies[cell] = fit(rows) if len(rows) >= 50 else pooled
        if energies[cell][0] <= 0 or energies[cell][1] < 0:
            raise InputError(f"fitted energies of {cell} are not positive: {energies[cell]}")
    return energies, {cell: len(rows) for cell, rows in by_cell.items()}


def fit_gate_cost(tree, netlist, power, activity):
    rows = []
    for name, kind in tree.cells.items():
        if kind == "clock gate" and netlist.instances[name].cell == GATE_CELL:
            rows.append((power[name].internal, pin_activity(activity, name, "GCLK")[0]))
    if len(rows) < 2:
        raise InputError(f"need at least two {GATE_CELL} instances to fit a gate's cost, found {len(rows)}")
    count = len(rows)
    mean_rate = sum(rate for _, rate in rows) / count
    mean_power = sum(internal for internal, _ in rows) / count
    spread = sum((rate - mean_rate) ** 2 for _, rate in rows)
    slope = sum((rate - mean_rate) * (internal - mean_power) for internal, rate in rows) / spread
    return mean_power - slope * mean_rate, slope, count


def tree_shares(tree, netlist, cells, power):
    below = {}

    def sinks_below(name):
        if name not in below:
            instance = netlist.instances[name]
            net = instance.pins[cells[instance.cell].outputs[0]]
            count = 0
            for load, _ in netlist.loads.get(net, ()):
                if load is not None and tree.cells.get(load.name) == "buffer":
                    count += sinks_below(load.name)
                elif load is not None:
                    count += 1
            below[name] = count
        return below[name]

    leaf_share = {}
    path_share = {}
    for sink, (root, gates, net) in tree.sinks.items():
        instance, _ = netlist.driver[net]
        if instance is None:
            leaf_share[sink] = path_share[sink] = 0.0
            continue
        row = power[instance.name]
        # leave a gate's own output net in the gate's row
        if tree.cells.get(instance.name) == "buffer":
            leaf = (row.internal + row.switching) / sinks_below(instance.name)
        else:
            leaf = 0.0
        total = 0.0
        while instance is not None and tree.cells.get(instance.name) == "buffer":
            row = power[instance.name]
            total += (row.internal + row.switching) / sinks_below(instance.name)
            instance, _ = netlist.driver[instance.pins[cells[instance.cell].inputs[0]]]
        leaf_share[sink] = leaf
        path_share[sink] = max(total, leaf)
    return leaf_share, path_share


def attribute_units(netlist, units, movable):
    assigned = {name: unit for name, unit in units.items() if name not in movable}
    pending = [name for name in sorted(movable) if name in netlist.instances]
    outputs = {}
    for name in pending:
        instance = netlist.instances[name]
        loads = []
        for net in instance.pins.values():
            instance_driver, _ = netlist.driver.get(net, (None, None))
            if instance_driver is instance:
                loads.extend(load.name if load is not None else None for load, _ in netlist.loads.get(net, ()))
        outputs[name] = loads
    for _ in range(100):
        changed = False
        for name in pending:
            if name in assigned:
                continue
            votes = collections.Counter()
            for load in outputs[name]:
                if load is None:
                    votes["top level"] += 1
                elif load in assigned and assigned[load] not in ("clock tree", "spare cells"):
                    votes[assigned[load]] += 1
            if votes:
                assigned[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: assigned.get(name, units[name]) for name in units}


# Main

def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed layout and the saving of clock gates on its register enables.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="per-instance power, tab separated")
    parser.add_argument("--activity", required=True, help="per-pin activity script")
    parser.add_argument("--clock", action="append", help="clock input port, repeatable (default clk_bb and clk_ring)")
    parser.add_argument("--signoff-mw", type=float, nargs=3, metavar=("TOTAL", "SEQUENTIAL", "CLOCK"),
                        help="sign-off figures to compare with")
    args = parser.parse_args()
    clocks = args.clock or ["clk_bb", "clk_ring"]

    # read the inputs
    progress(f"reading {args.liberty}")
    cells = read_cells(args.liberty)
    progress(f"{len(cells)} cells; reading {args.netlist}")
    netlist = read_netlist(args.netlist, cells)
    progress(f"{len(netlist.instances)} instances, {len(netlist.ports)} port bits; reading {args.power}")
    power = read_power(args.power)
    progress(f"{len(power)} power rows; reading {args.activity}")
    activity, loop_lines = read_activity(args.activity)
    progress(f"{len(activity)} annotations, {loop_lines} lines of the loop that applies them")

    # check that netlist and power rows describe the same layout
    for name, instance in netlist.instances.items():
        if name not in power:
            raise InputError(f"{args.power}: no row for netlist instance {name}")
        if power[name].cell != instance.cell:
            raise InputError(f"{args.power}: {name} is {power[name].cell}, the netlist has {instance.cell}")
    for name, row in power.items():
        if name not in netlist.instances and (row.cell not in cells or cells[row.cell].kind != "fill"):
            raise InputError(f"{args.power}: {name} ({row.cell}) is not in the netlist and is not a fill cell")
        if name not in netlist.instances and row.total != 0:
            raise InputError(f"{args.power}: fill cell {name} draws {row.total} W")
    total = sum(row.total for row in power.values())
    progress(f"total {total * 1e3:.3f} mW")

    progress("tracing the clock network from " + ", ".join(clocks))
    tree = trace_clocks(netlist, cells, clocks)
    if tree.other:
        raise InputError(f"clock nets reach pins that are neither buffers, gates nor clock pins: {tree.other[:5]}")
    progress(f"{sum(1 for kind in tree.cells.values() if kind == 'buffer')} clock buffers, "
             f"{sum(1 for kind in tree.cells.values() if kind == 'clock gate')} clock gates, {len(tree.sinks)} sinks")

    kinds = {name: kind_of(name, row.cell, cells, tree) for name, row in power.items()}
    units = {name: unit_of(name, kinds[name], tree) for name in power}
    flops = {name: power[name].cell for name, kind in kinds.items() if kind == "flip-flop"}
    for name in flops:
        if name not in tree.sinks:
            raise InputError(f"flip-flop {name} is on no traced clock")

    # sum by unit
    movable = {name for name, unit in units.items() if unit in ("unnamed logic", "repair and other")}
    attributed = attribute_units(netlist, units, movable)
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, row in power.items():
        entry = by_unit[units[name]]
        entry[0] += 1
        entry[1] += row.internal
        entry[2] += row.switching
        entry[3] += row.leakage
        entry[4] += row.total
        by_unit[attributed[name]][5] += row.total
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][4]):
        rows.append([unit, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                     percent(entry[4], total), mw(entry[5])])
    rows.append(["total", len(power), mw(sum(row.internal for row in power.values())),
                 mw(sum(row.switching for row in power.values())), mw(sum(row.leakage for row in power.values())),
                 mw(total), "100.0", mw(total)])
    moved = sum(1 for name in movable if attributed[name] != units[name])
    table("Power by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total", "%", "attributed"], rows,
          f"Units are the first component of the instance name. Cells without one go to rows by kind. The\n"
          f"attributed column moves {moved} of the {len(movable)} unnamed and repair cells to the unit that most\n"
          f"of their loads belong to.")

    # sum by kind
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in power.items():
        entry = by_kind[kinds[name]]
        entry[0] += 1
        entry[1] += row.internal
        entry[2] += row.switching
        entry[3] += row.leakage
        entry[4] += row.total
    order = ["flip-flop", "clock gate", "clock buffer", "other logic", "SRAM macro", "spare", "antenna", "tie", "fill"]
    rows = [[kind, by_kind[kind][0], mw(by_kind[kind][1]), mw(by_kind[kind][2]), mw(by_kind[kind][3]),
             mw(by_kind[kind][4]), percent(by_kind[kind][4], total)] for kind in order if kind in by_kind]
    table("Power by kind (mW)", ["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows)
    spare_flops = sum(power[name].total for name in power
                      if kinds[name] == "spare" and cells.get(power[name].cell) and cells[power[name].cell].kind == "flop")
    sequential = by_kind["flip-flop"][4] + spare_flops
    clock_network = by_kind["clock buffer"][4] + by_kind["clock gate"][4]
    rows = [["total", mw(total)], ["flip-flops with the spare flip-flops", mw(sequential)],
            ["clock buffers and clock gates", mw(clock_network)]]
    if args.signoff_mw:
        rows = [row + [f"{figure:.1f}", f"{float(row[1]) - figure:+.2f}"] for row, figure in zip(rows, args.signoff_mw)]
        headers = ["figure", "these sums", "sign-off", "difference"]
    else:
        headers = ["figure", "these sums"]
    table("Check against the sign-off groups (mW)", headers, rows)

    # split off each flop's clock-pin power
    energies, flop_counts = fit_flop_energies(flops, power, activity)
    rows = [[cell, flop_counts[cell], f"{energies[cell][0] * 1e15:.2f}", f"{energies[cell][1] * 1e15:.2f}"]
            for cell in sorted(energies)]
    table("Fitted flip-flop energies (fJ a transition)", ["cell", "flops", "clock pin", "data (Q + D)"], rows,
          "Each flop's internal power is fitted as E_clock x CLK rate + E_data x (Q rate + D rate). The clock-pin\n"
          "power of a flop is its own internal power less the data term, so slew and load stay as measured.\n"
          "Cells with fewer than 50 flops use the fit over every flop.")
    clock_pin = {}
    for name, cell in flops.items():
        data = energies[cell][1] * (pin_activity(activity, name, "Q")[0] + pin_activity(activity, name, "D")[0])
        clock_pin[name] = min(power[name].internal, max(0.0, power[name].internal - data))
    root_rate = {}
    for clock in clocks:
        if clock not in activity or activity[clock][0] <= 0:
            raise InputError(f"{args.activity}: clock {clock} has no toggle rate")
        root_rate[clock] = activity[clock][0]
    fraction = {name: pin_activity(activity, name, "CLK")[0] / root_rate[tree.sinks[name][0]] for name in flops}
    leaf_share, path_share = tree_shares(tree, netlist, cells, power)
    gate_fixed, gate_slope, gate_count = fit_gate_cost(tree, netlist, power, activity)
    progress(f"clock-pin power of the flip-flops {sum(clock_pin.values()) * 1e3:.3f} mW")

    # find the enables
    probability_memo = {}

    def probability(net, asserted_high):
        if net not in probability_memo:
            probability_memo[net] = net_probability(netlist, activity, net)
        return probability_memo[net] if asserted_high else 1.0 - probability_memo[net]

    progress(f"finding the enables of {len(flops)} flip-flops")
    enables = {}
    for count, name in enumerate(sorted(flops), 1):
        instance = netlist.instances[name]
        result = analyse_flop(netlist, cells, instance, cells[instance.cell], probability, MAX_LEAVES)
        if result.status != "enable" and result.truncated:
            result = analyse_flop(netlist, cells, instance, cells[instance.cell], probability, RETRY_LEAVES)
        enables[name] = result
        if count % 2000 == 0:
            progress(f"  {count} flip-flops analysed")

    # choose one enable a register, shared by all of its bits where possible
    def normalise(cover):
        roots = set()
        for net, asserted_high in cover:
            root, same = signal_root(netlist, cells, net)
            roots.add((root, asserted_high == same))
        return tuple(sorted(roots))

    def duty(key):
        return min(1.0, sum(probability(root, asserted_high) for root, asserted_high in key))

    options = {name: {normalise(cover) for cover in result.candidates} for name, result in enables.items()}
    sharing = collections.Counter(key for keys in options.values() for key in keys)
    registers = collections.defaultdict(list)
    for name in flops:
        if options[name]:
            registers[register_of(name)].append(name)
    chosen = {}
    for register, members in registers.items():
        common = set.intersection(*(options[name] for name in members))
        for name in members:
            pool = common or options[name]
            chosen[name] = min(pool, key=lambda key: (duty(key), -sharing[key], key))

    # group the flops by enable and clock
    groups = collections.defaultdict(list)
    for name, key in chosen.items():
        root, gates, _ = tree.sinks[name]
        groups[(key, root, gates)].append(name)

    def saving_of(name, key):
        current = fraction[name]
        if current <= 0:
            return 0.0, current
        remaining = min(current, duty(key)) / current
        return 1.0 - remaining, current

    group_rows = []
    for (key, root, gates), members in groups.items():
        enable_duty = duty(key)
        flop_power = sum(power[name].total for name in members)
        pin_saved = leaf_saved = path_saved = 0.0
        for name in members:
            share, _ = saving_of(name, key)
            pin_saved += clock_pin[name] * share
            leaf_saved += leaf_share[name] * share
            path_saved += path_share[name] * share
        current = max(fraction[name] for name in members)
        gate_cost = (gate_fixed * current + gate_slope * root_rate[root] * min(current, enable_duty)
                     + sum(leaf_share[name] for name in members) / len(members))
        units_here = collections.Counter(units[name] for name in members)
        group_rows.append({
            "key": key, "root": root, "gates": gates, "members": members, "duty": enable_duty,
            "power": flop_power, "clock_pin": sum(clock_pin[name] for name in members),
            "pin_saved": pin_saved, "leaf_saved": leaf_saved, "path_saved": path_saved, "gate_cost": gate_cost,
            "units": units_here, "fraction": current})
    group_rows.sort(key=lambda group: -group["power"])
    progress(f"{len(chosen)} flip-flops with an enable in {len(group_rows)} groups")

    # check that no Q toggles more often than its enable allows
    quantum = min(rate for rate, _ in activity.values() if rate > 0)
    violations = []
    for name, key in chosen.items():
        allowed = min(duty(key), fraction[name]) * root_rate[tree.sinks[name][0]] / 2
        if pin_activity(activity, name, "Q")[0] > allowed + 2 * quantum:
            violations.append(name)
    progress(f"{len(violations)} flops toggle Q more often than their enable allows"
             + (f", for example {violations[0]}" if violations else ""))
    if violations:
        raise InputError(f"the enables of {len(violations)} flops contradict their Q activity, for example {violations[0]}")

    # classify the flip-flops
    classes = collections.Counter()
    class_power = collections.Counter()
    for name in flops:
        status = enables[name].status
        gated = bool(tree.sinks[name][1])
        marked = rtl_enable_mark(name)
        if status == "enable":
            label = "enable found"
        elif status == "never loads":
            label = "D always equals Q"
        elif marked:
            label = "enable in the name, none found"
        else:
            label = "no enable, loaded every cycle" + (" (cone cut)" if status == "undetermined" else "")
        label += ", behind a clock gate" if gated else ", ungated"
        classes[label] += 1
        class_power[label] += power[name].total
    rows = [[label, classes[label], mw(class_power[label]), percent(class_power[label], by_kind["flip-flop"][4])]
            for label in sorted(classes)]
    rows.append(["total", len(flops), mw(by_kind["flip-flop"][4]), "100.0"])
    marked_found = sum(1 for name in flops if rtl_enable_mark(name) and enables[name].status == "enable")
    marked_total = sum(1 for name in flops if rtl_enable_mark(name))
    unmarked_found = sum(1 for name in flops if not rtl_enable_mark(name) and enables[name].status == "enable")
    multi = sum(1 for name in chosen if len(chosen[name]) > 1)
    table("Flip-flops by enable (spares excluded)", ["class", "flops", "mW", "% of flops"], rows,
          f"An enable is a net in the D cone (up to {MAX_LEAVES} leaves, {RETRY_LEAVES} on a retry, {MAX_DEPTH} gate levels,\n"
          f"buffers free) whose inactive value forces D = Q over every value of the cone's leaves. Where no\n"
          f"single net does, an OR of up to {MAX_TERMS} nets is taken ({multi} flops), and its duty is the sum of theirs.\n"
          f"Each register takes the enable common to all its bits with the lowest duty. Of the {marked_total} flops\n"
          f"named with an enable by synthesis, {marked_found} are found; {unmarked_found} flops named without one have one.\n"
          f"'Cone cut' means the feedback from Q was not reached within the limits.")

    # list the top groups
    def enable_name(key):
        return " | ".join(("" if asserted_high else "!") + root for root, asserted_high in key)

    def clock_name(root, gates):
        return gates[-1].rsplit(".u_icg", 1)[0] if gates else root

    rows = []
    for group in group_rows[:TOP_GROUPS]:
        sizes = collections.Counter(register_of(name) for name in group["members"])
        largest = max(sizes, key=lambda register: (sizes[register], register))
        example = largest + (f" (+{len(sizes) - 1})" if len(sizes) > 1 else "")
        net = group["pin_saved"] + group["leaf_saved"] - group["gate_cost"]
        rows.append([enable_name(group["key"]), len(group["members"]), f"{group['duty']:.4f}",
                     clock_name(group["root"], group["gates"]), f"{group['fraction']:.3f}", uw(group["power"]),
                     uw(group["clock_pin"]), uw(group["leaf_saved"]), uw(net), example])
    table(f"Top {TOP_GROUPS} enable groups by flip-flop power (uW)",
          ["enable", "flops", "duty", "clock", "g", "flop power", "clock pin", "leaf saved", "net saving",
           "largest register"], rows,
          "Duty is the fraction of the time the enable is asserted, from the static probability in activity.tcl,\n"
          "and g the fraction of clock edges the flops see now. An enable named after a register is that\n"
          "register's Q. The net saving is defined under the savings table below.")

    # count the flip-flops per unit
    per_unit = collections.defaultdict(collections.Counter)
    for name in flops:
        unit = units[name]
        entry = per_unit[unit]
        entry["flops"] += 1
        entry["power"] += power[name].total
        if bool(tree.sinks[name][1]):
            entry["gated"] += 1
        if name in chosen:
            entry["enable"] += 1
            entry["enable_power"] += power[name].total
        else:
            entry["plain"] += 1
            entry["plain_power"] += power[name].total
    unit_groups = collections.Counter()
    for group in group_rows:
        for unit in group["units"]:
            unit_groups[unit] += 1
    rows = []
    for unit, entry in sorted(per_unit.items(), key=lambda item: -item[1]["power"]):
        rows.append([unit, entry["flops"], entry["gated"], entry["enable"], unit_groups[unit], entry["plain"],
                     mw(entry["power"]), mw(entry["enable_power"]), mw(entry["plain_power"])])
    table("Flip-flops per unit", ["unit", "flops", "behind gate", "with enable", "groups", "no enable",
                                  "mW all", "mW enable", "mW no enable"], rows,
          "A group that spans units is counted in each of them.")

    # estimate the savings
    rows = []
    unit_savings = {size: collections.Counter() for size in GROUP_SIZES}
    for size in GROUP_SIZES:
        picked = [group for group in group_rows if len(group["members"]) >= size]
        pin_saved = sum(group["pin_saved"] for group in picked)
        leaf_saved = sum(group["leaf_saved"] for group in picked)
        path_saved = sum(group["path_saved"] for group in picked)
        gate_cost = sum(group["gate_cost"] for group in picked)
        profitable = [group for group in picked if group["pin_saved"] + group["leaf_saved"] > group["gate_cost"]]
        profitable_net = sum(group["pin_saved"] + group["leaf_saved"] - group["gate_cost"] for group in profitable)
        upper = sum(max(0.0, group["pin_saved"] + group["path_saved"] - group["gate_cost"]) for group in picked)
        rows.append([size, len(picked), sum(len(group["members"]) for group in picked), mw(pin_saved), mw(leaf_saved),
                     mw(gate_cost), mw(pin_saved + leaf_saved - gate_cost), len(profitable), mw(profitable_net),
                     percent(profitable_net, total), mw(upper)])
        for group in profitable:
            cost_share = group["gate_cost"] / len(group["members"])
            for name in group["members"]:
                share, _ = saving_of(name, group["key"])
                unit_savings[size][units[name]] += (clock_pin[name] + leaf_share[name]) * share - cost_share
    table("Saving if every enable group of at least N flops were gated (mW)",
          ["N", "groups", "flops", "clock pin", "leaf", "gates", "net", "worth it", "net of those", "% of total",
           "full tree"], rows,
          f"A flop saves its clock-pin power and its share of its leaf buffer (buffer power over the sinks it\n"
          f"drives) times 1 - d/g, where d is the enable's duty and g the fraction of clocks the flop sees now\n"
          f"(1 when ungated). Behind an existing gate the overlap of the two enables is taken at its largest,\n"
          f"min(d, g), so the figure is a lower bound there. Each group pays one {GATE_CELL} at\n"
          f"{gate_fixed * 1e6:.2f} uW x g + {gate_slope * 1e15:.2f} fJ x its output clock rate, fitted on the {gate_count} existing gates,\n"
          f"plus the leaf share of one sink for its own clock pin.\n"
          f"'Worth it' keeps the groups whose saving exceeds their gate. 'Full tree' is the upper bound when\n"
          f"every tree buffer above the flop thins out too, again only for groups that pay.")
    all_units = sorted({unit for savings in unit_savings.values() for unit in savings},
                       key=lambda unit: -unit_savings[GROUP_SIZES[0]][unit])
    rows = [[unit] + [mw(unit_savings[size][unit]) for size in GROUP_SIZES] for unit in all_units]
    rows.append(["total"] + [mw(sum(unit_savings[size].values())) for size in GROUP_SIZES])
    table("Net saving per unit, groups that pay only (mW)", ["unit"] + [f"N >= {size}" for size in GROUP_SIZES], rows)

    # split the total by what gating can reach
    enable_clock = sum(clock_pin[name] + leaf_share[name] for name in chosen)
    plain_clock = sum(clock_pin[name] + leaf_share[name] for name in flops if name not in chosen)
    flop_data = by_kind["flip-flop"][4] - sum(clock_pin.values())
    other_leaves = sum(share for sink, share in leaf_share.items() if sink not in flops)
    upper_tree = by_kind["clock buffer"][4] - sum(leaf_share.values())
    reachable = sum(group["pin_saved"] + group["leaf_saved"] for group in group_rows)
    best = sum(unit_savings[4].values())
    rest = total - enable_clock - plain_clock - flop_data - other_leaves - upper_tree
    rest -= by_kind["clock gate"][4] + by_kind["SRAM macro"][4] + by_kind["spare"][4]
    rows = [
        ["clock pins and leaf shares of flops with an enable", mw(enable_clock), percent(enable_clock, total)],
        ["  of which gating removes before the gates' cost", mw(reachable), percent(reachable, total)],
        ["  of which groups of 4 or more that pay keep, net", mw(best), percent(best, total)],
        ["clock pins and leaf shares of flops without an enable", mw(plain_clock), percent(plain_clock, total)],
        ["data power of the flip-flops (Q and D internal, Q net, leakage)", mw(flop_data), percent(flop_data, total)],
        ["leaf shares of existing gates, SRAM clock pins and spare flops", mw(other_leaves), percent(other_leaves, total)],
        ["clock tree above the leaves", mw(upper_tree), percent(upper_tree, total)],
        ["existing clock gates", mw(by_kind["clock gate"][4]), percent(by_kind["clock gate"][4], total)],
        ["SRAM macros", mw(by_kind["SRAM macro"][4]), percent(by_kind["SRAM macro"][4], total)],
        ["spare cells", mw(by_kind["spare"][4]), percent(by_kind["spare"][4], total)],
        ["combinational logic, repair buffers, ties", mw(rest), percent(rest, total)],
        ["total", mw(total), "100.0"]]
    table("What clock gating of the enables can reach (mW)", ["part", "mW", "%"], rows,
          "The indented rows are parts of the first. Clock gating of enables reaches only the first row.")

    # list the registers that load rarely
    rare = collections.defaultdict(lambda: [0, 0.0, 1.0])
    for name, key in chosen.items():
        if not tree.sinks[name][1] and duty(key) < 0.01:
            entry = rare[register_of(name)]
            entry[0] += 1
            entry[1] += power[name].total
            entry[2] = min(entry[2], duty(key))
    rows = [[register, entry[0], f"{entry[2]:.5f}", uw(entry[1])]
            for register, entry in sorted(rare.items(), key=lambda item: -item[1][1])[:TOP_GROUPS]]
    table("Ungated registers whose enable is asserted under 1% of the time (top by power, uW)",
          ["register", "flops", "duty", "power"], rows,
          f"{sum(entry[0] for entry in rare.values())} flops in {len(rare)} registers, "
          f"{mw(sum(entry[1] for entry in rare.values()))} mW in all.")

    # list the ungated registers that load every cycle
    plain = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in flops:
        if name not in chosen and not tree.sinks[name][1]:
            entry = plain[register_of(name)]
            entry[0] += 1
            entry[1] += power[name].total
            entry[2] += pin_activity(activity, name, "Q")[0] / (root_rate[tree.sinks[name][0]] / 2)
    rows = [[register, entry[0], f"{entry[2] / entry[0]:.4f}", uw(entry[1])]
            for register, entry in sorted(plain.items(), key=lambda item: -item[1][1])[:TOP_GROUPS]]
    table("Ungated registers without an enable (top by power, uW)",
          ["register", "flops", "Q toggles a cycle", "power"], rows,
          f"{sum(entry[0] for entry in plain.values())} flops in {len(plain)} registers, "
          f"{mw(sum(entry[1] for entry in plain.values()))} mW in all. A low toggle rate marks a register whose RTL\n"
          f"could be given an enable.")

    # show the SRAM enables
    rows = []
    for name in sorted(name for name, kind in kinds.items() if kind == "SRAM macro"):
        pins = sorted(key.rsplit(".", 1)[1] for key in activity
                      if key.startswith(name + ".") and re.search(r"\.[A-Z]_(MEN|REN|WEN|CEN)$", key))
        if not pins:
            raise InputError(f"activity.tcl annotates no enable pin of {name}")
        described = "  ".join(f"{pin} {activity[name + '.' + pin][1]:.2g}" for pin in pins)
        rows.append([name, power[name].cell, uw(power[name].total), described])
    table("SRAM macros and the duty of their enables (uW)", ["macro", "cell", "power", "enable duty"], rows)
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, KeyError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
