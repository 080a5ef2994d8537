#!/usr/bin/env python3
# Power and drop of the three windows

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = "build/flow/results/asap7/ppf/base"
RUNS = ["idle", "partial", "workload"]
SCOPE = "power_tb/bench/dut/u_netlist"
IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 45.0
MIN_ANNOTATED_PCT = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
SRAM_CELL = "fakeram_256x128"
RAILS = ["VDD", "VSS"]
LABELS = {"idle": "idle", "partial": "partial load", "workload": "full load"}

# Typical corner: ASAP7 TT, LVT and SLVT, and the SRAM's only view
LIBRARY_PATTERNS = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_*.lib*",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_*.lib*",
    "asap7sc7p5t_OA_{vt}_TT_nldm_*.lib*",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib*",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_*.lib*",
]


class CheckError(Exception):
    pass


def say(message):
    print(f"power: {message}", flush=True)


def elapsed(start):
    return f"{time.time() - start:.0f} s"


def run_logged(command, log, timeout, env=None, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env,
                                    cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    return result.returncode


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path)


def library_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    return Path(flow_home) / "platforms/asap7/lib/NLDM"


def sram_library():
    return need_file(library_folder() / f"{SRAM_CELL}.lib", "SRAM Liberty")


def libraries():
    folder = library_folder()
    found = []
    for vt in ["LVT", "SLVT"]:
        for pattern in LIBRARY_PATTERNS:
            matches = sorted(glob.glob(str(folder / pattern.format(vt=vt))))
            if len(matches) != 1:
                raise CheckError(f"expected one Liberty file for {pattern.format(vt=vt)}, found {len(matches)}")
            found.append(matches[0])
    found.append(str(sram_library()))
    return found


# Bench on the netlist

def module_names(path):
    text = Path(path).read_text(errors="replace")
    return set(re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", text, re.MULTILINE))


def rename_netlist(netlist, build):
    # Rename the top module so that tb/power_ppf.sv can stand in for it
    text = Path(netlist).read_text(errors="replace")
    text, count = re.subn(r"^module\s+ppf\s*\(", "module ppf_netlist (", text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"no module ppf in {netlist}")
    renamed = build / "ppf_netlist.v"
    renamed.write_text(text)
    return renamed


def trace_config(build, bench_file, netlist):
    # Trace only what power needs: the design's ports and the cell pins. The bench's own variables and the
    # netlist's nets are left out, which keeps the runs fast and the activity files small.
    lines = Path(bench_file).read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"\s*ppf\s+dut\s*\(", line)), None)
    if start is None:
        raise CheckError(f"no 'ppf dut' instance in {bench_file}")
    end = next((i for i in range(start, len(lines)) if re.match(r"\s*\);", lines[i])), None)
    if end is None:
        raise CheckError(f"the design instance in {bench_file} has no end")

    # Find the block of net declarations, which comes before the first cell
    first_wire = None
    last_wire = None
    with open(netlist, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"\s*wire\b", line):
                first_wire = first_wire or number
                last_wire = number
            elif first_wire and line.strip():
                break
    if first_wire is None:
        raise CheckError(f"no net declarations in {netlist}")

    config = build / "trace.vlt"
    name = Path(bench_file).name
    config.write_text("`verilator_config\n"
                      f"tracing_off -file \"*/{name}\" -lines 1-{start}\n"
                      f"tracing_off -file \"*/{name}\" -lines {end + 2}-{len(lines)}\n"
                      f"tracing_off -file \"*/{Path(netlist).name}\" -lines {first_wire}-{last_wire}\n")
    return config


def build_bench(args, build):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design.get("bench") or {}
    bench_files = [need_file(ROOT / name, "bench file") for name in bench.get("files") or ["tb/ppf_tb.sv"]]
    cells = need_file(args.cells, "cell model file")
    netlist = rename_netlist(need_file(args.netlist, "netlist"), build)
    shell = need_file(ROOT / "tb/power_ppf.sv", "netlist shell")
    wrapper = need_file(ROOT / "tb/power_tb.sv", "power wrapper")

    # Add the hand models of cells and macros that the cell file leaves out
    defined = module_names(cells)
    models = [path for path in sorted((ROOT / "tb/models").glob("*.v")) if path.stem not in defined]
    sources = [trace_config(build, bench_files[0], netlist), cells] + models + [netlist, shell] + bench_files + \
        [wrapper]
    options = ["--top-module", "power_tb", "--timescale", bench.get("timescale", "1ns/1ps")]
    arguments = build / "verilator.args"
    arguments.write_text("\n".join(options + [str(path) for path in sources]) + "\n")

    # Skip the build when nothing has changed
    digest = hashlib.sha256()
    for path in [arguments] + sources:
        digest.update(Path(path).read_bytes())
    stamp = build / "bench.sha"
    binary = build / "obj/Vpower_tb"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"bench is up to date ({binary})")
        return binary

    say(f"building the bench on {args.netlist} with {cells}")
    start = time.time()
    stamp.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
               "-j", str(args.jobs), "-Mdir", str(build / "obj"), "-f", str(arguments)]
    status = run_logged(command, build / "logs/build.log", args.timeout)
    if status != 0 or not binary.is_file():
        raise CheckError(f"bench build failed, see {build / 'logs/build.log'}")
    stamp.write_text(digest.hexdigest())
    say(f"bench built in {elapsed(start)}")
    return binary


