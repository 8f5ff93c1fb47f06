#!/usr/bin/env python3
# Spare cell census

import argparse
import collections
import fnmatch
import os
import re
import sys
import time
import types

STAGES = ["spares", "scan_stitch", "repair", "placed", "cts", "route_global", "route_detail",
          "route_eco", "final", "eco_a", "eco_b"]
LEGALIZING = {"placed", "cts", "route_global", "route_eco"}
BUFFERING = {"repair", "cts", "route_global", "route_eco"}
AFTER_TREE = set(STAGES[STAGES.index("cts"):])

SPARE_PREFIX = "spare_"
FLOP_PATTERN = "sg13g2_sdfrbpq_*"
GATE_PATTERN = "*lgcp*"
RESET_BUFFERS = ("sg13g2_buf_*", "sg13g2_dlygate*")
INVERTERS = "sg13g2_inv_*"
CLOCK_CELLS = ("sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_clkbuf_*", "sg13g2_clkinv_*", "sg13g2_dlygate*")
REFERENCE_PATTERN = "u_config_registers.*"
SRAM_PATTERN = "RM_IHPSG13_*"
PRINT_LIMIT = 8


class CensusError(Exception):
    pass


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def unescape(name):
    if "\\" in name:
        return re.sub(r"\\(.)", r"\1", name)
    return name


def say(text):
    print(text, flush=True)


# LEF pins

class Library:
    def __init__(self):
        self.pins = {}
        self.files = []

    def read(self, path):
        if not os.path.isfile(path):
            raise CensusError(f"no LEF file {path}")
        macro = pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    self.pins[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    self.pins[macro][pin] = [None, "SIGNAL"]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin][0] = words[1].rstrip(";")
                elif macro and pin and words[0] == "USE":
                    self.pins[macro][pin][1] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
        self.files.append(path)

    def signal_pins(self, master):
        if master not in self.pins:
            raise CensusError(f"master {master} is in no LEF read")
        result = {}
        for pin, (direction, use) in self.pins[master].items():
            if use in ("POWER", "GROUND"):
                continue
            if direction not in ("INPUT", "OUTPUT"):
                raise CensusError(f"pin {master}/{pin} has direction {direction}")
            result[pin] = direction
        return result

    def direction(self, master, pin):
        if master not in self.pins:
            raise CensusError(f"master {master} is in no LEF read")
        if pin not in self.pins[master]:
            raise CensusError(f"master {master} has no pin {pin} in LEF")
        direction = self.pins[master][pin][0]
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            raise CensusError(f"pin {master}/{pin} has direction {direction}")
        return direction


