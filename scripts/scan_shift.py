#!/usr/bin/env python3
# Scan shift simulation of the netlist

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_NETLIST = os.path.join(ROOT, "build/flow/results/asap7/ppf/base/6_final.v")
DEFAULT_BUILD = os.path.join(ROOT, "build/sim_scan")
CELL_MODELS = os.path.join(ROOT, "build/sim_cells/asap7_cells.v")
TESTBENCH = os.path.join(ROOT, "tb/scan_shift_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tb/models/fakeram_256x128.v")
CHAINS = 16
BUILD_TIMEOUT = 3600
SIM_TIMEOUT = 3600

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def say(message):
    print(f"scan_shift: {message}", flush=True)


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}


def read_directions(model_path):
    """Pin directions of every module in a Verilog model file."""
    directions = {}
    module = None
    with open(model_path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                directions[module] = {}
                continue
            found = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(\w+)", line)
            if found and module:
                directions[module][found.group(2)] = found.group(1)
    return directions


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, symbol = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif name is not None:
            yield "id", name
        elif constant is not None:
            yield "const", constant
        else:
            yield "sym", symbol


def read_netlist(path, directions, top="ppf"):
    """Ports, instances and net drivers of the top module of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    stream = tokens(text)
    in_top = False
    found_top = False

    for kind, value in stream:
        if kind == "id" and value == "module":
            in_top = next(stream)[1] == top
            found_top = found_top or in_top
            for _, value in stream:
                if value == ";":
                    break
            continue
        if not in_top:
            continue
        if value == "endmodule":
            in_top = False
            continue

        # Read declarations
        if value in ("input", "output", "inout", "wire"):
            direction = value
            width = None
            names = []
            for kind, value in stream:
                if value == ";":
                    break
                if value == "[":
                    high = int(next(stream)[1])
                    next(stream)
                    low = int(next(stream)[1])
                    next(stream)
                    width = (high, low)
                elif kind == "id":
                    names.append(value)
            if direction == "wire":
                continue
            for name in names:
                if width:
                    for bit in range(min(width), max(width) + 1):
                        netlist.ports[f"{name}[{bit}]"] = direction
                else:
                    netlist.ports[name] = direction
            continue

        # Read assignments, which act as buffers
        if value == "assign":
            target = next(stream)[1]
            next(stream)
            source = next(stream)[1]
            if next(stream)[1] != ";":
                raise TraceError(f"unsupported assignment to {target}")
            netlist.aliases[target] = source
            continue

        # Read an instance
        cell = value
        name = next(stream)[1]
        pins = {}
        depth = 0
        pin = None
        for kind, value in stream:
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    break
            elif value == "." and depth == 1:
                pin = next(stream)[1]
            elif value == "{":
                pins[pin] = None
            elif depth == 2 and kind in ("id", "const") and pin not in pins:
                pins[pin] = value
        if next(stream)[1] != ";":
            raise TraceError(f"cannot parse instance {name}")
        netlist.instances[name] = (cell, pins)
        cell_pins = directions.get(cell, {})
        for pin, net in pins.items():
            if net is not None and cell_pins.get(pin) == "output":
                netlist.drivers[net] = (name, pin)

    if not found_top:
        raise TraceError(f"no module {top} in {path}")
    return netlist


def source_port(netlist, net):
    """Follow a net back through buffers to the input port that drives it."""
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            return net
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell, pins = netlist.instances[driver[0]]
        if not BUFFER.match(cell) or INVERTER.match(cell):
            return None
        net = pins.get("A")
    return None


def trace_chain(netlist, chain):
    """Scan flops of one chain from scan_in to scan_out, and the number of inversions on the way."""
    scan_in = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    seen = set()
    inversions = 0
    output_gate = False

    while net != scan_in:
        if net is None:
            raise TraceError(f"open pin after {len(flops)} flops from scan_out")
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if netlist.ports.get(net) == "input":
            raise TraceError(f"reaches input {net} instead of {scan_in}")
        driver = netlist.drivers.get(net)
        if driver is None:
            raise TraceError(f"net {net} has no driver")
        instance, pin = driver
        cell, pins = netlist.instances[instance]

        # Step over a scan flop
        if SCAN_FLOP.match(cell):
            if instance in seen:
                raise TraceError(f"loop through {instance}")
            seen.add(instance)
            flops.append(instance)
            if pin == "QN":
                inversions += 1
            net = pins.get("SI")

        # Step over a buffer or an inverter
        elif BUFFER.match(cell):
            if INVERTER.match(cell):
                inversions += 1
            net = pins.get("A")

        # Step over the output gate on scan_en
        elif cell.startswith("AND2") and not flops and not output_gate:
            output_gate = True
            if source_port(netlist, pins.get("B")) == "scan_en":
                net = pins.get("A")
            elif source_port(netlist, pins.get("A")) == "scan_en":
                net = pins.get("B")
            else:
                raise TraceError(f"output gate {instance} is not enabled by scan_en")

        else:
            raise TraceError(f"net {net} is driven by {cell} {instance}.{pin}")

    if not output_gate:
        raise TraceError("no output gate on scan_en")
    flops.reverse()
    return flops, inversions


def trace_all(netlist):
    """Trace every chain, then count the flops that no chain holds."""
    chains = []
    for chain in range(CHAINS):
        try:
            flops, inversions = trace_chain(netlist, chain)
            chains.append({"flops": flops, "inversions": inversions, "error": None})
        except TraceError as error:
            chains.append({"flops": [], "inversions": 0, "error": str(error)})

    on_chain = set()
    repeated = 0
    for chain in chains:
        for flop in chain["flops"]:
            if flop in on_chain:
                repeated += 1
            on_chain.add(flop)
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    other_flops = [name for name, (cell, _) in netlist.instances.items()
                   if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    coverage = {
        "scan_flops": len(scan_flops),
        "off_chain": off_chain,
        "repeated": repeated,
        "non_scan": other_flops,
    }
    return chains, coverage


def digest(paths):
    hasher = hashlib.sha1()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def build(simulator, netlist_path, build_dir, threads):
    """Compile the testbench with the netlist, reusing an earlier build of the same sources."""
    sources = [TESTBENCH, netlist_path, CELL_MODELS, SRAM_MODEL]
    stamp_path = os.path.join(build_dir, "build.stamp")
    stamp = simulator + " " + digest(sources)
    if simulator == "verilator":
        binary = os.path.join(build_dir, "obj", "Vscan_shift_tb")
    else:
        binary = os.path.join(build_dir, "scan_shift_tb.vvp")
    if os.path.exists(binary) and os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            if handle.read().strip() == stamp:
                say(f"reusing the {simulator} build in {build_dir}")
                return binary

    if simulator == "verilator":
        shutil.rmtree(os.path.join(build_dir, "obj"), ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-fno-dfg", "--x-assign", "fast", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--build-jobs", str(threads), "--top-module", "scan_shift_tb",
                   "-Mdir", os.path.join(build_dir, "obj"),
                   TESTBENCH, netlist_path, CELL_MODELS, SRAM_MODEL]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary,
                   TESTBENCH, netlist_path, CELL_MODELS, SRAM_MODEL]
    log_path = os.path.join(build_dir, "build.log")
    say(f"compiling with {simulator}, log in {log_path}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the build timed out after {BUILD_TIMEOUT} s, see {log_path}")
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError(f"{simulator} build failed with status {result.returncode}, see {log_path}")
    say(f"compiled in {time.time() - start:.0f} s")
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    return binary


def simulate(simulator, binary, chain_file, build_dir):
    """Run the testbench, echo its progress and collect its chain results."""
    if simulator == "verilator":
        command = [binary, f"+chains={chain_file}"]
    else:
        command = ["vvp", "-n", binary, f"+chains={chain_file}"]
    log_path = os.path.join(build_dir, "sim.log")
    say(f"simulating, log in {log_path}")
    start = time.time()
    results = {}
    done = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=build_dir)
        # Kill a hung simulation, which then counts as unfinished
        watchdog = threading.Timer(SIM_TIMEOUT, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                if "cycle" in line or "ERROR" in line:
                    print(line.rstrip(), flush=True)
                found = re.match(r"scan_shift_tb: chain (\d+) length (\d+) checked (\d+) errors (\d+) "
                                 r"first_error_bit (-?\d+)", line)
                if found:
                    chain, length, checked, errors, first = (int(field) for field in found.groups())
                    results[chain] = {"length": length, "checked": checked, "errors": errors, "first": first}
                if line.startswith("scan_shift_tb: done"):
                    done = True
            process.wait()
        finally:
            watchdog.cancel()
    say(f"simulated in {time.time() - start:.0f} s")
    if process.returncode != 0:
        done = False
    return results, done


def run(netlist_path, build_dir, simulator, threads):
    """Trace, simulate and report. Returns the number of failed checks."""
    os.makedirs(build_dir, exist_ok=True)
    for path in (netlist_path, CELL_MODELS, TESTBENCH, SRAM_MODEL):
        if not os.path.exists(path):
            say(f"ERROR missing {path}")
            print("0 passed, 1 failed")
            return 1

    # Trace the chains in the netlist
    start = time.time()
    say(f"reading {netlist_path}")
    directions = read_directions(CELL_MODELS)
    directions["fakeram_256x128"] = read_directions(SRAM_MODEL).get("fakeram_256x128", {})
    netlist = read_netlist(netlist_path, directions)
    say(f"{len(netlist.instances)} instances read in {time.time() - start:.0f} s")
    chains, coverage = trace_all(netlist)
    for index, chain in enumerate(chains):
        if chain["error"]:
            say(f"chain {index} cannot be traced: {chain['error']}")
        else:
            say(f"chain {index} traced: {len(chain['flops'])} flops, {chain['inversions']} inversions")

    chain_file = os.path.join(build_dir, "chains.txt")
    with open(chain_file, "w") as handle:
        for index, chain in enumerate(chains):
            length = max(len(chain["flops"]), 1)
            handle.write(f"{index} {length} {chain['inversions'] % 2}\n")
    with open(os.path.join(build_dir, "chains.json"), "w") as handle:
        json.dump({"netlist": netlist_path, "chains": chains}, handle)

    # Simulate every chain
    results = {}
    done = False
    try:
        binary = build(simulator, netlist_path, build_dir, threads)
        results, done = simulate(simulator, binary, chain_file, build_dir)
    except (RuntimeError, OSError) as error:
        say(f"ERROR {error}")
    if not done:
        say("ERROR the simulation did not finish")

    # Report each chain
    passed = 0
    failed = 0
    for index, chain in enumerate(chains):
        domain = "apb_clk " if index == CHAINS - 1 else "core_clk"
        length = len(chain["flops"])
        result = results.get(index) if done else None
        if chain["error"]:
            line = f"chain {index:2d} {domain} {chain['error']}  FAIL (not traced)"
        elif result is None:
            line = f"chain {index:2d} {domain} length {length:5d}  FAIL (not simulated)"
        else:
            line = (f"chain {index:2d} {domain} length {length:5d} bits checked {result['checked']:5d} "
                    f"errors {result['errors']:5d}")
            if result["errors"]:
                line += f" first at bit {result['first']}"
            good = not result["errors"] and result["checked"] == length and result["length"] == length
            line += "  PASS" if good else "  FAIL"
        print(line, flush=True)
        if line.endswith("PASS"):
            passed += 1
        else:
            failed += 1
    chains_passed = passed

    # Report flops that no chain shifts
    off_chain = len(coverage["off_chain"])
    non_scan = len(coverage["non_scan"])
    line = (f"coverage: {coverage['scan_flops'] - off_chain} of {coverage['scan_flops']} scan flops on chains, "
            f"{off_chain} off chain, {coverage['repeated']} repeated, {non_scan} non-scan flops")
    if off_chain or non_scan or coverage["repeated"] or coverage["scan_flops"] == 0:
        for name in (coverage["off_chain"] + coverage["non_scan"])[:10]:
            say(f"not on a chain: {name}")
        print(f"{line}  FAIL", flush=True)
        failed += 1
    else:
        print(f"{line}  PASS", flush=True)
        passed += 1

    print(f"FIGURE scan_chains_passed {chains_passed}")
    print(f"{passed} passed, {failed} failed")
    return failed


def selftest(netlist_path, build_dir, simulator, threads):
    """Break three chains in a copy of the netlist and require the run to catch exactly those breaks."""
    work = os.path.join(build_dir, "selftest")
    os.makedirs(work, exist_ok=True)
    broken = os.path.join(work, "broken.v")
    manifest_path = os.path.join(work, "broken.json")
    say(f"writing a broken copy of {netlist_path}")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/break_chain.py"), netlist_path, broken,
                             "--manifest", manifest_path])
    if result.returncode != 0:
        say("ERROR the broken netlist could not be written")
        print("0 passed, 1 failed")
        return 1
    with open(manifest_path) as handle:
        manifest = json.load(handle)

    say("running on the broken netlist, which must fail")
    command = [sys.executable, os.path.abspath(__file__), broken, "--build", os.path.join(work, "run"),
               "--simulator", simulator, "--threads", str(threads)]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    failed_chains = set()
    off_chain = None
    closing = None
    for line in process.stdout:
        print("  " + line.rstrip(), flush=True)
        found = re.match(r"chain +(\d+) .* FAIL", line)
        if found:
            failed_chains.add(int(found.group(1)))
        found = re.match(r"coverage: .*, (\d+) off chain, .*FAIL", line)
        if found:
            off_chain = int(found.group(1))
        if re.match(r"\d+ passed, \d+ failed", line):
            closing = line.strip()
    process.wait()

    expected_chains = set(manifest["failing_chains"])
    problems = []
    if process.returncode == 0:
        problems.append("the run on the broken netlist passed")
    if closing is None:
        problems.append("the run printed no closing line")
    if failed_chains != expected_chains:
        problems.append(f"chains {sorted(failed_chains)} failed, expected {sorted(expected_chains)}")
    if off_chain != manifest["off_chain"]:
        problems.append(f"{off_chain} flops reported off chain, expected {manifest['off_chain']}")
    for problem in problems:
        say(f"ERROR {problem}")
    if problems:
        say("selftest failed")
        print("0 passed, 1 failed")
        return 1
    say(f"selftest passed: chains {sorted(failed_chains)} failed and {off_chain} flops were found off chain, "
        f"as the breaks require")
    print("1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the netlist")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--build", default=DEFAULT_BUILD)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    netlist_path = os.path.abspath(args.netlist)
    build_dir = os.path.abspath(args.build)
    try:
        if args.selftest:
            failed = selftest(netlist_path, build_dir, args.simulator, args.threads)
        else:
            failed = run(netlist_path, build_dir, args.simulator, args.threads)
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
