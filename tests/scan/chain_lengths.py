#!/usr/bin/env python3
"""Expected scan chain lengths of a wisun_bb netlist."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
SETTING_NAMES = ["scan_chains_bb", "scan_chain_ring", "scan_clock_gate"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCKS = ("clk_bb", "clk_ring")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_]\w*)\(\s*([^()]*?)\s*\)")
PIN_START = re.compile(r"\.([A-Za-z_]\w*)\(")


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def read_settings():
    script = "source {%s}\n" % SETTINGS + "".join(f"puts \"{name}\\t${name}\"\n" for name in SETTING_NAMES)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"settings not read: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTING_NAMES if name not in values]
    if missing:
        fail(f"settings missing: {' '.join(missing)}")
    return values


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path}: no module")
    body = body.group(1)
    inputs = {}
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        high, low, name = match.groups()
        inputs[name] = abs(int(high) - int(low)) + 1 if high else 1
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, ports = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(ports))
        if len(pins) != len(PIN_START.findall(ports)):
            fail(f"{path}: pins of {name} not parsed")
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: assign statements are not followed")
    return inputs, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report", help="scan_chains.rpt of the stitch")
    parser.add_argument("-o", "--output", required=True, help="plusarg file for the testbench")
    args = parser.parse_args()

    settings = read_settings()
    chains_bb = int(settings["scan_chains_bb"])
    ring_index = int(settings["scan_chain_ring"])
    clock_gate = settings["scan_clock_gate"]

    # Read the netlist
    print(f"chain_lengths: reading {args.netlist}", flush=True)
    inputs, cells = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    print(f"chain_lengths: {len(cells)} cells", flush=True)

    # Trace each clock pin to its port through buffers, inverters and clock gates
    traced = {}

    def clock_port(net):
        path = []
        inversions = 0
        while net not in traced:
            if net in inputs and inputs[net] == 1:
                traced[net] = (net, 0)
                break
            driver = drivers.get(net)
            if driver is None:
                traced[net] = (None, 0)
                break
            master, pins = cells[driver]
            path.append((net, inversions))
            if master == clock_gate:
                net = pins.get("CLK")
            elif re.match(r"sg13g2_(buf|clkbuf|dlygate)", master):
                net = pins.get("A")
            elif re.match(r"sg13g2_(inv|clkinv)", master):
                net = pins.get("A")
                inversions += 1
            else:
                traced[net] = (None, 0)
                break
        port, tail = traced[net]
        for step, before in path:
            traced[step] = (port, tail + inversions - before)
        return traced[path[0][0]] if path else traced[net]

    # Count the scan flops on each clock
    counts = {clock: 0 for clock in CLOCKS}
    plain = 0
    for name, (master, pins) in cells.items():
        if "SCD" not in pins:
            if "CLK" in pins and master.startswith("sg13g2_df"):
                plain += 1
            continue
        port, inversions = clock_port(pins.get("CLK"))
        if port not in CLOCKS:
            fail(f"scan flop {name} is clocked from no clock port ({port})")
        if inversions % 2:
            fail(f"scan flop {name} sees an inverted {port}")
        counts[port] += 1
    print(f"chain_lengths: {counts['clk_bb']} scan flops on clk_bb, {counts['clk_ring']} on clk_ring, "
          f"{plain} plain flops", flush=True)
    if not counts["clk_bb"] or not counts["clk_ring"]:
        fail("a clock has no scan flop")

    # Split clk_bb into equal strips as the stitch does, and clk_ring into one chain
    derived = {}
    total = counts["clk_bb"]
    for index in range(chains_bb):
        derived[index] = (index + 1) * total // chains_bb - index * total // chains_bb
    derived[ring_index] = counts["clk_ring"]
    if inputs.get("scan_in") != len(derived):
        fail(f"{len(derived)} chains derived, but scan_in has {inputs.get('scan_in')} bits")

    # Hold them against the stitch report
    reported = {}
    lines = open(args.report).read().splitlines()
    if not lines or lines[0].split()[:2] != ["chain", "length"]:
        fail(f"{args.report}: no header line")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{args.report}: line not parsed: {line}")
        reported[int(fields[0])] = int(fields[1])
    if sorted(reported) != sorted(derived):
        fail(f"{args.report}: chains {sorted(reported)}, netlist gives {sorted(derived)}")
    mismatches = 0
    for index in sorted(derived):
        same = derived[index] == reported[index]
        mismatches += not same
        print(f"chain {index}: {derived[index]} from the netlist, {reported[index]} in the report"
              f"{'' if same else ' MISMATCH'}", flush=True)
    if mismatches:
        fail(f"{mismatches} chain lengths differ from {args.report}")

    # Write the plusargs
    with open(args.output, "w") as out:
        for index in sorted(derived):
            out.write(f"+chain_length_{index}={derived[index]}\n")
    print(f"chain_lengths: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