# DEF reader

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = collections.defaultdict(dict)
        self.port_nets = {}

    def read(self):
        if not os.path.isfile(self.path):
            raise CensusError(f"no DEF file {self.path}")
        seen = set()
        with open(self.path, errors="replace") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "UNITS" and len(words) >= 4:
                    self.units = int(words[3])
                elif keyword == "COMPONENTS":
                    self._components(lines, int(words[1]))
                    seen.add(keyword)
                elif keyword == "PINS":
                    self._pins(lines, int(words[1]))
                    seen.add(keyword)
                elif keyword == "NETS":
                    self._nets(lines, int(words[1]))
                    seen.add(keyword)
                elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                    seen.add("END DESIGN")
        for section in ("COMPONENTS", "PINS", "NETS", "END DESIGN"):
            if section not in seen:
                raise CensusError(f"{self.path} has no {section}")
        if not self.units:
            raise CensusError(f"{self.path} has no UNITS DISTANCE MICRONS")

    # Read statements up to END of the section, which every caller counts against the header
    @staticmethod
    def _statements(lines, section):
        statement = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not statement and words[0] == "END":
                if len(words) < 2 or words[1] != section:
                    raise CensusError(f"END {section} expected, found {line.strip()}")
                return
            statement.extend(words)
            if words[-1] == ";" or words[-1].endswith(";"):
                yield statement
                statement = []
        raise CensusError(f"the file ends inside {section}")

    def _components(self, lines, count):
        found = 0
        for words in self._statements(lines, "COMPONENTS"):
            if words[0] != "-" or len(words) < 3:
                raise CensusError(f"component not understood: {' '.join(words[:6])}")
            name = unescape(words[1])
            self.masters[name] = words[2]
            found += 1
            if not name.startswith(SPARE_PREFIX):
                continue
            status, x, y, orient = "UNPLACED", None, None, None
            for index, word in enumerate(words):
                if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    status = words[index + 1]
                    if status != "UNPLACED":
                        if words[index + 2] != "(" or words[index + 5] != ")":
                            raise CensusError(f"placement of {name} not understood")
                        x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            self.places[name] = (status, x, y, orient)
        if found != count:
            raise CensusError(f"COMPONENTS holds {found} statements, its header says {count}")

    def _pins(self, lines, count):
        found = 0
        for words in self._statements(lines, "PINS"):
            if words[0] != "-":
                raise CensusError(f"pin not understood: {' '.join(words[:6])}")
            name = unescape(words[1])
            direction = None
            for index, word in enumerate(words[:-1]):
                if word == "DIRECTION":
                    direction = words[index + 1]
            if direction is None:
                raise CensusError(f"port {name} has no DIRECTION")
            self.ports[name] = direction
            found += 1
        if found != count:
            raise CensusError(f"PINS holds {found} statements, its header says {count}")

    # Stream the nets. Only the connections ahead of the first + are kept, and the wiring after
    # them is skipped line by line up to the closing semicolon, which keeps a routed DEF fast.
    def _nets(self, lines, count):
        found = 0
        net = None
        connections = []
        in_wiring = False
        pending = []
        for line in lines:
            if in_wiring:
                if line.rstrip().endswith(";"):
                    in_wiring = False
                    self._add_net(net, connections)
                    found += 1
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            if net is None:
                if words[0] == "END":
                    if len(words) < 2 or words[1] != "NETS":
                        raise CensusError(f"END NETS expected, found {line.strip()}")
                    if found != count:
                        raise CensusError(f"NETS holds {found} statements, its header says {count}")
                    return
                if words[0] != "-" or len(words) < 2:
                    raise CensusError(f"net not understood: {line.strip()[:80]}")
                net = unescape(words[1])
                connections = []
                pending = []
                words = words[2:]
            done = False
            for index, word in enumerate(words):
                if pending:
                    if word == ")":
                        if len(pending) < 3:
                            raise CensusError(f"connection of net {net} not understood")
                        connections.append((pending[1], pending[2]))
                        pending = []
                    else:
                        pending.append(word)
                elif word == "(":
                    pending = ["("]
                elif word == ";":
                    done = True
                    break
                elif word == "+":
                    if words[-1].endswith(";"):
                        done = True
                    else:
                        in_wiring = True
                    break
                else:
                    raise CensusError(f"net {net} holds {word} among its connections")
            if done:
                self._add_net(net, connections)
                found += 1
                net = None
        raise CensusError("the file ends inside NETS")

    def _add_net(self, net, connections):
        pins = []
        for instance, pin in connections:
            instance, pin = unescape(instance), unescape(pin)
            if instance == "PIN":
                pins.append((None, pin))
                self.port_nets[pin] = net
            else:
                pins.append((instance, pin))
                self.pin_nets[instance][pin] = net
        self.nets[net] = pins


# Tracing through the netlist

class Tracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library

    def drivers(self, net):
        result = []
        for instance, pin in self.design.nets.get(net, ()):
            if instance is None:
                direction = self.design.ports.get(pin)
                if direction is None:
                    raise CensusError(f"net {net} names port {pin}, which PINS lacks")
                if direction in ("INPUT", "INOUT"):
                    result.append((None, pin))
                continue
            master = self.design.masters.get(instance)
            if master is None:
                raise CensusError(f"net {net} names instance {instance}, which COMPONENTS lacks")
            if self.library.direction(master, pin) in ("OUTPUT", "INOUT"):
                result.append((instance, pin))
        return result

    def driver(self, net):
        found = self.drivers(net)
        if not found:
            return None
        if len(found) > 1:
            return ("multiple", ",".join(f"{i or 'port'}/{p}" for i, p in found))
        return found[0]

    def single_input(self, instance):
        master = self.design.masters[instance]
        inputs = [p for p, d in self.library.signal_pins(master).items() if d == "INPUT"]
        if len(inputs) != 1:
            return None
        return inputs[0]

    # Return the first driver above a net that is neither buffer nor inverter, by name and with its
    # master. Repair builds trees of inverters as well as buffers, so the inverters are passed and
    # counted, and an odd count is part of the root.
    def root(self, net, through):
        steps = 0
        inverted = False
        while net is not None and steps < 200:
            found = self.driver(net)
            if found is None:
                return f"undriven {net}", f"undriven {net}"
            instance, pin = found
            if instance == "multiple":
                return f"drivers {pin}", f"drivers {pin}"
            master = self.design.masters[instance] if instance else None
            if instance and (matches(master, through) or fnmatch.fnmatchcase(master, INVERTERS)):
                inverted ^= fnmatch.fnmatchcase(master, INVERTERS)
                net = self.input_net(instance)
                steps += 1
                continue
            key = f"port {pin}" if instance is None else instance
            label = key if instance is None else f"{instance} {master}"
            if inverted:
                return key + " inverted", label + " inverted"
            return key, label
        return f"loop at {net}", f"loop at {net}"

    def input_net(self, instance):
        source = self.single_input(instance)
        return self.design.pin_nets[instance].get(source) if source else None

    # Return the drivers above a clock net, as (name, master) pairs, and how the chain ends
    def clock_chain(self, net):
        chain = []
        steps = 0
        while net is not None and steps < 200:
            found = self.driver(net)
            if found is None:
                return chain, f"undriven {net}"
            instance, pin = found
            if instance == "multiple":
                return chain, f"drivers {pin}"
            if instance is None:
                return chain, f"port {pin}"
            master = self.design.masters[instance]
            if fnmatch.fnmatchcase(master, GATE_PATTERN):
                source = "CLK"
            elif matches(master, CLOCK_CELLS):
                source = self.single_input(instance)
            else:
                return chain, f"{instance}/{pin} {master}"
            chain.append((instance, master))
            net = self.design.pin_nets[instance].get(source) if source else None
            if net is None:
                return chain, f"{instance} {master} with its clock input open"
            steps += 1
        return chain, f"loop at {net}"


# One spare

class Spare:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "inputs", "roots", "outputs",
                 "clock_chain", "clock_end", "reset_root")

    def is_flop(self):
        return fnmatch.fnmatchcase(self.master, FLOP_PATTERN)

    def gates(self):
        return [name for name, master in self.clock_chain if fnmatch.fnmatchcase(master, GATE_PATTERN)]

    def line(self, units):
        where = "-" if self.x is None else f"{self.x / units:.3f} {self.y / units:.3f} {self.orient}"
        inputs = " ".join(f"{pin}={net or '-'}" for pin, net in sorted(self.inputs.items()))
        outputs = " ".join(f"{pin}={net or '-'}/{loads}" for pin, (net, loads) in sorted(self.outputs.items()))
        text = f"{self.name} {self.master} {self.status} {where} in {inputs or '-'} out {outputs or '-'}"
        if self.is_flop():
            chain = " <- ".join(f"{name} {master}" for name, master in self.clock_chain)
            text += f"\n    clock: {chain + ' <- ' if chain else ''}{self.clock_end}"
            gates = self.gates()
            if gates:
                text += f" (clock gates {' '.join(gates)})"
            text += f"\n    reset: {self.reset_root[1]}"
        return text


