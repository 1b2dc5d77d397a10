#!/usr/bin/env python3
import argparse
import importlib.machinery
import importlib.util
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COLOURS = {"track": 0xdedede, "supply": 0xa8a8a8, "plain": 0x2f6db5, "ruled": 0xd9560f, "text": 0x202020}
TRACK_PIXELS = 4          # tracks closer than this on the image are not drawn


def layout_reader():
    path = os.path.join(ROOT, "checks/rule_spacing")
    loader = importlib.machinery.SourceFileLoader("rule_spacing", path)
    spec = importlib.util.spec_from_loader("rule_spacing", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def tracks_of(path, layer, direction):
    axis = "X" if direction == "VERTICAL" else "Y"
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"TRACKS (\w) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match and match.group(1) == axis and match.group(5) == layer:
                found.append(tuple(int(value) for value in match.group(2, 3, 4)))
    return found


def main():
    parser = argparse.ArgumentParser(description="A window of the routed top, one panel a layer, with the nets "
                                                 "under the named rules in a colour of their own.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--mark", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="a window framed in every panel")
    parser.add_argument("--scale", type=float, required=True, help="length of the scale bar in um")
    parser.add_argument("--width", type=int, default=2400, help="image width in pixels")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    reader = layout_reader()
    try:
        lef = reader.Lef()
        for path in options.lef:
            lef.read(path)
        design = reader.Def(options.def_path, lef)
    except reader.CheckError as error:
        print("spine picture: %s" % error)
        return 2
    missing = [layer for layer in options.layers if layer not in lef.layers]
    if missing:
        print("spine picture: no routing layer %s" % " ".join(missing))
        return 2
    ruled_nets = {name for name, net in design.nets.items() if net["rule"] in options.rules}
    if not ruled_nets:
        print("spine picture: no net is under %s" % " ".join(options.rules))
        return 2

    units = design.units
    area = tuple(int(round(value * units)) for value in options.area)
    width = area[2] - area[0]
    height = area[3] - area[1]
    text = height // 16
    step = width + 4 * text
    total = len(options.layers) * step - 4 * text
    pixels = options.width / (total + 2 * text)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spine")
    layers = {name: layout.layer(index, 0, name) for index, name in enumerate(COLOURS, 1)}

    # PANELS
    for panel, layer in enumerate(options.layers):
        dx = panel * step - area[0]
        dy = -area[1]

        def put(kind, box):
            x0, y0 = max(box[0], area[0]), max(box[1], area[1])
            x1, y1 = min(box[2], area[2]), min(box[3], area[3])
            if x0 < x1 and y0 < y1:
                top.shapes(layers[kind]).insert(db.Box(int(x0 + dx), int(y0 + dy), int(x1 + dx), int(y1 + dy)))

        direction = lef.layers[layer]["direction"]
        pitches = set()
        for start, count, pitch in tracks_of(options.def_path, layer, direction):
            pitches.add(pitch)
            if pitch * pixels < TRACK_PIXELS:
                continue
            low, high = (area[0], area[2]) if direction == "VERTICAL" else (area[1], area[3])
            for index in range(max(0, -(-(low - start) // pitch)), count):
                position = start + index * pitch
                if position > high:
                    break
                if direction == "VERTICAL":
                    put("track", (position - 1, area[1], position + 1, area[3]))
                else:
                    put("track", (area[0], position - 1, area[2], position + 1))
        for name, net in design.nets.items():
            kind = "ruled" if name in ruled_nets else "plain"
            for shape_layer, box, _, _ in net["wiring"]:
                if shape_layer == layer:
                    put(kind, box)
        for _, shape_layer, box in design.special:
            if shape_layer == layer:
                put("supply", box)
        if options.mark:
            mark = tuple(int(round(value * units)) for value in options.mark)
            line = max(1, int(2 / pixels))
            for box in ((mark[0], mark[1], mark[2], mark[1] + line), (mark[0], mark[3] - line, mark[2], mark[3]),
                        (mark[0], mark[1], mark[0] + line, mark[3]), (mark[2] - line, mark[1], mark[2], mark[3])):
                put("text", box)

        spacing = sorted({design.rules[rule][layer]["spacing"] for rule in options.rules
                          if design.rules.get(rule, {}).get(layer, {}).get("spacing")})
        label = "%s   pitch %s nm   LEF spacing %g nm   ruled nets' spacing %s nm" % (
            layer, "/".join("%d" % (pitch * 1000 / units) for pitch in sorted(pitches)),
            lef.layers[layer]["spacing"] * 1000, "/".join("%d" % (value * 1000 / units) for value in spacing) or "-")
        top.shapes(layers["text"]).insert(db.Text(label, db.Trans(db.Vector(panel * step, height + text // 2)),
                                                  text, 0))

    # SCALE BAR AND KEY
    bar = int(options.scale * units)
    top.shapes(layers["text"]).insert(db.Box(0, -text, bar, -text + max(1, text // 6)))
    key = "%g um      orange: nets under %s   blue: other nets   grey: supply   window (%g, %g) to (%g, %g) um" % (
        options.scale, ", ".join(options.rules), *options.area)
    top.shapes(layers["text"]).insert(db.Text(key, db.Trans(db.Vector(bar + text // 2, -text - text // 2)), text, 0))

    # IMAGE
    view = lay.LayoutView()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                        ("apply-text-trans", "true"), ("text-color", "#%06x" % COLOURS["text"])):
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for name, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-text / units, -2.5 * text / units, (total + text) / units, (height + 2 * text) / units))
    view.save_image(options.out, options.width, int(options.width * (height + 4.5 * text) / (total + 2 * text)))
    print("spine picture: %d nets under %s on %s, %s" % (len(ruled_nets), ", ".join(options.rules),
                                                         " ".join(options.layers), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
