#!/usr/bin/env python3
# Broken scan chains for the scan shift selftest

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift

CROSS_CHAIN = 3
CROSS_TARGET = 4
DEAD_ENABLE_CHAIN = 7
SKIP_CHAIN = 11


def net_text(net):
    """A net as written in the netlist, escaped unless it is a plain name, a port bit or a constant."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|\d+'[bh][0-9a-fA-F]+", net):
        return net
    return "\\" + net + " "


def reconnect(text, cell, instance, pin, net):
    """Return the netlist text with one pin of one instance moved to another net."""
    header = re.compile(re.escape(cell) + r"\s+\\?" + re.escape(instance) + r"\s+\(")
    found = header.search(text)
    if not found:
        raise SystemExit(f"break_chain: instance {instance} not found")
    end = text.index(";", found.end())
    statement = text[found.start():end]
    connection = re.compile(r"\." + pin + r"\((\\\S+\s|[^)]*)\)")
    if len(connection.findall(statement)) != 1:
        raise SystemExit(f"break_chain: pin {pin} of {instance} not found")
    statement = connection.sub(lambda _: f".{pin}({net_text(net)})", statement)
    return text[:found.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the netlist with three broken scan chains")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()

    # Trace the intact chains
    print(f"break_chain: reading {args.netlist}", flush=True)
    directions = scan_shift.read_directions(scan_shift.CELL_MODELS)
    netlist = scan_shift.read_netlist(args.netlist, directions)
    chains, coverage = scan_shift.trace_all(netlist)
    for index in (CROSS_CHAIN, CROSS_TARGET, DEAD_ENABLE_CHAIN, SKIP_CHAIN):
        if chains[index]["error"] or len(chains[index]["flops"]) < 4:
            raise SystemExit(f"break_chain: chain {index} is not intact in the source netlist")
    if coverage["off_chain"] or coverage["non_scan"]:
        raise SystemExit("break_chain: the source netlist already has flops off chain")
    with open(args.netlist) as handle:
        text = handle.read()
    breaks = []

    # Feed a flop of one chain from the middle of another
    flops = chains[CROSS_CHAIN]["flops"]
    victim = flops[len(flops) // 2]
    other = chains[CROSS_TARGET]["flops"][len(chains[CROSS_TARGET]["flops"]) // 2]
    other_cell, other_pins = netlist.instances[other]
    text = reconnect(text, netlist.instances[victim][0], victim, "SI", other_pins["QN"])
    breaks.append(f"chain {CROSS_CHAIN}: SI of {victim} moved to QN of {other} in chain {CROSS_TARGET}")

    # Tie one scan enable low
    flops = chains[DEAD_ENABLE_CHAIN]["flops"]
    victim = flops[len(flops) // 2]
    text = reconnect(text, netlist.instances[victim][0], victim, "SE", "1'b0")
    breaks.append(f"chain {DEAD_ENABLE_CHAIN}: SE of {victim} tied low")

    # Bypass one flop
    flops = chains[SKIP_CHAIN]["flops"]
    middle = len(flops) // 2
    skipped = flops[middle - 1]
    victim = flops[middle]
    text = reconnect(text, netlist.instances[victim][0], victim, "SI", netlist.instances[skipped][1]["SI"])
    breaks.append(f"chain {SKIP_CHAIN}: {skipped} bypassed, SI of {victim} moved to the SI net of it")

    with open(args.output, "w") as handle:
        handle.write(text)
    manifest = {
        "source": os.path.abspath(args.netlist),
        "breaks": breaks,
        "failing_chains": [CROSS_CHAIN, DEAD_ENABLE_CHAIN],
        "off_chain": len(chains[CROSS_CHAIN]["flops"]) + 1,
    }
    with open(args.manifest, "w") as handle:
        json.dump(manifest, handle, indent=2)
    for line in breaks:
        print(f"break_chain: {line}", flush=True)
    print(f"break_chain: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