def take_census(design, library):
    tracer = Tracer(design, library)
    spares = {}
    for name, (status, x, y, orient) in design.places.items():
        spare = Spare()
        spare.name, spare.master = name, design.masters[name]
        spare.status, spare.x, spare.y, spare.orient = status, x, y, orient
        spare.inputs, spare.roots, spare.outputs = {}, {}, {}
        connected = design.pin_nets.get(name, {})
        for pin, direction in library.signal_pins(spare.master).items():
            net = connected.get(pin)
            if direction == "INPUT":
                spare.inputs[pin] = net
                spare.roots[pin] = tracer.root(net, RESET_BUFFERS) if net else (None, "open")
            else:
                loads = len(design.nets[net]) - 1 if net else 0
                spare.outputs[pin] = (net, loads)
        unknown = set(connected) - set(spare.inputs) - set(spare.outputs)
        if unknown:
            raise CensusError(f"{name} connects pins {' '.join(sorted(unknown))} that {spare.master} lacks")
        spare.clock_chain, spare.clock_end, spare.reset_root = [], None, None
        if spare.is_flop():
            for pin in ("CLK", "RESET_B"):
                if pin not in spare.inputs:
                    raise CensusError(f"{spare.master} has no input {pin}")
            if spare.inputs["CLK"]:
                spare.clock_chain, spare.clock_end = tracer.clock_chain(spare.inputs["CLK"])
            else:
                spare.clock_end = "open"
            spare.reset_root = spare.roots["RESET_B"]
        spares[name] = spare
    return spares, tracer


def reference_reset(design, tracer):
    roots = collections.Counter()
    for name, pins in design.pin_nets.items():
        if fnmatch.fnmatchcase(name, REFERENCE_PATTERN) and "RESET_B" in pins \
                and not name.startswith(SPARE_PREFIX):
            roots[tracer.root(pins["RESET_B"], RESET_BUFFERS)] += 1
    return roots


# Comparison of two stages

class Verdict:
    def __init__(self, report):
        self.report = report
        self.failures = 0
        self.allowed = 0
        self.printed = collections.Counter()

    def fail(self, rule, text):
        self.failures += 1
        line = f"FAIL {rule}: {text}"
        self.report.append(line)
        self.printed[rule] += 1
        if self.printed[rule] <= PRINT_LIMIT:
            say(line)
        elif self.printed[rule] == PRINT_LIMIT + 1:
            say(f"census: further {rule} failures are listed in the census file only")

    def allow(self, text):
        self.allowed += 1
        self.report.append(f"allowed: {text}")