def period_ns():
    design = json.loads((ROOT / "design.json").read_text())
    return float((design.get("clocks") or [{}])[0].get("period_ns") or 1.0)


def finished_run(binary, build, name):
    # Take a run that is newer than the bench and closed its window cleanly
    raw = build / f"{name}.raw.saif"
    log = build / f"logs/{name}.log"
    if not raw.is_file() or not log.is_file():
        return None
    if min(raw.stat().st_mtime, log.stat().st_mtime) < binary.stat().st_mtime:
        return None
    try:
        return read_run_log(log, name, 0)
    except CheckError:
        return None


def run_bench(binary, build, name, timeout):
    finished = finished_run(binary, build, name)
    if finished:
        say(f"run {name} is up to date ({build / f'logs/{name}.log'})")
        return finished | {"seconds": 0.0}
    raw = build / f"{name}.raw.saif"
    log = build / f"logs/{name}.log"
    raw.unlink(missing_ok=True)
    start = time.time()
    command = [str(binary), f"+test={name}", f"+saif={raw}", f"+period_ns={period_ns():g}"]
    status = run_logged(command, log, timeout)
    return read_run_log(log, name, status) | {"seconds": time.time() - start}


def read_run_log(log, name, status):
    text = log.read_text(errors="replace")
    closed = re.search(r"^POWER WINDOW CLOSED run \S+ cycle \d+ beat \d+ at \d+ ps, (\d+) cycles, (\d+) beats, "
                       r"(\d+) SRAM accesses", text, re.MULTILINE)
    errors = [line for line in text.splitlines() if "ERROR" in line or "%Error" in line or "BENCH FAIL" in line]
    if errors:
        line = errors[0]
        raise CheckError(f"run {name} failed: {line.strip()} (see {log})")
    if status != 0 or not closed:
        raise CheckError(f"run {name} ended without closing its power window (exit {status}, see {log})")
    return {"cycles": int(closed.group(1)), "beats": int(closed.group(2)), "accesses": int(closed.group(3))}


# Activity files

NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
SAIF_ID = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def saif_name(name):
    # Map '/' as the instance renaming in scripts/power.tcl does
    name = name.replace("/", "..")
    if not SAIF_ID.match(name):
        raise CheckError(f"name '{name}' cannot be written in SAIF")
    return name


def scopes(lines):
    # Give each line with the depth of the instance that holds it
    stack = []
    for line in lines:
        line = line.rstrip("\n")
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            stack.append("instance")
        elif stripped.startswith("(NET") or stripped.startswith("(PORT"):
            stack.append("block")
        depth = stack.count("instance")
        yield line, depth
        if stripped == ")" and stack:
            stack.pop()


