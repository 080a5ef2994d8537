#!/usr/bin/env python3
"""Cell count per unit"""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam"}


def read_modules(path):
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        found = MODULE.search(chunk)
        if not found:
            continue
        body = chunk[found.end():]
        body = body[body.find(";") + 1:]
        instances = []
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
        modules[found.group(1).lstrip("\\")] = instances
    return modules


def leaf_count(modules, name, cache):
    if name not in modules:
        return 1
    if name not in cache:
        cache[name] = sum(leaf_count(modules, kind, cache) for kind, _ in modules[name])
    return cache[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ppf")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: no module {args.top} in {args.netlist}")

    # Group the top's own cells apart from its units
    cache = {}
    units = []
    glue = 0
    for kind, name in modules[args.top]:
        if kind in modules:
            units.append((name, kind, leaf_count(modules, kind, cache)))
        else:
            glue += 1
    total = leaf_count(modules, args.top, cache)

    # Print the table
    print(f"{'instance':32} {'module':32} {'cells':>8}")
    for name, kind, count in sorted(units, key=lambda unit: -unit[2]):
        print(f"{name:32} {kind:32} {count:8d}")
    print(f"{'(top level)':32} {args.top:32} {glue:8d}")
    print(f"{'total':32} {'':32} {total:8d}")


if __name__ == "__main__":
    main()