def compare(stage, before, after, taken, bound, units, verdict):
    window = STAGES[STAGES.index(before.stage) + 1:STAGES.index(stage) + 1]
    rules = set(window)
    renames = "eco_a" in rules
    legalizes = bool(rules & LEGALIZING)
    buffers = bool(rules & BUFFERING)

    # Count the tie pins that the taken spares gave up
    released = collections.Counter()
    if "eco_b" in rules:
        for name in taken & set(before.spares) & set(after.spares):
            for pin, net in before.spares[name].inputs.items():
                if net and after.spares[name].inputs.get(pin) != net:
                    released[net] += 1

    # Names and masters
    for name in sorted(set(before.spares) - set(after.spares)):
        verdict.fail("removed", f"{name} ({before.spares[name].master}) is gone")
    for name in sorted(set(after.spares) - set(before.spares)):
        verdict.fail("added", f"{name} ({after.spares[name].master}) is new")
    for name in sorted(set(before.spares) & set(after.spares)):
        old, new = before.spares[name], after.spares[name]
        if old.master != new.master:
            verdict.fail("master", f"{name} went from {old.master} to {new.master}")
            continue
        is_taken = "eco_b" in rules and name in taken
        changed = False

        # Location
        if (old.x, old.y, old.orient) != (new.x, new.y, new.orient):
            if old.x is None or new.x is None:
                verdict.fail("location", f"{name} has no location")
                continue
            dx, dy = abs(new.x - old.x) / units, abs(new.y - old.y) / units
            text = f"{name} moved by {dx:.3f} {dy:.3f} um, {old.orient} to {new.orient}"
            if legalizes and dx <= bound[0] and dy <= bound[1]:
                verdict.allow(text)
            else:
                verdict.fail("location", text)
        if old.status != new.status:
            verdict.fail("status", f"{name} went from {old.status} to {new.status}")

        # Inputs
        for pin in sorted(new.inputs):
            old_net, new_net = old.inputs.get(pin), new.inputs[pin]
            old_root, new_root = old.roots.get(pin, (None, "open")), new.roots[pin]
            same_root = old_root[0] == new_root[0]
            if old_net == new_net and (same_root or not new.is_flop()):
                continue
            changed = True
            text = f"{name} {pin} went from {old_net or '-'} to {new_net or '-'}"
            if is_taken:
                verdict.allow(text)
            elif new.is_flop() and pin == "SCD" and "scan_stitch" in rules:
                verdict.allow(text)
            elif new.is_flop() and pin == "CLK" and "cts" in rules:
                verdict.allow(text)
            elif new.is_flop() and pin == "CLK" and renames and old_net != new_net \
                    and (old.clock_chain, old.clock_end) == (new.clock_chain, new.clock_end):
                verdict.allow(text + ", on the same clock chain")
            elif new.is_flop() and pin in ("RESET_B", "SCE", "SCD") and same_root and (buffers or renames) \
                    and (pin == "RESET_B" or buffers):
                verdict.allow(text + f", root still {new_root[1]}")
            else:
                if not same_root:
                    text += f", root {old_root[1]} to {new_root[1]}"
                verdict.fail("input", text)

        # Clock chain above a flop whose CLK net stayed
        if new.is_flop() and old.inputs.get("CLK") == new.inputs.get("CLK") \
                and (old.clock_chain, old.clock_end) != (new.clock_chain, new.clock_end) \
                and "cts" not in rules and not is_taken:
            old_chain = [n for n, _ in old.clock_chain]
            new_chain = [n for n, _ in new.clock_chain]
            if (old_chain, old.clock_end) == (new_chain, new.clock_end) and buffers:
                verdict.allow(f"{name} clock chain kept its cells and changed a master")
            else:
                verdict.fail("clock", f"{name} clock chain changed above {new.inputs.get('CLK')}")

        # Outputs
        for pin in sorted(new.outputs):
            old_out, new_out = old.outputs.get(pin, (None, 0)), new.outputs[pin]
            if old_out == new_out:
                continue
            changed = True
            text = f"{name} {pin} went from {old_out[0] or '-'}/{old_out[1]} to {new_out[0] or '-'}/{new_out[1]}"
            if is_taken or (new.is_flop() and pin == "Q" and "scan_stitch" in rules):
                verdict.allow(text)
            elif new.master.startswith("sg13g2_tie") and released[old_out[0]] and old_out[0] == new_out[0] \
                    and new_out[1] == old_out[1] - released[old_out[0]]:
                verdict.allow(text + ", the pins of taken spares")
            elif new.is_flop() and pin == "Q" and old_out[1] == new_out[1] and (buffers or renames):
                verdict.allow(text + ", same load count")
            else:
                verdict.fail("output", text)

        if is_taken and not changed:
            verdict.fail("taken", f"{name} is listed as taken but did not change")


# Rules that hold in one stage alone

def check_stage(stage, census, reference, verdict):
    for name in sorted(census.spares):
        spare = census.spares[name]
        if spare.status not in ("PLACED", "FIXED"):
            verdict.fail("status", f"{name} is {spare.status}")
        if not spare.is_flop():
            continue
        if stage in AFTER_TREE:
            if spare.clock_end != "port clk_bb":
                verdict.fail("clock", f"{name} CLK traces to {spare.clock_end}, not the clk_bb port")
            elif spare.gates():
                verdict.fail("clock", f"{name} CLK is under clock gate {' '.join(spare.gates())}")
            elif not spare.clock_chain:
                verdict.fail("clock", f"{name} CLK is still on the clk_bb port net")
        elif spare.inputs["CLK"] != census.clock_net:
            verdict.fail("clock", f"{name} CLK is on {spare.inputs['CLK'] or '-'}, not the clk_bb port net")
        if reference and spare.reset_root[0] != reference[0]:
            verdict.fail("reset", f"{name} RESET_B root is {spare.reset_root[1]}, the registers' is {reference[1]}")


def count_masters(spares):
    return collections.Counter(spare.master for spare in spares.values())


def read_taken(path):
    if not os.path.isfile(path):
        raise CensusError(f"no list of taken spares {path}")
    names = []
    with open(path) as listing:
        for line in listing:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line.split()[0])
    return set(names)