def fix_activity(raw, fixed, cycles):
    # Verilator's SAIF duration runs from time zero and T0 with it, while toggles and T1 count from the
    # start of the dump. The window marker is high for exactly the dumped time, which becomes the duration.
    # Verilator also counts one transition for every bit that is high when the dump starts. That is at most
    # one toggle per net in the window and is left in.
    if not raw.is_file():
        raise CheckError(f"activity file {raw} is missing")
    window = None
    with open(raw) as handle:
        for line, depth in scopes(handle):
            match = NET_LINE.match(line)
            if match and depth == 1 and match.group(2) == "window_open":
                window = int(match.group(4))
                break
    expected = round(cycles * period_ns() * 1000)
    if window is None:
        raise CheckError(f"{raw} has no window marker")
    if abs(window - expected) > period_ns() * 1000:
        raise CheckError(f"{raw} covers {window} ps, but the window was {cycles} cycles")

    # Rewrite it line by line, since the files run to tens of megabytes
    nets = 0
    with open(raw) as source, open(fixed, "w") as out:
        for line in source:
            line = line.rstrip("\n")
            stripped = line.strip()
            match = NET_LINE.match(line)
            if stripped.startswith("(DURATION"):
                line = f"(DURATION {window})"
            elif stripped.startswith("(INSTANCE "):
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}(INSTANCE {saif_name(stripped.split(' ', 1)[1])}"
            elif match:
                high = int(match.group(4))
                if high > window:
                    raise CheckError(f"{raw}: {match.group(2)} is high for longer than the window")
                line = f"{match.group(1)}({saif_name(match.group(2))} (T0 {window - high}) (T1 {high}) " \
                    f"(TZ 0) (TX 0) (TB 0) (TC {match.group(8)}))"
                nets += 1
            out.write(line + "\n")
    return window, nets


# Power in OpenROAD

def parasitics(args, build, odb):
    if args.spef:
        spef = need_file(args.spef, "SPEF")
        if spef.stat().st_mtime < odb.stat().st_mtime:
            raise CheckError(f"{spef} is older than {odb}, so it may not be this database's")
        return "spef", spef
    flow_spef = odb.with_suffix(".spef")
    if flow_spef.is_file() and flow_spef.stat().st_mtime >= odb.stat().st_mtime:
        return "spef", flow_spef

    # Find out whether the database is routed
    probe = build / "logs/routed.tcl"
    probe.write_text(f"read_db {odb}\n"
                     "set wires 0\n"
                     "foreach net [[ord::get_db_block] getNets] {\n"
                     "  if {[$net getSigType] == \"SIGNAL\" && [$net getWire] != \"NULL\"} { incr wires }\n"
                     "}\n"
                     "puts \"routed signal nets: $wires\"\n")
    log = build / "logs/routed.log"
    status = run_logged(["openroad", "-no_init", "-exit", str(probe)], log, args.timeout)
    found = re.search(r"^routed signal nets: (\d+)", log.read_text(errors="replace"), re.MULTILINE)
    if status != 0 or not found:
        raise CheckError(f"cannot read {odb}, see {log}")
    if int(found.group(1)) == 0:
        if args.placement_parasitics:
            say(f"{odb} is not routed, so wire parasitics are estimated from placement")
            return "placement", None
        raise CheckError(f"{odb} is not routed and has no SPEF")

    spef = build / "ppf.spef"
    if spef.is_file() and spef.stat().st_mtime >= odb.stat().st_mtime:
        say(f"reusing {spef}")
        return "spef", spef
    say(f"extracting parasitics from {odb}")
    start = time.time()
    env = dict(os.environ, POWER_STEP="extract", POWER_ODB=str(odb), POWER_SPEF=str(spef),
               POWER_RCX_RULES=str(need_file(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/rcx_patterns.rules",
                                             "extraction rules")))
    log = build / "logs/extract.log"
    status = run_logged(["openroad", "-no_init", "-exit", "-threads", str(args.jobs), str(ROOT / "scripts/power.tcl")],
                        log, args.timeout, env=env)
    if status != 0 or not spef.is_file():
        spef.unlink(missing_ok=True)
        raise CheckError(f"extraction failed, see {log}")
    say(f"extracted in {elapsed(start)}")
    return "spef", spef


def report_power(args, build, odb, source, spef, saif, name):
    report = build / f"{name}.power.rpt"
    instances = build / f"{name}.instances.tsv"
    for path in [report, Path(f"{report}.annotation"), Path(f"{report}.unannotated"), instances]:
        path.unlink(missing_ok=True)
    env = dict(os.environ, POWER_STEP="power", POWER_ODB=str(odb), POWER_LIBS=" ".join(libraries()),
               POWER_SDC=str(ROOT / "constraints/ppf_func.sdc"), POWER_PARASITICS=source,
               POWER_SPEF=str(spef or ""), POWER_SCOPE=SCOPE, POWER_SAIF=str(saif), POWER_REPORT=str(report),
               POWER_INSTANCES=str(instances),
               POWER_SET_RC=str(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/setRC.tcl"))
    log = build / f"logs/{name}.openroad.log"
    start = time.time()
    status = run_logged(["openroad", "-no_init", "-exit", "-threads", "1", str(ROOT / "scripts/power.tcl")], log,
                        args.timeout, env=env)
    if status != 0 or not report.is_file() or not instances.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "ERROR" in line or "Error" in line]
        raise CheckError(f"power of {name} failed: {errors[0] if errors else 'no report'} (see {log})")
    return parse_power(report, name) | {"seconds": time.time() - start, "instances": str(instances)}


def parse_power(report, name):
    # Every group row must be present with four numbers in watts
    text = Path(report).read_text(errors="replace")
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                groups[fields[0]] = [float(value) * 1000.0 for value in fields[1:5]]
            except (ValueError, IndexError):
                raise CheckError(f"cannot read the {fields[0]} row of {report}: {line.strip()}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{report} has no {', '.join(missing)} row")

    cells = [sum(groups[group][i] for group in ["Sequential", "Combinational", "Clock", "Pad"]) for i in range(4)]
    macro = groups["Macro"]
    total = groups["Total"]
    if any(abs(cells[i] + macro[i] - total[i]) > 0.01 * max(total[i], 1e-6) + 1e-6 for i in range(4)):
        raise CheckError(f"the groups of {report} do not add up to its total")

    # Count annotated pins
    annotation = Path(f"{report}.annotation")
    if not annotation.is_file():
        raise CheckError(f"{annotation} is missing")
    counts = {}
    for line in annotation.read_text(errors="replace").splitlines():
        match = re.match(r"^\s*(\S+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts and "unannotated" not in counts:
        raise CheckError(f"cannot read {annotation}")
    annotated = counts.get("saif", 0)
    pins = annotated + counts.get("unannotated", 0)
    share = 100.0 * annotated / pins if pins else 0.0
    return {"cells": cells, "macro": macro, "annotated": annotated, "pins": pins, "share": share}


# SRAM estimate

def drop_limit():
    limits = tomllib.loads((ROOT / "signoff/ppf.limits.toml").read_text())
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise CheckError("signoff/ppf.limits.toml gives no ir_drop_pct")


def liberty_group(text, head, path):
    # Return the body of the first group that starts with head, braces matched
    match = re.search(head + r"\s*\{", text)
    if not match:
        raise CheckError(f"{path} has no group {head}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    raise CheckError(f"group {head} of {path} has no end")


def clock_energy_pj():
    # Read the abstract's energy for one clock cycle, a rise and a fall of its clock pin
    path = sram_library()
    text = path.read_text(errors="replace")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise CheckError(f"{path} gives its energy in other units than 1 pF times 1 V squared")
    cell = liberty_group(text, rf"cell\s*\(\s*\"?{SRAM_CELL}\"?\s*\)", path)
    clock = liberty_group(cell, r"pin\s*\(\s*clk\s*\)", path)
    energy = 0.0
    for edge in ["rise_power", "fall_power"]:
        tables = re.findall(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", clock)
        if len(tables) != 1:
            raise CheckError(f"the clock pin of {path} has {len(tables)} {edge} tables, not one")
        values = {float(value) for value in tables[0].split(",")}
        if len(values) != 1:
            raise CheckError(f"the clock pin's {edge} in {path} depends on the slew ({tables[0]})")
        energy += values.pop()
    return energy


def macro_names(instances):
    names = []
    with open(instances) as handle:
        next(handle, None)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6 and fields[1] == SRAM_CELL:
                names.append(fields[0].replace("..", "/"))
    if not names:
        raise CheckError(f"{instances} has no {SRAM_CELL} instance")
    return names


def sram_activity(saif, macros):
    # Read the time that each macro's ce_in and we_in are high in the window
    wanted = {saif_name(name): name for name in macros}
    found = {}
    duration = None
    stack = []
    with open(saif) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.strip("()").split()[1])
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped.split(" ", 1)[1])
                continue
            if stripped.startswith("(NET") or stripped.startswith("(PORT"):
                stack.append(None)
                continue
            if stripped == ")" and stack:
                stack.pop()
                continue
            match = NET_LINE.match(line.rstrip("\n"))
            if not match or match.group(2) not in ("ce_in", "we_in"):
                continue
            scope = next((name for name in reversed(stack) if name is not None), None)
            if scope in wanted:
                found.setdefault(wanted[scope], {})[match.group(2)] = int(match.group(4))
    if not duration:
        raise CheckError(f"{saif} has no duration")
    activity = {}
    for name in macros:
        pins = found.get(name, {})
        if "ce_in" not in pins or "we_in" not in pins:
            raise CheckError(f"{saif} has no ce_in and we_in activity for {name}")
        activity[name] = {"enable": pins["ce_in"] / duration, "write": pins["we_in"] / duration}
    return activity


def sram_estimate(result, activity, window, energy_pj, name):
    # Count the accesses twice: from the activity file, and as the bench counted them at the macros' clocks.
    # Each macro may differ by one cycle at either end of the window.
    accesses = sum(macro["enable"] for macro in activity.values()) * window["cycles"]
    if abs(accesses - window["accesses"]) > 2 * len(activity):
        raise CheckError(f"{name}: the activity file has the chip enables high for {accesses:.0f} macro cycles, "
                         f"but the bench counted {window['accesses']} accesses")
    window_ns = window["cycles"] * period_ns()
    leakage = result["macro"][2]
    return {"accesses": window["accesses"], "activity_accesses": accesses, "clocked_mw": result["macro"][3],
            "access_mw": energy_pj * window["accesses"] / window_ns + leakage, "leakage_mw": leakage}


def drop_power(instances, target):
    # Give the drop analysis each instance's power under the database's own name
    # The session renamed every instance with '/' in its name, and STA's escaped names can miss the map
    # that power.tcl keeps to undo it, so '..' goes back to '/' here as well.
    total = 0.0
    with open(instances) as source, open(target, "w") as out:
        out.write(next(source))
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"cannot read this line of {instances}: {line.strip()}")
            fields[0] = fields[0].replace("..", "/")
            total += float(fields[5])
            out.write("\t".join(fields) + "\n")
    return total * 1e3


# Drop

DROP_LINE = re.compile(r"^(PASS|FAIL): (\S+) worst drop ([-\d.]+) mV, ([-\d.]+)%")
LOADED_LINE = re.compile(r"^ir_estimate: (\d+) instances, ([\d.]+) mW, (\d+) names not in the database")


def drop_estimate(args, build, odb, name, power_file, expected_mw):
    log = build / f"logs/{name}.ir.log"
    output = build / f"logs/{name}.ir.out"
    command = [sys.executable, str(ROOT / "scripts/ir_estimate.py"), "--odb", str(odb), "--power", str(power_file),
               "--sources", str(need_file(args.sources, "feed point file")), "--no-macro-mw",
               "--threads", str(max(1, args.jobs // args.sessions)),
               "--log", str(log)]
    start = time.time()
    run_logged(command, output, args.timeout)
    text = output.read_text(errors="replace")
    loaded = None
    for line in text.splitlines():
        loaded = LOADED_LINE.match(line) or loaded
    if not loaded:
        raise CheckError(f"the drop analysis of {name} loaded no instance power (see {output})")
    if int(loaded.group(3)) > 0:
        raise CheckError(f"the drop analysis of {name} found {loaded.group(3)} instances not in {odb} (see {output})")
    if abs(float(loaded.group(2)) - expected_mw) > 0.005 * expected_mw + 0.01:
        raise CheckError(f"the drop analysis of {name} loaded {loaded.group(2)} mW, not the window's "
                         f"{expected_mw:.2f} mW (see {output})")
    drops = {}
    for line in text.splitlines():
        match = DROP_LINE.match(line)
        if match:
            drops[match.group(2)] = {"mv": float(match.group(3)), "pct": float(match.group(4))}
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"the drop analysis of {name} gave no figure for {', '.join(missing)} (see {output})")
    return drops | {"seconds": time.time() - start}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_drop(report, odb):
    # Read sign-off's ir figures, and whether they were made on this database
    if not Path(report).is_file():
        return {"note": f"no sign-off report at {report}, so no sign-off drop is shown"}
    try:
        state = json.loads(Path(report).read_text())
        items = {item["name"]: item for item in state["checks"]["ir"]["items"]}
        power_mw = state["checks"]["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{report} has no readable ir and power figures ({error})")
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}", {}).get("text", "")
        match = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", text)
        if not match:
            raise CheckError(f"cannot read sign-off's drop/{rail} in {report}: '{text}'")
        drops[rail] = {"pct": float(match.group(1)), "mv": float(match.group(2))}
    digests = [value for key, value in (state.get("inputs") or {}).items() if key.endswith(".odb")]
    same = file_digest(odb) in digests
    note = f"sign-off's ir check from {report} at {power_mw:.1f} mW, " + \
        ("on this database" if same else "on another database than this one (its digest differs)")
    return drops | {"note": note, "same_database": same, "power_mw": power_mw}


# Power and drop table

def write_table(build, results, windows, activity, sram, drops, signoff, energy_pj, limit, ratios, spef):
    lines = []
    lines.append(f"Power at the typical corner (TT, 0.70 V, 25 C) with the parasitics of {spef}, in mW")
    lines.append(f"{'window':<14}{'cycles':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'cells':>9}"
                 f"{'SRAM':>9}{'total':>9}{'ratio':>9}{'limit':>7}")
    limits = {"idle": IDLE_LIMIT_PCT, "partial": PARTIAL_LIMIT_PCT}
    for name in RUNS:
        internal, switching, leakage, cells = results[name]["cells"]
        memory = sram[name]["clocked_mw"]
        share = f"{ratios[name]:.2f}%" if name in ratios else "-"
        limit_text = f"{limits[name]:g}%" if name in limits else "-"
        lines.append(f"{LABELS[name]:<14}{windows[name]['cycles']:>8}{internal:>10.3f}{switching:>11.3f}"
                     f"{leakage:>9.3f}{cells:>9.3f}{memory:>8.3f}*{cells + memory:>9.3f}{share:>9}{limit_text:>7}")
    lines.append("The ratios are standard-cell power against full load. * SRAM figures are estimates from the")
    lines.append(f"typical-only abstract of {SRAM_CELL}.")
    lines.append("")
    lines.append(f"SRAM estimates, in mW. The abstract puts the macro's whole dynamic energy ({energy_pj:.2f} pJ a cycle)")
    lines.append("on its clock pin, whatever ce_in is, so the SRAM column above charges an access in every clocked")
    lines.append("cycle. Charged only for the accesses that the bench counted, with the same leakage, it reads lower.")
    lines.append(f"{'window':<14}{'accesses':>10}{'in activity':>13}{'clocked':>10}{'by access':>11}{'leakage':>9}")
    for name in RUNS:
        lines.append(f"{LABELS[name]:<14}{sram[name]['accesses']:>10}{sram[name]['activity_accesses']:>13.0f}"
                     f"{sram[name]['clocked_mw']:>9.3f}*{sram[name]['access_mw']:>10.3f}*"
                     f"{sram[name]['leakage_mw']:>8.3f}*")
    lines.append("")
    lines.append("SRAM activity, share of the window with the pin high")
    lines.append(f"{'macro':<36}" + "".join(f"{LABELS[name] + ' ce':>17}{'we':>7}" for name in RUNS))
    for macro in sorted(activity["workload"]):
        lines.append(f"{macro:<36}" + "".join(f"{activity[name][macro]['enable']:>17.4f}"
                                              f"{activity[name][macro]['write']:>7.4f}" for name in RUNS))
    lines.append("")
    lines.append("Static drop, flow's analyzer (scripts/ir_estimate.py) with each window's total power")
    lines.append(f"{'window':<14}{'power mW':>10}" + "".join(f"{rail + ' mV':>10}{rail + ' %':>9}" for rail in RAILS))
    for name in RUNS:
        lines.append(f"{LABELS[name]:<14}{drops[name]['power_mw']:>10.2f}" +
                     "".join(f"{drops[name][rail]['mv']:>10.2f}{drops[name][rail]['pct']:>8.2f}%" for rail in RAILS))
    if "VDD" in signoff:
        lines.append(f"{'sign-off':<14}{signoff['power_mw']:>10.2f}" +
                     "".join(f"{signoff[rail]['mv']:>10.2f}{signoff[rail]['pct']:>8.2f}%" for rail in RAILS))
    lines.append(signoff["note"] + ".")
    worst = max(drops["workload"][rail]["pct"] for rail in RAILS)
    verdict = "within" if worst <= limit else "above"
    lines.append(f"Full load reads {worst:.2f}% on the worse rail, {verdict} the specification's {limit:g}%. "
                 "Sign-off's ir check decides the limit.")
    table = build / "power_ir.txt"
    table.write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    print()
    say(f"table written to {table}")


# Verdict

def judge(results, windows):
    failures = []
    for name in RUNS:
        if results[name]["share"] < MIN_ANNOTATED_PCT:
            failures.append(f"{name}: activity annotates {results[name]['share']:.1f}% of pins "
                            f"(at least {MIN_ANNOTATED_PCT:g}%)")
    full = results["workload"]["cells"][3]
    if full <= 0:
        failures.append("full-load standard-cell power is zero")
        return failures, None, None
    idle_pct = 100.0 * results["idle"]["cells"][3] / full
    partial_pct = 100.0 * results["partial"]["cells"][3] / full
    if idle_pct > IDLE_LIMIT_PCT:
        failures.append(f"idle ratio {idle_pct:.2f}% is over {IDLE_LIMIT_PCT:g}%")
    if partial_pct > PARTIAL_LIMIT_PCT:
        failures.append(f"partial-load ratio {partial_pct:.2f}% is over {PARTIAL_LIMIT_PCT:g}%")
    return failures, idle_pct, partial_pct


def print_results(results, windows, source):
    labels = {"idle": "idle", "partial": "partial load", "workload": "full load"}
    print()
    print(f"Power at the typical corner (TT, 0.70 V, 25 C) with {source} parasitics, in mW")
    print(f"{'run':<14}{'part':<18}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}"
          f"{'window':>16}{'annotated':>11}")
    for name in RUNS:
        result = results[name]
        window = f"{windows[name]['cycles']} cycles" if name in windows else "-"
        internal, switching, leakage, total = result["cells"]
        print(f"{labels[name]:<14}{'standard cells':<18}{internal:>10.3f}{switching:>11.3f}{leakage:>10.3f}"
              f"{total:>10.3f}{window:>16}{result['share']:>10.1f}%")
        internal, switching, leakage, total = result["macro"]
        print(f"{'':<14}{'SRAM, estimate':<18}{internal:>10.3f}{switching:>11.3f}{leakage:>10.3f}{total:>10.3f}")
    print("The SRAM rows are estimates from the typical-only abstract model of fakeram_256x128.")
    print()


def evaluate(results, windows, source, figures=True):
    print_results(results, windows, source)
    failures, idle_pct, partial_pct = judge(results, windows)
    if idle_pct is not None:
        verdict = "PASS" if idle_pct <= IDLE_LIMIT_PCT else "FAIL"
        print(f"idle / full load          {idle_pct:6.2f}%  (at most {IDLE_LIMIT_PCT:g}%)  {verdict}")
        verdict = "PASS" if partial_pct <= PARTIAL_LIMIT_PCT else "FAIL"
        print(f"partial / full load       {partial_pct:6.2f}%  (at most {PARTIAL_LIMIT_PCT:g}%)  {verdict}")
        if figures:
            print(f"FIGURE idle_pct {idle_pct:.2f}")
            print(f"FIGURE partial_pct {partial_pct:.2f}")
    for failure in failures:
        print(f"fail: {failure}")
    return failures


# Main run

def main_run(args, build, odb):
    start = time.time()
    binary = build_bench(args, build)

    # Simulate the three runs
    say(f"running {', '.join(RUNS)} on {args.jobs} threads")
    windows = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_bench, binary, build, name, args.timeout) for name in RUNS}
        for name in RUNS:
            windows[name] = futures[name].result()
            say(f"run {name}: window of {windows[name]['cycles']} cycles and {windows[name]['beats']} beats, "
                f"{windows[name]['seconds']:.0f} s")

    # Fix the activity windows
    for name in RUNS:
        window, nets = fix_activity(build / f"{name}.raw.saif", build / f"{name}.saif", windows[name]["cycles"])
        say(f"activity {name}: {nets} nets over {window} ps")

    source, spef = parasitics(args, build, odb)
    say(f"computing power with {source} parasitics, {args.sessions} sessions at a time")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions) as pool:
        futures = {name: pool.submit(report_power, args, build, odb, source, spef, build / f"{name}.saif", name)
                   for name in RUNS}
        for name in RUNS:
            results[name] = futures[name].result()
            say(f"power {name}: {results[name]['seconds']:.0f} s")
    (build / "results.json").write_text(json.dumps({"results": results, "windows": windows, "source": source,
                                                    "odb": str(odb)}, indent=1))
    failures = evaluate(results, windows, source)
    if full_load_mw(results) is None:
        return failures

    # Estimate the SRAMs from each window's enables
    energy_pj = clock_energy_pj()
    macros = macro_names(results["workload"]["instances"])
    activity = {}
    sram = {}
    drop_files = {}
    drop_mw = {}
    for name in RUNS:
        activity[name] = sram_activity(build / f"{name}.saif", macros)
        sram[name] = sram_estimate(results[name], activity[name], windows[name], energy_pj, name)
        drop_files[name] = build / f"{name}.drop.tsv"
        drop_mw[name] = drop_power(results[name]["instances"], drop_files[name])
        say(f"SRAM {name}: {len(macros)} macros, {sram[name]['accesses']} accesses counted by the bench, "
            f"{sram[name]['activity_accesses']:.0f} in the activity file, {sram[name]['clocked_mw']:.3f} mW clocked, "
            f"{sram[name]['access_mw']:.3f} mW by access")

    # Analyse the drop of each window
    say(f"analysing the drop of {', '.join(RUNS)}, {args.sessions} sessions at a time")
    drops = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions) as pool:
        futures = {name: pool.submit(drop_estimate, args, build, odb, name, drop_files[name], drop_mw[name])
                   for name in RUNS}
        for name in RUNS:
            drops[name] = futures[name].result() | {"power_mw": drop_mw[name]}
            say(f"drop {name}: " + ", ".join(f"{rail} {drops[name][rail]['mv']:.2f} mV" for rail in RAILS) +
                f", {drops[name]['seconds']:.0f} s")
    signoff = signoff_drop(args.signoff_report, odb)
    _, idle_pct, partial_pct = judge(results, windows)
    write_table(build, results, windows, activity, sram, drops, signoff, energy_pj, drop_limit(),
                {"idle": idle_pct, "partial": partial_pct}, spef or "placement")
    (build / "power_ir.json").write_text(json.dumps({"results": results, "windows": windows, "sram": sram,
                                                     "activity": activity, "drops": drops, "signoff": signoff,
                                                     "energy_pj": energy_pj, "odb": str(odb)}, indent=1))
    say(f"finished in {elapsed(start)}")
    return failures


