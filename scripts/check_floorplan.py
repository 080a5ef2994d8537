#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
import tempfile

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# The outline is rounded to whole rows and sites (under half a point), floorplan repair resizes a few cells, and a
# netlist from after the outline freeze may differ by about 5% of cell area, which is about 2 points.
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
KEEPOUT = 25.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_HEIGHT = 84.0
# The upper macro of a column starts on the first row boundary above the lower one
ROW_HEIGHT = 0.27
MACRO_PITCH = math.ceil(MACRO_HEIGHT / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
COLUMNS = 7
CHANNEL = (8.0, 16.0)
TOP_LAYER = "M7"
SIDES = [
    (re.compile(r"(pix_in_|side_in_)"), "west"),
    (re.compile(r"pix_out_"), "east"),
    (re.compile(r"(apb_|scan_|test_mode$|core_clk$|core_rst_n$)"), "south"),
]
CLOCKS = ["core_clk", "apb_clk"]
CLOCK_SPREAD = 0.05
FLAT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x128.lef"]
SCAN_CHAINS = 16
SCAN_CORE_CHAINS = 15
SCAN_SPREAD = 10
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_GATE = re.compile(r"^AND2x")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# Synthesis appends the flop type to a register's name, as in meta$_DFF_P_
SYNCHRONIZER_FIRST = re.compile(r"(^|/)meta(\[\d+\])?(\$.*)?$")


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}: {text}")
        if not passed:
            self.failures += 1