def plant_fault(design, library, taken):
    gates = []
    for name in sorted(design.places):
        master = design.masters[name]
        if name in taken or fnmatch.fnmatchcase(master, FLOP_PATTERN) or "tie" in master:
            continue
        inputs = [p for p, d in library.signal_pins(master).items() if d == "INPUT"]
        if inputs and design.pin_nets[name].get(inputs[0]):
            gates.append((name, sorted(inputs)[0]))
    if len(gates) < 2:
        raise CensusError("too few spare gates to plant a fault in")

    # Move one input onto the clk_bb port net
    name, pin = gates[0]
    old_net = design.pin_nets[name][pin]
    new_net = design.port_nets.get("clk_bb")
    if new_net is None:
        raise CensusError("no clk_bb port net to plant a fault on")
    design.nets[old_net].remove((name, pin))
    design.nets[new_net].append((name, pin))
    design.pin_nets[name][pin] = new_net
    say(f"census: planted fault on {name}: input {pin} moved from {old_net} to {new_net}")

    # Resize another spare to a master of the same pins
    for name, _ in gates[len(gates) // 2:]:
        master = design.masters[name]
        family = master.rsplit("_", 1)[0]
        pins = library.signal_pins(master)
        for other in sorted(library.pins):
            if other != master and other.rsplit("_", 1)[0] == family and library.signal_pins(other) == pins:
                design.masters[name] = other
                say(f"census: planted fault on {name}: resized from {master} to {other}")
                return
    raise CensusError("no spare gate with another drive to plant a fault with")


def find_sram_lefs(design, library, lef_dirs):
    for master in sorted(set(design.masters.values())):
        if master in library.pins or not fnmatch.fnmatchcase(master, SRAM_PATTERN):
            continue
        for folder in lef_dirs:
            path = os.path.join(folder, master + ".lef")
            if os.path.isfile(path):
                say(f"census: reading {path}")
                library.read(path)
                break


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="Census of the spare cells over the stages of a layout.")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), default=[],
                        help=f"a stage and its DEF, in flow order ({', '.join(STAGES)})")
    parser.add_argument("--lef", action="append", default=[],
                        help="standard-cell LEF (default the platform's sg13g2_stdcell.lef)")
    parser.add_argument("--lef-dir", action="append", default=[],
                        help="folder searched for MASTER.lef of each SRAM (default the platform's and the PDK's)")
    parser.add_argument("--taken", help="spares that ECO B takes, one a line, the name first")
    parser.add_argument("--out", required=True, help="census file to write")
    parser.add_argument("--max-move", nargs=2, type=float, default=[50.0, 20.0], metavar=("X", "Y"),
                        help="legalization bound in um (default 50 20, as detail_max_displacement)")
    parser.add_argument("--synth-cells", type=int, help="cell count of the synthesized netlist")
    parser.add_argument("--cell-bar", type=int, default=64000, help="cell bar for netlist plus spares")
    parser.add_argument("--plant-fault", action="store_true",
                        help="move one spare input and resize one spare in the last DEF, which must fail")
    args = parser.parse_args()

    report = []
    verdict = Verdict(report)
    start = time.time()
    try:
        run(args, flow_home, pdk_root, report, verdict)
    except CensusError as error:
        verdict.fail("cannot run", str(error))
    except (OSError, ValueError, IndexError) as error:
        verdict.fail("cannot run", f"{type(error).__name__}: {error}")

    # Write the census and the verdict
    result = "census: PASS" if verdict.failures == 0 else f"census: FAIL ({verdict.failures})"
    report.append(result)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write("\n".join(report) + "\n")
        say(f"census: wrote {args.out} in {time.time() - start:.0f} s")
    except OSError as error:
        say(f"FAIL cannot run: {error}")
        result = f"census: FAIL ({verdict.failures + 1})"
    say(result)
    return 0 if result == "census: PASS" else 1