def full_load_mw(results):
    return results["workload"]["cells"][3] if results["workload"]["cells"][3] > 0 else None


# Self-test

def self_test(args, build, odb):
    # Reuse the last whole run on this database, or make one, whatever its verdict
    saved = build / "power_ir.json"
    state = json.loads(saved.read_text()) if saved.is_file() else {}
    if state.get("odb") != str(odb) or "accesses" not in state["windows"]["idle"]:
        say("no whole power run on this database yet, running the check first")
        main_run(args, build, odb)
        if not saved.is_file():
            raise CheckError("the check stopped before its drop analysis, so the self-test has nothing to use")
        state = json.loads(saved.read_text())
    selftest = build / "selftest"
    (selftest / "logs").mkdir(parents=True, exist_ok=True)
    source, spef = parasitics(args, build, odb)
    caught = 0
    total = 0

    # Run one bad case, which must fail with the expected message
    def attempt(label, expected, action):
        nonlocal caught, total
        total += 1
        say(f"self-test: {label}")
        try:
            failures = action()
        except CheckError as error:
            failures = [str(error)]
            print(f"fail: {error}")
        if any(expected in failure for failure in failures):
            say(f"self-test: {label}: failed as expected")
            caught += 1
        else:
            say(f"self-test: {label}: NOT caught")

    # Give the idle window bad activity: the full-load run's, one without the cell scopes, and none
    def idle_power(saif):
        need_file(saif, "activity file")
        results = dict(state["results"])
        results["idle"] = report_power(args, selftest, odb, source, spef, saif, "idle")
        return evaluate(results, state["windows"], source, figures=False)

    cut_scopes(build / "idle.saif", selftest / "idle_cut.saif")
    attempt("full-load activity as idle", "idle ratio", lambda: idle_power(build / "workload.saif"))
    attempt("activity without cell scopes", "annotates", lambda: idle_power(selftest / "idle_cut.saif"))
    attempt("missing activity file", "missing", lambda: idle_power(selftest / "absent.saif"))

    # Give the SRAM estimate activity without the macros, and full-load enables against the idle window's count
    macros = macro_names(state["results"]["workload"]["instances"])
    attempt("SRAM activity without the macro scopes", "no ce_in",
            lambda: [str(sram_activity(selftest / "idle_cut.saif", macros))])
    attempt("full-load enables against the idle window's count", "the bench counted",
            lambda: [str(sram_estimate(state["results"]["idle"], sram_activity(build / "workload.saif", macros),
                                       state["windows"]["idle"], clock_energy_pj(), "idle"))])

    # Give the drop analysis the session's own names, as before power.py mapped them back
    def unmapped_drop():
        power_file = selftest / "unmapped.drop.tsv"
        with open(build / "workload.drop.tsv") as source_file, open(power_file, "w") as out:
            out.write(next(source_file))
            for line in source_file:
                name, rest = line.split("\t", 1)
                out.write(name.replace("/", "..") + "\t" + rest)
        return [str(drop_estimate(args, selftest, odb, "unmapped", power_file, state["drops"]["workload"]["power_mw"]))]

    attempt("drop power under the session's names", "not in", unmapped_drop)
    say(f"self-test: {caught} of {total} bad cases caught")
    return caught == total


