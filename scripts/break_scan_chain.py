#!/usr/bin/env python3
"""Copy a flat netlist with one flop bypassed in a scan chain."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_]\w*)\(\s*([^()]*?)\s*\)")
REPEATER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop to bypass, 1 after scan_in")
    args = parser.parse_args()

    # Read the instances and who reads each net
    text = open(args.netlist).read()
    cells = {}
    readers = {}
    for match in INSTANCE.finditer(text):
        master, name, ports = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(ports))
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))
    scan_flops = {name for name, (master, pins, _) in cells.items() if "SCD" in pins}
    print(f"break_scan_chain: {len(cells)} cells, {len(scan_flops)} scan flops in {args.netlist}", flush=True)

    # Follow a net through buffers, delay cells and pairs of inverters to the scan inputs it feeds
    end = f"scan_out[{args.chain}]"

    def successors(net):
        found, todo, seen, ended = [], [(net, 0)], set(), False
        while todo:
            current, parity = todo.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            if current == end:
                ended = True
                if parity:
                    sys.exit(f"break_scan_chain: {end} is driven inverted")
            for name, pin in readers.get(current, []):
                master, pins, _ = cells[name]
                if pin == "A" and REPEATER.match(master):
                    todo.append((pins.get("X"), parity))
                elif pin == "A" and INVERTER.match(master):
                    todo.append((pins.get("Y"), 1 - parity))
                elif pin == "SCD" and name in scan_flops:
                    if parity:
                        sys.exit(f"break_scan_chain: {name}.SCD reads {net} inverted")
                    found.append(name)
        return found, ended

    # Trace the chain from scan_in to scan_out
    chain = []
    net = f"scan_in[{args.chain}]"
    while True:
        found, ended = successors(net)
        if ended and not found:
            break
        if len(found) != 1 or ended or len(chain) > len(scan_flops):
            sys.exit(f"break_scan_chain: chain {args.chain} not traced after {len(chain)} flops "
                     f"({len(found)} successors)")
        chain.append(found[0])
        net = cells[found[0]][1]["Q"]
    print(f"break_scan_chain: chain {args.chain} holds {len(chain)} flops", flush=True)
    if not 1 <= args.position < len(chain):
        sys.exit(f"break_scan_chain: position {args.position} is not between 1 and {len(chain) - 1}")

    # Feed the next flop from the scan input of the bypassed one
    bypassed = chain[args.position - 1]
    successor = chain[args.position]
    source = cells[bypassed][1]["SCD"]
    # Keep the space that ends an escaped name
    connection = f".SCD({source} )" if source.startswith("\\") else f".SCD({source})"
    start, stop = cells[successor][2]
    ports, count = re.subn(r"\.SCD\([^()]*\)", lambda _: connection, text[start:stop], count=1)
    if count != 1:
        sys.exit(f"break_scan_chain: no SCD pin on {successor}")
    open(args.output, "w").write(text[:start] + ports + text[stop:])
    print(f"break_scan_chain: {bypassed} bypassed, {successor}.SCD reads {source}, "
          f"chain {args.chain} is {len(chain) - 1} long in {args.output}", flush=True)


if __name__ == "__main__":
    main()