def read_sizes(platform):
    sizes = {}
    blocks = set()
    directions = {}
    for name in LEFS:
        macro = None
        pin = None
        for line in open(os.path.join(platform, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions[macro] = {}
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[macro][pin] = words[1]
    return sizes, blocks, directions


def write_def(odb, path):
    script = f"read_db {odb}\nwrite_def {path}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as tcl:
        tcl.write(script)
    result = subprocess.run(["openroad", "-no_init", "-exit", tcl.name], capture_output=True, text=True)
    os.unlink(tcl.name)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"check_floorplan: cannot write a DEF from {odb}:\n{result.stdout}{result.stderr}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}

    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no ROW statements")
    design["rows"] = [[int(value) for value in row] for row in rows]

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, status, int(x) / units, int(y) / units, orient))
        elif statement.strip().startswith("-"):
            name = statement.split()[1]
            components.append((name, statement.split()[2], "UNPLACED", None, None, None))
    design["components"] = components

    pins = []
    design["port_directions"] = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if direction:
            design["port_directions"][name.group(1).replace("\\", "")] = direction.group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"LAYER\s+(\S+)", statement)
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        pins.append((name.group(1).replace("\\", ""), int(place.group(1)) / units if place else None,
                     int(place.group(2)) / units if place else None, layer.group(1) if layer else None))
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for statement in section(text, "BLOCKAGES").split(";"):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not box:
                continue
            rect = [int(value) / units for value in box.groups()]
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            if layer:
                blockages.append(("routing", layer.group(1), rect))
            elif "PLACEMENT" in statement:
                soft = "SOFT" in statement or "PARTIAL" in statement
                blockages.append(("placement-soft" if soft else "placement", None, rect))
    design["blockages"] = blockages

    wires = []
    if re.search(r"^SPECIALNETS \d+ ;", text, re.M):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+\S+\s+\S+\s+)*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", section(text, "SPECIALNETS")):
            half = int(width) / units / 2
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                # Special wiring ends flush with its end points, so a segment widens only across its direction
                if previous:
                    across_x = half if previous[0] == x else 0.0
                    across_y = half if previous[1] == y else 0.0
                    wires.append((layer, [min(previous[0], x) - across_x, min(previous[1], y) - across_y,
                                          max(previous[0], x) + across_x, max(previous[1], y) + across_y]))
                previous = (x, y)
    design["wires"] = wires

    # Signal nets as lists of (instance, pin), with "PIN" for a port
    design["nets"] = None
    if re.search(r"^NETS \d+ ;", text, re.M):
        nets = {}
        for statement in section(text, "NETS").split(";"):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            name = re.search(r"-\s+(\S+)", head)
            if name:
                nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"] = nets
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def footprint(component, sizes):
    name, master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan database or DEF for the utilization; default: the placed one")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--unstitched", action="store_true",
                        help="the chains are not stitched yet (global placement): check that every SI is on its own QN")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()
    check = Check()

    # Read the layout
    with tempfile.TemporaryDirectory() as scratch:
        def load(path):
            if path.endswith(".odb"):
                def_path = os.path.join(scratch, os.path.basename(path) + ".def")
                print(f"check_floorplan: writing a DEF from {path}")
                write_def(path, def_path)
                path = def_path
            print(f"check_floorplan: reading {path}")
            try:
                return read_def(path)
            except (OSError, ValueError, AttributeError) as error:
                sys.exit(f"check_floorplan: cannot read {path}: {error}")

        design = load(args.odb or args.def_file)
        floorplan = load(args.floorplan) if args.floorplan else design
    sizes, blocks, directions = read_sizes(args.platform)
    unknown = sorted({component[1] for component in design["components"] + floorplan["components"]} - set(sizes))
    if unknown:
        sys.exit(f"check_floorplan: no LEF size for {', '.join(unknown)}")

    # Outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.result(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"outline {width:.3f} x {height:.3f} um has aspect {aspect:.4f}, target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%")

    # Core and utilization at the floorplan
    def core_of(layout):
        units = layout["units"]
        left = min(row[0] for row in layout["rows"]) / units
        bottom = min(row[1] for row in layout["rows"]) / units
        right = max(row[0] + row[2] * row[4] for row in layout["rows"]) / units
        top = max(row[1] + row[3] * row[5] for row in layout["rows"]) / units
        return left, bottom, right, top

    core = core_of(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    counted = 0.0
    for component in floorplan["components"]:
        master = component[1]
        if not FLAT_CELLS.match(master):
            counted += sizes[master][0] * sizes[master][1]
    utilization = counted / core_area
    check.result(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {100 * utilization:.2f}% (cells and macros over the core), "
                 f"target {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

    # Keep-out in the northeast corner
    keepout = [die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3]]
    intruders = [component[0] for component in design["components"]
                 if component[3] is not None and overlaps(footprint(component, sizes), keepout)]
    check.result(not intruders, f"no cell or macro in the {KEEPOUT:.0f} um keep-out"
                 + (f" ({len(intruders)} found, first {intruders[0]})" if intruders else ""))
    placement = [rect for kind, _, rect in design["blockages"] if kind == "placement"]
    check.result(any(covers(rect, keepout) for rect in placement), "a placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        routing = [rect for kind, name, rect in design["blockages"] if kind == "routing" and name == layer]
        check.result(any(covers(rect, keepout) for rect in routing), f"a routing blockage on {layer} covers the keep-out")
    if not any(layer in KEEPOUT_LAYERS for layer, _ in design["wires"]):
        sys.exit("check_floorplan: no supply wires on M1 to M7 to judge the keep-out by")
    supply = [layer for layer, rect in design["wires"] if layer in KEEPOUT_LAYERS and overlaps(rect, keepout)]
    check.result(not supply, "no supply wire on M1 to M7 in the keep-out" + (f" ({len(supply)} found on {supply[0]})" if supply else ""))

    # Pin sides
    tolerance = 1.0
    misplaced = []
    for name, x, y, layer in design["pins"]:
        base = name.split("[")[0]
        side = next((side for pattern, side in SIDES if pattern.match(base)), None)
        if side is None:
            misplaced.append(f"{name} has no side")
            continue
        if x is None:
            misplaced.append(f"{name} is not placed")
            continue
        found = ("west" if abs(x - die[0]) <= tolerance else "east" if abs(x - die[2]) <= tolerance
                 else "south" if abs(y - die[1]) <= tolerance else "north" if abs(y - die[3]) <= tolerance else "inside")
        if found != side:
            misplaced.append(f"{name} on the {found} edge, not the {side}")
        elif side == "east" and y > keepout[1]:
            misplaced.append(f"{name} beside the keep-out")
        elif base in CLOCKS and abs(x - (die[0] + die[2]) / 2) > CLOCK_SPREAD * width:
            misplaced.append(f"{name} is not in the middle of the south edge")
    check.result(not misplaced and design["pins"],
                 f"{len(design['pins'])} pins on their edges (streams west, scaler east below the keep-out, "
                 "APB, scan, resets and clocks south, clocks in the middle)" + (f": {'; '.join(misplaced[:5])}" if misplaced else ""))

    # Scan chains
    if args.unstitched:
        check_unstitched(design, directions, check)
    else:
        check_scan(design, directions, check)

    # Macro field
    macros = [component for component in design["components"] if component[1] in blocks]
    orientation = [component[0] for component in macros if component[5] not in ("N", "FN")]
    check.result(macros and not orientation, f"{len(macros)} macros in R0 or MY"
                 + (f" ({', '.join(orientation[:3])} are not)" if orientation else ""))
    unplaced = [component[0] for component in macros if component[2] not in ("FIXED", "FIRM", "PLACED")]
    check.result(not unplaced, "every macro is placed" + (f" ({', '.join(unplaced[:3])} are not)" if unplaced else ""))
    if unplaced or not macros:
        return finish(check)

    columns = {}
    for component in macros:
        columns.setdefault(round(component[3], 3), []).append(component)
    layout_core = core_of(design)
    stacked = []
    for x, column in sorted(columns.items()):
        column.sort(key=lambda component: component[4])
        heights = [component[4] - layout_core[1] for component in column]
        expected = [index * MACRO_PITCH for index in range(len(column))]
        if len(column) != 2 or any(abs(a - b) > 0.001 for a, b in zip(heights, expected)):
            stacked.append(f"column at x {x:.3f} holds {len(column)} macros at {', '.join(f'{h:.3f}' for h in heights)} um")
    check.result(len(columns) == COLUMNS and not stacked,
                 f"{len(columns)} columns of two macros, flush with the south core edge" + (f": {'; '.join(stacked)}" if stacked else ""))

    # Pin faces: each column faces a logic band or a channel shared with a column that faces it
    ordered = [(x, column[0][5], sizes[column[0][1]][0]) for x, column in sorted(columns.items())]
    faults = []
    for index, (x, orient, macro_width) in enumerate(ordered):
        if orient == "N":
            neighbour = ordered[index - 1] if index > 0 else None
            gap = x - (neighbour[0] + neighbour[2]) if neighbour else None
            facing = neighbour and neighbour[1] == "FN"
        else:
            neighbour = ordered[index + 1] if index + 1 < len(ordered) else None
            gap = neighbour[0] - (x + macro_width) if neighbour else None
            facing = neighbour and neighbour[1] == "N"
        if neighbour is None or gap > CHANNEL[1] and not facing:
            continue
        if not (facing and CHANNEL[0] <= gap <= CHANNEL[1]):
            faults.append(f"column at x {x:.3f} faces a gap of {gap:.2f} um")
    check.result(not faults, f"every pin edge faces a logic band or a shared channel of {CHANNEL[0]:.0f} to {CHANNEL[1]:.0f} um"
                 + (f": {'; '.join(faults)}" if faults else ""))

    # Routing layers
    settings = read_settings(args.config)
    top = settings.get("MAX_ROUTING_LAYER")
    check.result(top == TOP_LAYER, f"MAX_ROUTING_LAYER is {top}, target {TOP_LAYER}")
    return finish(check)


class Netlist:
    def __init__(self, design, directions):
        self.masters = {component[0]: component[1] for component in design["components"]}
        self.ports = design["port_directions"]
        self.nets = design["nets"]
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.directions = directions

    def driver(self, net):
        drivers = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin) == "INPUT":
                    drivers.append(("PIN", pin))
            elif self.directions.get(self.masters.get(inst), {}).get(pin) == "OUTPUT":
                drivers.append((inst, pin))
        return drivers[0] if len(drivers) == 1 else None

    # Follow a net back through single-input cells (pin A) whose masters match through
    def source(self, net, through):
        passed = []
        for _ in range(256):
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN" or not through.match(self.masters[driver[0]]):
                return driver, passed
            passed.append(driver[0])
            net = self.net_of.get((driver[0], "A"))
        return None, passed


# Find the clock port behind a net, through buffers, inverters and clock gates
def clock_domain(netlist, net, domains):
    start = net
    seen = []
    while net and net not in domains and len(seen) < 256:
        seen.append(net)
        driver = netlist.driver(net)
        if driver is None:
            net = None
        elif driver[0] == "PIN":
            domains[net] = driver[1]
        elif CLOCK_GATE.match(netlist.masters[driver[0]]):
            net = netlist.net_of.get((driver[0], "CLK"))
        elif CLOCK_CELL.match(netlist.masters[driver[0]]):
            net = netlist.net_of.get((driver[0], "A"))
        else:
            net = None
    domain = domains.get(net) if net else None
    for name in seen:
        domains[name] = domain
    return domains.get(start)


def check_scan(design, directions, check):
    rules = [f"{SCAN_CHAINS} scan chains from scan_in through SDFH flops, each SI from the previous QN, to scan_out_gate_N with scan_en and scan_out",
             f"scan chains 0 to {SCAN_CORE_CHAINS - 1} clocked from core_clk and chain {SCAN_CORE_CHAINS} from apb_clk",
             f"scan chains 0 to {SCAN_CORE_CHAINS - 1} within {SCAN_SPREAD} flops of each other",
             "every SDFH flop in exactly one scan chain",
             "no scan chain ends on a synchronizer's first stage"]
    if design["nets"] is None:
        for rule in rules:
            check.result(False, f"{rule}: the layout has no NETS section")
        return
    netlist = Netlist(design, directions)
    flops = sorted(name for name, master in netlist.masters.items() if SCAN_FLOP.match(master))

    # Link each flop to the driver of its SI
    followers = {}
    buffered = 0
    faults = []
    for flop in flops:
        driver, passed = netlist.source(netlist.net_of.get((flop, "SI")), BUFFER)
        buffered += bool(passed)
        if driver is None:
            faults.append(f"SI of {flop} has no single driver")
        elif driver[0] != "PIN" and not (SCAN_FLOP.match(netlist.masters[driver[0]]) and driver[1] == "QN"):
            faults.append(f"SI of {flop} comes from {driver[0]} {driver[1]}")
        else:
            followers.setdefault(driver, []).append(flop)

    # Walk each chain from scan_in to its gate
    chains = []
    for index in range(SCAN_CHAINS):
        gate = f"scan_out_gate_{index}"
        chain = []
        if f"scan_in[{index}]" not in netlist.ports or f"scan_out[{index}]" not in netlist.ports:
            faults.append(f"no port scan_in[{index}] or scan_out[{index}]")
            chains.append(chain)
            continue
        if not SCAN_GATE.match(netlist.masters.get(gate, "")):
            faults.append(f"chain {index} has no AND2 {gate}")
            end = None
        else:
            end, _ = netlist.source(netlist.net_of.get((gate, "A")), BUFFER)
            enable, _ = netlist.source(netlist.net_of.get((gate, "B")), BUFFER)
            output, _ = netlist.source(netlist.net_of.get(("PIN", f"scan_out[{index}]")), BUFFER)
            if enable != ("PIN", "scan_en"):
                faults.append(f"B of {gate} is not scan_en")
            if output != (gate, "Y"):
                faults.append(f"scan_out[{index}] is not driven by {gate}")
        link = ("PIN", f"scan_in[{index}]")
        while True:
            following = followers.get(link, [])
            if link == end:
                if following:
                    faults.append(f"chain {index} goes on past its gate to {following[0]}")
                break
            if len(following) != 1:
                where = f"after {chain[-1]}" if chain else f"at scan_in[{index}]"
                faults.append(f"chain {index} {'forks' if following else 'breaks'} {where}")
                break
            if following[0] in chain:
                faults.append(f"chain {index} loops at {following[0]}")
                break
            chain.append(following[0])
            link = (following[0], "QN")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    check.result(not faults, f"{rules[0]} ({sum(lengths)} flops, {buffered} fed through buffers)"
                 + (f": {'; '.join(faults[:5])}" + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "") if faults else ""))

    # Clock domains
    domains = {}
    wrong = []
    for index, chain in enumerate(chains):
        expected = "core_clk" if index < SCAN_CORE_CHAINS else "apb_clk"
        found = {}
        for flop in chain:
            domain = clock_domain(netlist, netlist.net_of.get((flop, "CLK")), domains) or "no clock port"
            found.setdefault(domain, flop)
        for domain, flop in found.items():
            if domain != expected:
                wrong.append(f"chain {index} holds {flop} on {domain}")
    check.result(not wrong and any(chains), rules[1] + (f": {'; '.join(wrong[:5])}" if wrong else ""))

    # Balance
    core = lengths[:SCAN_CORE_CHAINS]
    spread = max(core) - min(core)
    check.result(spread <= SCAN_SPREAD and min(core) > 0,
                 f"{rules[2]} ({min(core)} to {max(core)}, apb chain {lengths[SCAN_CORE_CHAINS]})")

    # Membership
    seen = {}
    for chain in chains:
        for flop in chain:
            seen[flop] = seen.get(flop, 0) + 1
    missing = [flop for flop in flops if flop not in seen]
    repeated = [flop for flop, count in seen.items() if count > 1]
    check.result(flops and not missing and not repeated, f"{rules[3]} ({len(flops)} flops"
                 + (f", {len(missing)} in none, first {missing[0]}" if missing else "")
                 + (f", {len(repeated)} in several, first {repeated[0]}" if repeated else "") + ")")

    # Chain ends
    ends = [f"chain {index} ends on {chain[-1]}" for index, chain in enumerate(chains)
            if chain and SYNCHRONIZER_FIRST.search(chain[-1])]
    check.result(not ends and all(chains), rules[4] + (f": {'; '.join(ends)}" if ends else ""))


def check_unstitched(design, directions, check):
    rule = "scan chains not stitched yet: every SDFH flop's SI on its own QN and no scan_out_gate_N"
    if design["nets"] is None:
        check.result(False, f"{rule}: the layout has no NETS section")
        return
    netlist = Netlist(design, directions)
    flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    linked = [flop for flop in flops if netlist.source(netlist.net_of.get((flop, "SI")), BUFFER)[0] != (flop, "QN")]
    gates = [name for name in netlist.masters if name.startswith("scan_out_gate_")]
    check.result(flops and not linked and not gates, f"{rule} ({len(flops)} flops"
                 + (f", {len(linked)} linked elsewhere, first {linked[0]}" if linked else "")
                 + (f", {len(gates)} gates" if gates else "") + ")")


def finish(check):
    if check.failures:
        print(f"check_floorplan: {check.failures} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