def cut_scopes(saif, cut):
    # Keep the scopes down to the design's own nets and drop every cell below it
    if not Path(saif).is_file():
        raise CheckError(f"activity file {saif} is missing")
    depth_of_design = len(SCOPE.split("/"))
    with open(saif) as source, open(cut, "w") as out:
        for line, depth in scopes(source):
            if depth <= depth_of_design:
                out.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power against full load")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--cells", default="build/sim_cells/asap7_cells.v")
    parser.add_argument("--spef", help="parasitics to read instead of extracting them")
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--sources", default="signoff/ppf.power.toml",
                        help="the drop analysis's feed points, which must match the database's grid")
    parser.add_argument("--signoff-report", default="build/signoff/ppf/report.json",
                        help="sign-off's report, whose ir figures are shown beside the flow's")
    parser.add_argument("--placement-parasitics", action="store_true",
                        help="accept a database without routing and estimate its wires (development only)")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sessions", type=int, default=1,
                        help="OpenROAD sessions at once, each holding the whole routed design")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.chdir(ROOT)
    build = Path(args.build).resolve()
    (build / "logs").mkdir(parents=True, exist_ok=True)
    odb = Path(args.odb).resolve()
    args.netlist = Path(args.netlist).resolve()
    args.cells = Path(args.cells).resolve()

    try:
        need_file(odb, "database")
        libraries()
        if args.selftest:
            passed = self_test(args, build, odb)
            print("SELFTEST PASS" if passed else "SELFTEST FAIL")
            return 0 if passed else 1
        failures = main_run(args, build, odb)
    except CheckError as error:
        print(f"fail: {error}")
        print("SELFTEST FAIL" if args.selftest else "POWER FAIL")
        return 1
    print("POWER PASS" if not failures else "POWER FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
