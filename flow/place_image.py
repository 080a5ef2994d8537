# Placement picture
# Run as: klayout -zz -rd def_file=PLACED.def -rd image_file=PLACED.png -r flow/place_image.py

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import read_def, read_sizes, footprint  # noqa: E402

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
design = read_def(def_file)
sizes, blocks, _ = read_sizes(platform)

# Group cells by top-level unit
# Units under 1% of the cells are drawn with the top level.
placed = [component for component in design["components"] if component[3] is not None and not component[1].startswith("TAPCELL")]
counts = {}
for component in placed:
    unit = component[0].split("/")[0] if "/" in component[0] else "top level"
    counts[unit] = counts.get(unit, 0) + 1
major = {unit for unit, count in counts.items() if count >= 0.01 * len(placed) and unit != "top level"}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ppf")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(rect):
    return pya.DBox(rect[0], rect[1], rect[2], rect[3])


die = design["die"]
top.shapes(layer("die")).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]),
                                           pya.DPoint(die[0], die[3]), pya.DPoint(die[0], die[1])], 0.8))
centres = {}
for component in placed:
    name, master = component[0], component[1]
    unit = name.split("/")[0] if "/" in name else "top level"
    group = "macros" if master in blocks else unit if unit in major else "top level"
    rect = footprint(component, sizes)
    top.shapes(layer(group)).insert(box(rect))
    if group in major:
        total = centres.setdefault(group, [0.0, 0.0, 0])
        total[0] += (rect[0] + rect[2]) / 2
        total[1] += (rect[1] + rect[3]) / 2
        total[2] += 1

# Label each unit at its centre
for unit, (x, y, count) in centres.items():
    text = pya.DText(unit.removeprefix("u_"), x / count, y / count)
    text.halign = pya.HAlign.HAlignCenter
    top.shapes(layer("labels")).insert(text)
for kind, name, rect in design["blockages"]:
    if kind.startswith("placement"):
        top.shapes(layer("keep-out" if kind == "placement" else "channel mouths")).insert(box(rect))

# Colour the layers
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
units = sorted(major)
for number, name in enumerate(units + ["top level", "macros", "keep-out", "channel mouths", "die", "labels"]):
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0@{index + 1}"
    properties.source_layer_index = layers[name]
    properties.name = name
    colour = {"macros": 0x404040, "top level": 0xaaaaaa, "keep-out": 0xff0000, "channel mouths": 0xffcc00,
              "die": 0x000000, "labels": 0x000000}.get(name, COLOURS[number % len(COLOURS)])
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("keep-out", "channel mouths") else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 800, int(800 * (die[3] - die[1]) / (die[2] - die[0])))
print(f"place_image: wrote {image_file} with units {', '.join(units)}")
