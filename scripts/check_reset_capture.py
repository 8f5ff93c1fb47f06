#!/usr/bin/env python3
"""Check where the outputs of the reset synchronizers go in a gate-level netlist.

A reset synchronizer's flip-flops are cleared asynchronously, so their outputs fall at any point of the
clock cycle. Such an output may reach a reset pin, the next stage of its own chain, a scan data pin, or
the first stage of a listed synchronizer. A flip-flop or macro that takes it on any other pin samples it
while it may be changing, and fails the check.

The trace starts at the outputs of every flip-flop whose instance name starts with a --source prefix and
runs forward through combinational cells. Cell pins and their directions come from the Liberty files.

usage: check_reset_capture.py --netlist V --liberty LIB [--liberty LIB ...]
           --source PREFIX [--source PREFIX ...] [--allow PATTERN ...]
           [--plant-bypass PREFIX --write BAD.v]

--plant-bypass writes a copy of the netlist in which every load of the last stage of the synchronizer
PREFIX is moved onto the net at its first stage's D input, which is the structure of a capture without
a synchronizer, and checks nothing.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"check_reset_capture: FAIL {message}")
    sys.exit(1)


def read_liberty(paths):
    """Return {cell: {"outputs": set, "inputs": set, "sequential": bool, "resets": set, "scan": set}}."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            # The cell's body runs to its matching brace
            depth = 0
            start = match.end() - 1
            for pos in range(start, len(text)):
                if text[pos] == "{":
                    depth += 1
                elif text[pos] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:pos]
            info = {"outputs": set(), "inputs": set(), "sequential": False, "resets": set(), "scan": set()}
            info["sequential"] = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body))
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
                if pin.group(2) == "output":
                    info["outputs"].add(pin.group(1))
                elif pin.group(2) == "input":
                    info["inputs"].add(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
                (info["outputs"] if bus.group(2) == "output" else info["inputs"]).add(bus.group(1))
            for clear in re.finditer(r'\b(clear|preset)\s*:\s*"([^"]+)"', body):
                info["resets"].update(re.findall(r"\w+", clear.group(2)))
            # Scan pins of the kit's scan flip-flops
            info["scan"] = {p for p in info["inputs"] if p in ("SCD", "SCE")}
            if info["outputs"] or info["inputs"]:
                cells[name] = info
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


INSTANCE = re.compile(r'^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((master, name.lstrip("\\").strip(), pins, match.start(3), match.end(3)))
    unknown = sorted({m for m, _, _, _, _ in instances if m not in cells})
    if unknown:
        fail(f"cells without a Liberty entry: {', '.join(unknown[:10])}")
    if len(instances) < 10:
        fail(f"only {len(instances)} instances read from {path}")
    return text, instances


def trace(instances, cells, sources, allowed):
    loads = defaultdict(list)
    for index, (master, name, pins, _, _) in enumerate(instances):
        for pin, net in pins.items():
            if pin in cells[master]["inputs"]:
                loads[net].append(index)
    starts = []
    for master, name, pins, _, _ in instances:
        if cells[master]["sequential"] and any(name.startswith(p) for p in sources):
            for pin, net in pins.items():
                if pin in cells[master]["outputs"] and net:
                    starts.append((name, net))
    if not starts:
        fail(f"no flip-flop of {', '.join(sources)} in the netlist")
    findings = {"reset": 0, "chain": 0, "scan": 0, "allowed": []}
    bad = []
    seen_nets = set()
    for source, net in starts:
        work = [net]
        while work:
            current = work.pop()
            if (source, current) in seen_nets:
                continue
            seen_nets.add((source, current))
            for index in loads.get(current, []):
                master, name, pins, _, _ = instances[index]
                info = cells[master]
                taken = [p for p, n in pins.items() if n == current and p in info["inputs"]]
                if not info["sequential"]:
                    for pin, out in pins.items():
                        if pin in info["outputs"] and out:
                            work.append(out)
                    continue
                for pin in taken:
                    if pin in info["resets"]:
                        findings["reset"] += 1
                    elif pin in info["scan"]:
                        findings["scan"] += 1
                    elif any(name.startswith(p) for p in sources if source.startswith(p)):
                        findings["chain"] += 1
                    elif any(fnmatch.fnmatchcase(name, a) for a in allowed):
                        findings["allowed"].append(f"{name}/{pin}")
                    else:
                        bad.append(f"{source} reaches {name}/{pin} ({master})")
    return starts, findings, bad


def plant_bypass(text, instances, cells, prefix, out_path):
    stages = [(m, n, p) for m, n, p, _, _ in instances if cells[m]["sequential"] and n.startswith(prefix + ".")]
    if len(stages) < 2:
        fail(f"no two-stage synchronizer {prefix} to bypass")
    first = [s for s in stages if ".stage1" in s[1]]
    last = [s for s in stages if ".stage1" not in s[1]]
    if len(first) != 1 or len(last) != 1:
        fail(f"cannot tell the stages of {prefix}: {[s[1] for s in stages]}")
    d_net = first[0][2].get("D")
    q_net = next((n for p, n in last[0][2].items() if p in cells[last[0][0]]["outputs"]), None)
    if not d_net or not q_net:
        fail(f"no D or Q net on {prefix}")
    moved = 0
    pieces = []
    cursor = 0
    for master, name, pins, start, end in instances:
        if name == last[0][1] or name == first[0][1]:
            continue
        body = text[start:end]
        new_body = body
        for pin, net in pins.items():
            if net == q_net and pin in cells[master]["inputs"] and pin not in cells[master]["scan"]:
                new_body = re.sub(r'(\.' + pin + r'\s*\(\s*)' + re.escape(net) + r'(\s*\))',
                                  lambda m: m.group(1) + d_net + (" " if d_net.startswith("\\") else "") + m.group(2),
                                  new_body)
                moved += 1
        if new_body != body:
            pieces.append(text[cursor:start])
            pieces.append(new_body)
            cursor = end
    pieces.append(text[cursor:])
    if moved == 0:
        fail(f"no load of {q_net} to move")
    open(out_path, "w").write("".join(pieces))
    print(f"check_reset_capture: moved {moved} loads of {q_net} onto {d_net} in {out_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--source", action="append", required=True)
    parser.add_argument("--allow", action="append", default=[])
    parser.add_argument("--plant-bypass")
    parser.add_argument("--write")
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    text, instances = read_netlist(args.netlist, cells)
    if args.plant_bypass:
        if not args.write:
            fail("--plant-bypass needs --write")
        plant_bypass(text, instances, cells, args.plant_bypass, args.write)
        return
    starts, findings, bad = trace(instances, cells, args.source, args.allow)
    print(f"check_reset_capture: {len(instances)} instances, {len(starts)} synchronizer outputs traced")
    print(f"check_reset_capture: {findings['reset']} reset pins, {findings['chain']} chain stages, "
          f"{findings['scan']} scan pins, {len(findings['allowed'])} listed synchronizer stages")
    for item in findings["allowed"]:
        print(f"check_reset_capture: listed synchronizer {item}")
    missing = [a for a in args.allow if not any(fnmatch.fnmatchcase(i.split('/')[0], a) for i in findings["allowed"])]
    for item in bad:
        print(f"check_reset_capture: {item}")
    if bad:
        fail(f"{len(bad)} capture(s) of a reset synchronizer's output outside a synchronizer")
    if missing:
        fail(f"listed synchronizer(s) not reached: {', '.join(missing)}")
    print("check_reset_capture: PASS")


if __name__ == "__main__":
    main()
