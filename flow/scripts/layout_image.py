# klayout -zz -r layout_image.py -rd layout=BLOCK.def -rd png=BLOCK.png
# Draws the placed cells coloured by the unit they belong to, with the pins
# and supply straps, from the DEF and the cells' LEF sizes.
import os
import re

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# units, by the first level of the instance name; slots of the interpolator
# get a shade each
colours = {
    "input_registers": 0x1f77b4,
    "phase_loop": 0xd62728,
    "equalizer": 0x2ca02c,
    "slicer": 0xff7f0e,
    "detector": 0x9467bd,
    "filter": 0x8c564b,
    "config_registers": 0xe377c2,
    "interpolate": 0x4d4d4d,
}
slot_colours = [0x17becf, 0x9edae5, 0x17becf, 0x9edae5, 0x17becf, 0x9edae5, 0x17becf, 0x9edae5]

def_path = layout
drawing = pya.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("placed")
layers = {}


def layer_of(key):
    if key not in layers:
        layers[key] = drawing.layer(len(layers) + 1, 0)
    return layers[key]


text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
top.shapes(layer_of("die")).insert(pya.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    unit = name.replace("\\", "").split("/")[0]
    key = "other"
    if unit == "interpolate":
        slot = re.search(r"slot\[(\d)\]", name.replace("\\", ""))
        key = "slot%s" % slot.group(1) if slot else "interpolate"
    elif unit in colours:
        key = unit
    x0, y0 = int(x) / scale, int(y) / scale
    top.shapes(layer_of(key)).insert(pya.DBox(x0, y0, x0 + width, y0 + height))

pins = text[text.index("\nPINS"):text.index("END PINS")]
for block in re.split(r"\n\s*- ", pins)[1:]:
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if place:
        x, y = (int(v) / scale for v in place.groups())
        top.shapes(layer_of("pins")).insert(pya.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))

for match in re.finditer(r"(?:ROUTED|NEW) M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", text):
    width, x, y0, y1 = (int(v) for v in match.groups())
    top.shapes(layer_of("straps")).insert(pya.DBox((x - width / 2) / scale, y0 / scale, (x + width / 2) / scale, y1 / scale))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(drawing)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for key, number in sorted(layers.items(), key=lambda item: item[1]):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (drawing.get_info(number).layer, index + 1)
    colour = colours.get(key, 0xbbbbbb)
    if key.startswith("slot"):
        colour = slot_colours[int(key[4:])]
    if key == "die":
        colour = 0x000000
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if key in ("die", "straps") else 0
    if key == "straps":
        props.fill_color = props.frame_color = 0xbcbd22
    if key == "pins":
        props.fill_color = props.frame_color = 0x000000
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 720, 540)
