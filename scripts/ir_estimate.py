#!/usr/bin/env python3
"""Static drop estimate with the flow's own analyzer"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--sources", default=os.path.join(ROOT, "signoff/ppf.power.toml"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/ppf.limits.toml"))
    parser.add_argument("--no-macro-mw", action="store_true",
                        help="the power file already holds the macros' added power")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--rebuild", action="store_true", help="destroy the supply wires and build flow/pdn.tcl's grid")
    parser.add_argument("--pdn", default=os.path.join(ROOT, "flow/pdn.tcl"))
    parser.add_argument("--write", default="", help="write the rebuilt database here")
    parser.add_argument("--ideal", default="", help="layers given no resistance, such as M1,M2,V1")
    parser.add_argument("--voltage-dir", default="")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--log", default="")
    args = parser.parse_args()

    # Read the feed points and the limits
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    limit = limits["limits"]["ir_drop_pct"]
    macro_mw = {} if args.no_macro_mw else limits.get("power", {}).get("macro_mw", {})
    nets = args.nets.split(",")

    # Write the settings
    lines = [
        f"set ir_odb {{{os.path.abspath(args.odb)}}}",
        f"set ir_power {{{os.path.abspath(args.power)}}}",
        f"set ir_rebuild {int(args.rebuild)}",
        f"set ir_pdn {{{os.path.abspath(args.pdn)}}}",
        f"set ir_write {{{os.path.abspath(args.write) if args.write else ''}}}",
        f"set ir_final_setup {{{os.path.join(ROOT, 'flow/final_setup.tcl')}}}",
        f"set ir_ideal {tcl_list(filter(None, args.ideal.split(',')))}",
        "set ir_volts 0.7",
        f"set ir_nets {tcl_list(nets)}",
        f"set ir_voltage_dir {{{os.path.abspath(args.voltage_dir) if args.voltage_dir else ''}}}",
        "set ir_macro_watts [dict create " + " ".join(f"{name} {value * 1e-3}" for name, value in macro_mw.items()) + "]",
        "set ir_sources [dict create]",
    ]
    for net in nets:
        points = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[net])
        lines.append(f"dict set ir_sources {net} {{{points}}}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as settings:
        settings.write("\n".join(lines) + "\n")
    print(f"ir_estimate: {args.odb}, nets {', '.join(nets)}, limit {limit}%" + (", grid rebuilt" if args.rebuild else ""))

    # Run the analyzer
    env = dict(os.environ, IR_SETTINGS=settings.name)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "ir_estimate.tcl")]
    log = open(args.log, "w") if args.log else None
    drops = {}
    current = None
    missing = None
    try:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            if log:
                log.write(line)
                log.flush()
            if line.startswith("ir_estimate:") or "[ERROR" in line:
                print(line.rstrip(), flush=True)
            match = re.match(r"ir_estimate: \d+ instances, \S+ mW, (\d+) names not in the database", line)
            if match:
                missing = int(match.group(1))
            match = re.match(r"Net\s+:\s+(\S+)", line)
            if match:
                current = match.group(1)
            match = re.match(r"Worstcase IR drop:\s+(\S+)", line)
            if match and current:
                drops.setdefault(current, {})["mv"] = float(match.group(1)) * 1e3
            match = re.match(r"Percentage drop\s+:\s+(\S+)", line)
            if match and current:
                drops.setdefault(current, {})["pct"] = float(match.group(1))
        process.wait()
    finally:
        os.unlink(settings.name)
        if log:
            log.close()

    # Judge each net
    failures = 0
    if process.returncode != 0:
        print(f"FAIL: the analyzer stopped with status {process.returncode}")
        failures += 1
    if missing is None:
        print("FAIL: the analyzer loaded no instance power")
        failures += 1
    elif missing > 0:
        print(f"FAIL: {missing} instances of {args.power} are not in the database, so their power is left out")
        failures += 1
    for net in nets:
        if net not in drops or "pct" not in drops[net]:
            print(f"FAIL: {net} has no drop in the analyzer's output")
            failures += 1
            continue
        pct, mv = drops[net]["pct"], drops[net].get("mv", float("nan"))
        verdict = "PASS" if pct <= limit else "FAIL"
        if pct > limit:
            failures += 1
        print(f"{verdict}: {net} worst drop {mv:.2f} mV, {pct:.2f}% (limit {limit}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
