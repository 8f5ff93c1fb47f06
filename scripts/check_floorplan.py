#!/usr/bin/env python3
"""Floorplan and scan check of a placed wisun_bb DEF."""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")

SETTING_NAMES = [
    "tech_lef", "cell_lef", "sram_lefs", "core_utilization", "core_aspect", "macro_channel",
    "macro_halo", "pin_layer_vertical", "pin_layer_horizontal", "signal_layers", "scan_skip_pattern",
    "scan_chains_bb", "scan_chain_ring", "scan_clock_gate",
    "pins_north_west", "pins_north_middle", "pins_north_east",
    "pins_west_top", "pins_west_channels", "pins_east_top", "pins_east_channels",
]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT_MX = "FS"


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def read_settings():
    """Source the flow's settings and pin order in tclsh and read the values back, one word a line."""
    script = (
        f"source {{{os.path.join(FLOW, 'settings.tcl')}}}\n"
        f"source {{{os.path.join(FLOW, 'pin_order.tcl')}}}\n"
        + "".join(f"foreach word [set {name}] {{ puts \"{name}\\t$word\" }}\n" for name in SETTING_NAMES)
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: settings not read: {result.stderr.strip()}")
    words = {}
    for line in result.stdout.splitlines():
        name, _, word = line.partition("\t")
        words.setdefault(name, []).append(word)
    missing = [name for name in SETTING_NAMES if name not in words]
    if missing:
        sys.exit(f"check_floorplan: settings missing: {' '.join(missing)}")
    return {name: (value if name.startswith(("pins_", "sram_")) else " ".join(value))
            for name, value in words.items()}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """Yield the DEF statements of a section, each as one string."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    text = open(path).read().replace("\\", "")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "route_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, count_y))

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1).splitlines() if match else []

    for statement in statements(section("COMPONENTS")):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / dbu, int(y) / dbu, orient)
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, None, None, None)
    for statement in statements(section("PINS")):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "+ SPECIAL" in statement:
            continue
        design["pins"][name] = (layer.group(1) if layer else None,
                                int(place.group(1)) / dbu if place else None,
                                int(place.group(2)) / dbu if place else None)
    for statement in statements(section("BLOCKAGES")):
        match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["blockages"].append(tuple(int(value) / dbu for value in match.groups()))
    for statement in statements(section("SPECIALNETS")):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    for statement in statements(section("NETS")):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["route_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py DESIGN.def")
    def_path = sys.argv[1]
    if not os.path.isfile(def_path):
        sys.exit(f"check_floorplan: no DEF {def_path}")
    checker = Checker()
    print(f"check_floorplan: reading settings and {def_path}", flush=True)
    settings = read_settings()
    sizes = read_lef_sizes([settings["cell_lef"]] + list(settings["sram_lefs"]))
    design = read_def(def_path)
    components = design["components"]
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    checker.check("masters known", not unknown, " ".join(unknown[:5]))

    # Core and die
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_w, core_h = core_x1 - core_x0, core_y1 - core_y0
    die_w, die_h = design["die"][2], design["die"][3]
    aspect = core_h / core_w
    checker.check("core shape", abs(aspect - float(settings["core_aspect"])) < 0.01 and core_w > core_h,
                  f"core {core_w:.1f} x {core_h:.1f} um, height over width {aspect:.3f}")

    # Utilization of cells and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macro_area += w * h
            macros[name] = (master, x, y, orient, w, h)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += w * h
    target = float(settings["core_utilization"])
    utilization = (cell_area + macro_area) / (core_w * core_h)
    checker.check("utilization", target - 0.01 <= utilization <= target + 0.10,
                  f"{100 * utilization:.1f}% of the core, target {100 * target:.0f}%")

    # Macro orientation and place
    checker.check("macro count", len(macros) == 12, f"{len(macros)} SRAMs")
    wrong = [name for name, macro in macros.items() if macro[3] != ORIENT_MX]
    checker.check("macro orientation", not wrong, "all MX" if not wrong else " ".join(wrong))

    def column(prefix):
        found = sorted((macro for name, macro in macros.items() if name.startswith(prefix)), key=lambda m: m[2])
        return found

    def channels(stack):
        return [(lower[2] + lower[5], upper[2]) for lower, upper in zip(stack, stack[1:])]

    for prefix, count, edge in (("u_nbr_bank", 5, "west"), ("u_rx_buf", 4, "east")):
        stack = column(prefix)
        flush = all(abs((m[1] if edge == "west" else m[1] + m[4] - core_x1) - (core_x0 if edge == "west" else 0)) < 0.5
                    for m in stack)
        gaps = [top - bottom for bottom, top in channels(stack)]
        ok = (len(stack) == count and flush and abs(stack[0][2] - core_y0) < 0.01
              and all(40.0 <= gap <= 50.0 for gap in gaps))
        checker.check(f"{prefix}* column", ok,
                      f"{len(stack)} stacked from the south-{edge} corner, channels "
                      + " ".join(f"{gap:.1f}" for gap in gaps) + " um")
    centre = (core_x0 + core_x1) / 2
    plan = column("u_plan_")
    tx = column("u_tx_buf")
    checker.check("plan memories", len(plan) == 2 and all(m[1] + m[4] <= centre for m in plan)
                  and abs(plan[0][2] - core_y0) < 0.01 and plan[1][2] > plan[0][2] + plan[0][5],
                  "stacked in the south row, west of the centre")
    checker.check("transmit buffer", len(tx) == 1 and tx[0][1] >= centre and abs(tx[0][2] - core_y0) < 0.01,
                  "south row, east of the centre")

    # Keep-outs around the macros
    halo = float(settings["macro_halo"])
    missing = []
    for name, (master, x, y, orient, w, h) in macros.items():
        want = (max(x - halo, core_x0), max(y - halo, core_y0), min(x + w + halo, core_x1), min(y + h + halo, core_y1))
        if not any(b[0] <= want[0] + 0.01 and b[1] <= want[1] + 0.01 and b[2] >= want[2] - 0.01
                   and b[3] >= want[3] - 0.01 for b in design["blockages"]):
            missing.append(name)
    checker.check("macro keep-outs", not missing, f"{halo} um halo around each SRAM" if not missing
                  else "no halo at " + " ".join(missing))
    rows_in = [row for row in design["rows"]
               if any(overlap((row[0], row[1], row[2], row[1] + row_height * row[3]), blockage)
                      for blockage in design["blockages"])]
    checker.check("rows off the keep-outs", not rows_in, f"{len(rows_in)} rows inside" if rows_in else "")
    legal = all(y is None or any(abs(y - row[1]) < 0.001 for row in design["rows"])
                for master, x, y, orient in components.values() if not master.startswith("RM_IHPSG13_"))
    if legal:
        intruders = []
        for name, (master, x, y, orient) in components.items():
            if master.startswith("RM_IHPSG13_") or master not in sizes or x is None:
                continue
            box = (x, y, x + sizes[master][0], y + sizes[master][1])
            if any(overlap(box, blockage) for blockage in design["blockages"]):
                intruders.append(name)
        checker.check("cells off the keep-outs", not intruders, f"{len(intruders)} cells inside" if intruders else "")
    else:
        print("NOTE cells are not legalized yet, so only the rows are held to the keep-outs", flush=True)

    # Pin sides, order and layers
    pins = design["pins"]
    nbr, rx = column("u_nbr_bank"), column("u_rx_buf")
    nbr_top = max(m[2] + m[5] for m in nbr) if nbr else 0
    rx_top = max(m[2] + m[5] for m in rx) if rx else 0
    layer_v, layer_h = settings["pin_layer_vertical"], settings["pin_layer_horizontal"]
    groups = [
        ("north-west", "pins_north_west", "north", lambda x, y: nbr and x <= nbr[0][1] + nbr[0][4]),
        ("north middle", "pins_north_middle", "north", lambda x, y: True),
        ("north-east", "pins_north_east", "north", lambda x, y: rx and x >= rx[0][1]),
        ("west top", "pins_west_top", "west", lambda x, y: y > nbr_top),
        ("west channels", "pins_west_channels", "west",
         lambda x, y: any(bottom < y < top for bottom, top in channels(nbr))),
        ("east top", "pins_east_top", "east", lambda x, y: y > rx_top),
        ("east channels", "pins_east_channels", "east",
         lambda x, y: any(bottom < y < top for bottom, top in channels(rx))),
    ]
    listed = set()
    north_sequence = []
    for label, key, edge, region in groups:
        names = settings[key]
        listed.update(names)
        absent = [name for name in names if name not in pins or pins[name][1] is None]
        if absent:
            checker.check(f"pins {label}", False, "not placed: " + " ".join(absent[:4]))
            continue
        places = [pins[name] for name in names]
        layer = layer_v if edge == "north" else layer_h
        on_edge = all(abs(y - die_h) < 1 if edge == "north" else abs(x - (0 if edge == "west" else die_w)) < 1
                      for _, x, y in places)
        on_layer = all(place[0] == layer for place in places)
        in_region = all(region(x, y) for _, x, y in places)
        keys = [x for _, x, y in places] if edge == "north" else [-y for _, x, y in places]
        in_order = all(a < b for a, b in zip(keys, keys[1:]))
        if edge == "north":
            north_sequence.extend(keys)
        checker.check(f"pins {label}", on_edge and on_layer and in_region and in_order,
                      f"{len(names)} on the {edge} edge, {layer}, "
                      + ", ".join(word for word, ok in (("edge", on_edge), ("layer", on_layer),
                                                        ("region", in_region), ("order", in_order)) if not ok)
                      + (" wrong" if not (on_edge and on_layer and in_region and in_order) else "in order"))
    checker.check("north pins west to east", all(a < b for a, b in zip(north_sequence, north_sequence[1:])))
    unlisted = sorted(set(pins) - listed)
    checker.check("every port listed", not unlisted, " ".join(unlisted[:5]))

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    checker.check("signal layers", LAYER_ORDER.index(low) >= 0 and LAYER_ORDER.index(high) <= LAYER_ORDER.index("Metal5"),
                  settings["signal_layers"])
    above = sorted(layer for layer in design["route_layers"] if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5"))
    checker.check("signal wires up to Metal5", not above, " ".join(above))
    checker.check("nothing on TopMetal2", "TopMetal2" not in design["special_layers"])

    # Scan chains
    pin_of = {}
    readers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_of[(inst, pin)] = net
            readers.setdefault(net, []).append((inst, pin))
    scan = {name for name, (master, *_) in components.items() if master.startswith("sg13g2_sdf")}
    skip = settings["scan_skip_pattern"]
    skip_regex = re.compile("^" + re.escape(skip).replace(r"\*", ".*") + "$")
    scanned_skip = sorted(name for name in scan if skip_regex.match(name))
    checker.check("synchronizer first stages unscanned", not scanned_skip, " ".join(scanned_skip[:3]))

    def through_repeaters(net):
        """Readers of a net that see its value, through buffers, delay cells and pairs of inverters."""
        found, todo, seen = [], [(net, 0)], set()
        while todo:
            current, parity = todo.pop()
            if (current, parity) in seen or current is None:
                continue
            seen.add((current, parity))
            for inst, pin in readers.get(current, []):
                master = components.get(inst, ("",))[0]
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    todo.append((pin_of.get((inst, "X")), parity))
                elif re.match(r"sg13g2_inv_", master) and pin == "A":
                    todo.append((pin_of.get((inst, "Y")), 1 - parity))
                elif parity == 0:
                    found.append((inst, pin))
        return found

    def clock_of(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(64):
            terms = design["nets"].get(net, [])
            ports = [pin for where, pin in terms if where == "PIN"]
            if ports:
                return ports[0]
            drivers = [(where, pin) for where, pin in terms
                       if pin in ("X", "Y", "GCLK") and where in components]
            if not drivers:
                return None
            driver = drivers[0][0]
            net = pin_of.get((driver, "CLK" if components[driver][0] == settings["scan_clock_gate"] else "A"))
        return None

    chains = []
    in_chain = set()
    for index in range(int(settings["scan_chain_ring"]) + 1):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        chain, net, ended, fault = [], pin_of.get(("PIN", start)), False, ""
        while net is not None and not ended:
            sinks = through_repeaters(net)
            if ("PIN", end) in sinks:
                ended = True
                break
            nexts = [inst for inst, pin in sinks if pin == "SCD" and inst in scan]
            if len(nexts) != 1 or nexts[0] in in_chain:
                fault = f"broken after {len(chain)} flops"
                break
            chain.append(nexts[0])
            in_chain.add(nexts[0])
            net = pin_of.get((nexts[0], "Q"))
        chains.append(chain)
        clocks = {clock_of(inst) for inst in chain}
        want = "clk_ring" if index == int(settings["scan_chain_ring"]) else "clk_bb"
        last_ok = bool(chain) and not skip_regex.match(chain[-1])
        checker.check(f"scan chain {index}", ended and clocks == {want} and last_ok,
                      fault or f"{len(chain)} flops on {'/'.join(sorted(str(c) for c in clocks))}, "
                      f"{start} to {end}" + ("" if last_ok else ", ends on a synchronizer"))
    bb_lengths = [len(chain) for chain in chains[:int(settings["scan_chains_bb"])]]
    checker.check("scan chains balanced", bb_lengths and max(bb_lengths) - min(bb_lengths) <= 1,
                  "clk_bb chains of " + " ".join(str(length) for length in bb_lengths))
    loose = sorted(scan - in_chain)
    checker.check("every scan flop chained", not loose, f"{len(loose)} left out" if loose else f"{len(scan)} flops")

    # Test enables of the clock gates, which scan shift needs open
    gates = sorted(name for name, (master, *_) in components.items() if master == settings["scan_clock_gate"])
    on_scan_en = set(through_repeaters(pin_of.get(("PIN", "scan_en"))))
    stray = [gate for gate in gates if (gate, "SCE") not in on_scan_en]
    checker.check("clock gates' test enables on scan_en", bool(gates) and not stray,
                  f"{len(stray)} of {len(gates)} elsewhere, such as {stray[0]}" if stray else f"{len(gates)} gates")

    print(f"{checker.passed} passed, {checker.failed} failed", flush=True)
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
