#!/usr/bin/env python3
"""Vt mix of a netlist"""

import argparse
import gzip
import os
import re
import sys

# The requirements limit SLVT to 28% of cells, counted by instances and not by area
SLVT_LIMIT_PCT = 28.0
FLAVOURS = [("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R")]
LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        "lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/fakeram_256x128.lef"]
PHYSICAL_ONLY = {"SPACER": "filler or decap", "WELLTAP": "well tap", "ENDCAP": "end cap", "ANTENNACELL": "antenna diode"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "assign",
            "parameter", "localparam", "defparam", "genvar", "integer", "timeunit", "timeprecision"}
TOKEN = re.compile(r"\\\S+|\"(?:\\.|[^\"])*\"|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|`[^\n]*|[\w$']+|\S", re.S)


def read_classes(platform):
    classes = {}
    for name in LEFS:
        macro = None
        for line in open(os.path.join(platform, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[2] if len(words) > 2 and words[1] == "CORE" and words[2] != ";" else words[1]
                macro = None
    return classes


def read_modules(path):
    text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*", "`"))]

    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise ValueError(f"expected a module, found '{tokens[index]}'")
        name = tokens[index + 1]
        while tokens[index] != ";":
            index += 1
        index += 1
        instances = {}
        while tokens[index] != "endmodule":
            statement = []
            while tokens[index] != ";":
                statement.append(tokens[index])
                index += 1
                if index >= len(tokens):
                    raise ValueError(f"module {name} ends without endmodule")
            index += 1
            if statement[0] in KEYWORDS:
                continue
            master = statement[0]
            rest = statement[1:]
            if rest[:2] == ["#", "("]:
                depth = 0
                for position, token in enumerate(rest[1:], start=1):
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        rest = rest[position + 1:]
                        break
            if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
                raise ValueError(f"cannot read the statement '{' '.join(statement)[:120]}' in module {name}")
            instances[master] = instances.get(master, 0) + 1
        modules[name] = instances
        index += 1
    return modules


def flatten(modules, name, counts, factor, trail):
    if name in trail:
        raise ValueError(f"module {name} instantiates itself")
    for master, count in modules[name].items():
        if master in modules:
            flatten(modules, master, counts, factor * count, trail + [name])
        else:
            counts[master] = counts.get(master, 0) + factor * count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/flow/results/asap7/ppf/base/6_final.v")
    parser.add_argument("--top", help="top module; default: the one module that no other instantiates")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    # Read the netlist
    print(f"vt_mix: reading {args.netlist}")
    try:
        modules = read_modules(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"vt_mix: cannot read {args.netlist}: {error}")
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if args.top:
        tops = [args.top] if args.top in modules else []
    if len(tops) != 1:
        sys.exit(f"vt_mix: cannot choose a top module among {', '.join(tops) or 'none'}")
    counts = {}
    try:
        flatten(modules, tops[0], counts, 1, [])
    except ValueError as error:
        sys.exit(f"vt_mix: {error}")
    print(f"vt_mix: top module {tops[0]}, {sum(counts.values())} leaf instances of {len(counts)} masters")

    # Sort the masters
    classes = read_classes(args.platform)
    unknown = sorted(master for master in counts if master not in classes)
    if unknown:
        sys.exit(f"vt_mix: no LEF for {', '.join(unknown[:10])}")
    flavours = {flavour: 0 for flavour, _ in FLAVOURS}
    left_out = []
    for master, count in sorted(counts.items()):
        kind = classes[master]
        if kind in PHYSICAL_ONLY:
            left_out.append((master, count, PHYSICAL_ONLY[kind]))
            continue
        if kind == "BLOCK":
            left_out.append((master, count, "macro"))
            continue
        flavour = next((flavour for flavour, suffix in FLAVOURS if master.endswith(suffix)), None)
        if flavour is None:
            sys.exit(f"vt_mix: {master} has no Vt flavour in its name")
        flavours[flavour] += count

    # Report
    for master, count, reason in left_out:
        print(f"vt_mix: left out {count} {master} ({reason})")
    if not any(reason != "macro" for _, _, reason in left_out):
        print("vt_mix: no fillers, decaps or taps in the netlist")
    print("vt_mix: fillers, decaps and taps are left out because they carry no logic and the flow adds them to fill "
          "and tap the rows. Macros are not standard cells.")
    total = sum(flavours.values())
    if total == 0:
        sys.exit("vt_mix: no standard cells")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour, count in flavours.items():
        print(f"{flavour:<8} {count:>8} {100 * count / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    share = 100 * flavours["SLVT"] / total
    print(f"FIGURE slvt_pct {share:.2f}")
    passed = share <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}: SLVT is {flavours['SLVT']} of {total} standard cells ({share:.2f}%), "
          f"limit {SLVT_LIMIT_PCT:.0f}% of cells")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