def run(args, flow_home, pdk_root, report, verdict):
    if not args.stage:
        raise CensusError("no --stage given")
    names = [name for name, _ in args.stage]
    for name in names:
        if name not in STAGES:
            raise CensusError(f"unknown stage {name}")
    order = [STAGES.index(name) for name in names]
    if order != sorted(order) or len(set(order)) != len(order):
        raise CensusError(f"stages out of flow order: {' '.join(names)}")
    if "eco_b" in names and not args.taken:
        raise CensusError("eco_b needs --taken")
    taken = read_taken(args.taken) if args.taken else set()

    # Read the libraries
    library = Library()
    lefs = args.lef or [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    for path in lefs:
        say(f"census: reading {path}")
        library.read(path)
    lef_dirs = args.lef_dir or [os.path.join(flow_home, "platforms/ihp-sg13g2/lef"),
                                os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")]

    bound = args.max_move
    say(f"census: legalization bound {bound[0]:g} um in x and {bound[1]:g} um in y, "
        f"at {', '.join(s for s in STAGES if s in LEGALIZING)}")
    report.append(f"legalization bound: {bound[0]:g} um in x, {bound[1]:g} um in y")
    if taken:
        report.append(f"taken by ECO B: {len(taken)} spares")

    previous = None
    reference = None
    for index, (stage, path) in enumerate(args.stage):
        began = time.time()
        say(f"census: reading {path}")
        design = Design(path)
        design.read()
        find_sram_lefs(design, library, lef_dirs)
        if args.plant_fault and index == len(args.stage) - 1:
            plant_fault(design, library, taken if stage == "eco_b" else set())

        census = types.SimpleNamespace(stage=stage)
        census.spares, tracer = take_census(design, library)
        census.clock_net = design.port_nets.get("clk_bb")
        if census.clock_net is None:
            raise CensusError(f"{path} has no net on port clk_bb")
        if not census.spares:
            raise CensusError(f"{path} holds no cell named {SPARE_PREFIX}*")

        failures, allowed = verdict.failures, verdict.allowed
        verdict.printed.clear()
        report.append(f"\n== {stage} {path}")

        # Reset root of the registers
        roots = reference_reset(design, tracer)
        if not roots:
            verdict.fail("reset", f"no {REFERENCE_PATTERN} register with RESET_B in {path}")
        else:
            root, registers = roots.most_common(1)[0]
            if reference is not None and root[0] != reference[0]:
                verdict.fail("reset", f"the registers' RESET_B root went from {reference[1]} to {root[1]}")
            reference = root
            report.append(f"register reset root: {root[1]} ({registers} of {sum(roots.values())} registers)")
            for other, registers in roots.most_common()[1:]:
                report.append(f"register reset root: {other[1]} ({registers} registers)")

        check_stage(stage, census, reference, verdict)
        if stage == "eco_b":
            for name in sorted(taken - set(census.spares)):
                verdict.fail("taken", f"{name} is listed as taken but is no spare")
        if previous is not None:
            compare(stage, previous, census, taken, bound, design.units, verdict)

        # Census lines
        for name in sorted(census.spares):
            report.append(census.spares[name].line(design.units))
        counts = count_masters(census.spares)
        for master in sorted(counts):
            report.append(f"count: {master} {counts[master]}")
        report.append(f"count: total {len(census.spares)}")
        say(f"census: {stage}: {len(census.spares)} spares, {verdict.allowed - allowed} differences allowed, "
            f"{verdict.failures - failures} failed ({time.time() - began:.0f} s)")
        previous = census
        del design, tracer

    # Counts by master
    say(f"census: {len(previous.spares)} spares in {previous.stage}")
    for master, number in sorted(counts.items()):
        say(f"census:   {master:24} {number:5}")
    if args.synth_cells is not None:
        total = args.synth_cells + len(previous.spares)
        text = (f"{args.synth_cells} synthesized cells and {len(previous.spares)} spares make {total}, "
                f"against a bar of {args.cell_bar}")
        report.append(f"size: {text}")
        if total < args.cell_bar:
            say(f"census: size: {text} ({args.cell_bar - total} below)")
        else:
            verdict.fail("size", text)


if __name__ == "__main__":
    sys.exit(main())
