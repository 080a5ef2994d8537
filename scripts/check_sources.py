#!/usr/bin/env python3
"""Supply feed point check"""

import argparse
import os
import subprocess
import sys
import tempfile
import tomllib

# A point on a strap's edge is taken as off it, so that a strap that moves by its own width is caught
INSIDE = 0.05

DUMP = """\
read_db {odb}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "UNITS $units"
foreach net [$block getNets] {{
  if {{ [$net getSigType] ni {{POWER GROUND}} }} {{
    continue
  }}
  puts "NET [$net getName] [$net getSigType]"
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{ [$box isVia] }} {{
        continue
      }}
      puts "WIRE [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
puts "DONE"
"""


def read_wires(odb):
    if not os.path.exists(odb):
        sys.exit(f"check_sources: no database {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as tcl:
        tcl.write(DUMP.format(odb=odb))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", tcl.name], capture_output=True, text=True, timeout=1200)
    finally:
        os.unlink(tcl.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        sys.exit(f"check_sources: cannot read the special wires of {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    units = None
    nets = {}
    wires = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[1])
        elif words[:1] == ["NET"]:
            nets[words[1]] = words[2]
        elif words[:1] == ["WIRE"]:
            box = [int(value) / units for value in words[3:7]]
            wires.setdefault(words[2], []).append((words[1], box))
    return nets, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", default="signoff/ppf.power.toml", help="TOML file with [power.sources]")
    parser.add_argument("--odb", default="build/flow/results/asap7/ppf/base/6_final.odb")
    args = parser.parse_args()

    # Read the feed points
    try:
        with open(args.sources, "rb") as source_file:
            sources = tomllib.load(source_file)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_sources: cannot read power.sources from {args.sources}: {error}")
    print(f"check_sources: {sum(len(points) for points in sources.values())} points on {', '.join(sources)} from {args.sources}")

    # Read the supply wires
    print(f"check_sources: reading the special wires of {args.odb}")
    nets, wires = read_wires(args.odb)
    print(f"check_sources: {len(nets)} supply nets, {sum(len(boxes) for boxes in wires.values())} wires")

    # Check each point against its own rail's wires
    failures = 0
    for rail, points in sources.items():
        problems = []
        if rail not in nets:
            problems.append(f"{rail} is not a supply net of the database")
        if not points:
            problems.append("no points")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(value, (int, float)) for value in point[1:]):
                problems.append(f"unreadable point {point}")
                continue
            layer, x, y = point
            under = {net for net, box in wires.get(layer, [])
                     if box[0] + INSIDE <= x <= box[2] - INSIDE and box[1] + INSIDE <= y <= box[3] - INSIDE}
            if rail not in under:
                found = f"on {', '.join(sorted(under))}" if under else "on no supply wire"
                problems.append(f"{layer} ({x:.3f}, {y:.3f}) is {found}")
        if problems:
            failures += 1
            shown = "; ".join(problems[:8]) + (f"; and {len(problems) - 8} more" if len(problems) > 8 else "")
            print(f"FAIL: {rail} points off its own straps: {shown}")
        else:
            layers = sorted({point[0] for point in points})
            print(f"PASS: {rail} {len(points)} points on its own {' and '.join(layers)} straps")

    if failures:
        print(f"check_sources: {failures} rails failed")
        return 1
    print("check_sources: all points on their own rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
