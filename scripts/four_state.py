#!/usr/bin/env python3
# Four-state reset simulation of the netlist

import argparse
import hashlib
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_NETLIST = os.path.join(ROOT, "build/flow/results/asap7/ppf/base/6_final.v")
DEFAULT_BUILD = os.path.join(ROOT, "build/sim_four_state")
CELL_MODELS = os.path.join(ROOT, "build/sim_cells/asap7_cells.v")
TESTBENCH = os.path.join(ROOT, "tb/four_state_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tb/models/fakeram_256x128.v")
OUTPUTS = 23
BUILD_TIMEOUT = 3600
SIM_TIMEOUT = 3600


def say(message):
    print(f"four_state: {message}", flush=True)


def digest(paths):
    hasher = hashlib.sha1()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def build(netlist_path, build_dir):
    """Compile the testbench and the netlist with Icarus, reusing an earlier build of the same sources."""
    sources = [TESTBENCH, netlist_path, CELL_MODELS, SRAM_MODEL]
    binary = os.path.join(build_dir, "four_state_tb.vvp")
    stamp_path = os.path.join(build_dir, "build.stamp")
    stamp = digest(sources)
    if os.path.exists(binary) and os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            if handle.read().strip() == stamp:
                say(f"reusing the build in {build_dir}")
                return binary

    log_path = os.path.join(build_dir, "build.log")
    say(f"compiling with Icarus, log in {log_path}")
    start = time.time()
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", binary] + sources
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the build timed out after {BUILD_TIMEOUT} s, see {log_path}")
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError(f"iverilog failed with status {result.returncode}, see {log_path}")
    say(f"compiled in {time.time() - start:.0f} s")
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    return binary


def simulate(binary, build_dir, apb_cycles, reset_cycles, no_reset):
    """Run the testbench, echo its progress and collect the result of each output."""
    command = ["vvp", "-n", binary, f"+apb_cycles={apb_cycles}",
               f"+core_reset_cycles={reset_cycles[0]}", f"+apb_reset_cycles={reset_cycles[1]}"]
    if no_reset:
        command.append("+no_reset")
    log_path = os.path.join(build_dir, "sim_no_reset.log" if no_reset else "sim.log")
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
                found = re.match(r"four_state_tb: output (\S+) sampled (\d+) unknown (\d+) "
                                 r"first_unknown_cycle (-?\d+)", line)
                if found:
                    name = found.group(1)
                    sampled, unknown, first = (int(field) for field in found.groups()[1:])
                    results[name] = {"sampled": sampled, "unknown": unknown, "first": first}
                elif line.startswith("four_state_tb: done"):
                    done = True
                else:
                    print(line.rstrip(), flush=True)
            process.wait()
        finally:
            watchdog.cancel()
    say(f"simulated in {time.time() - start:.0f} s")
    if process.returncode != 0:
        done = False
    return results, done


def check(netlist_path, build_dir, apb_cycles, reset_cycles, no_reset):
    """Simulate and report every control output. Returns the number of unknown outputs, or None if the run failed."""
    os.makedirs(build_dir, exist_ok=True)
    for path in (netlist_path, CELL_MODELS, TESTBENCH, SRAM_MODEL):
        if not os.path.exists(path):
            raise RuntimeError(f"missing {path}")
    binary = build(netlist_path, build_dir)
    results, done = simulate(binary, build_dir, apb_cycles, reset_cycles, no_reset)
    if not done:
        say("ERROR the simulation did not finish")
        return None, 0, 1
    if len(results) != OUTPUTS:
        say(f"ERROR {len(results)} outputs reported, expected {OUTPUTS}")
        return None, 0, 1

    # Report each output
    passed = 0
    failed = 0
    for name, result in results.items():
        clock = "apb_clk " if name.startswith("apb_") else "core_clk"
        if result["sampled"] == 0:
            verdict = "FAIL (never sampled)"
        elif result["unknown"]:
            verdict = f"FAIL (first unknown in {clock.strip()} cycle {result['first']} after release)"
        else:
            verdict = "PASS"
        print(f"{name:14s} {clock} cycles sampled {result['sampled']:5d} unknown {result['unknown']:5d}  {verdict}",
              flush=True)
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    return failed, passed, failed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlist")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--build", default=DEFAULT_BUILD)
    parser.add_argument("--apb-cycles", type=int, help="cycles to run after reset, 300 or 50 in a selftest")
    parser.add_argument("--core-reset-cycles", type=int, default=4)
    parser.add_argument("--apb-reset-cycles", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    netlist_path = os.path.abspath(args.netlist)
    build_dir = os.path.abspath(args.build)

    try:
        if args.selftest:
            build_dir = os.path.join(build_dir, "selftest")
            say("selftest: reset pins held high from power-up, so control outputs must stay unknown")
        apb_cycles = args.apb_cycles or (50 if args.selftest else 300)
        reset_cycles = (args.core_reset_cycles, args.apb_reset_cycles)
        unknown, passed, failed = check(netlist_path, build_dir, apb_cycles, reset_cycles, args.selftest)
    except (RuntimeError, OSError) as error:
        say(f"ERROR {error}")
        unknown, passed, failed = None, 0, 1

    # Judge a selftest by whether the bad run failed
    if args.selftest:
        if unknown:
            say(f"selftest passed: {unknown} control outputs are unknown without a reset")
            print("1 passed, 0 failed")
            return 0
        say("ERROR selftest failed: the run without a reset " +
            ("did not complete" if unknown is None else "showed no unknown output"))
        print("0 passed, 1 failed")
        return 1

    if unknown is not None:
        print(f"FIGURE unknown_control_outputs {unknown}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
