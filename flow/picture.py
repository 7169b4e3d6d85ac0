import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# units by instance name
# Synthesis flattens the design, so only registers, clock gates and macros keep the name of their
# unit. The unnamed logic is drawn in gray around them.
UNITS = [(rf"g_channel\[{c}\]\.", f"ch{c}", "#6baed6" if c % 2 else "#08519c") for c in range(16)] + [
    (r"g_fitter\[0\]\.", "fitter 0", "#2ca25f"),
    (r"g_fitter\[1\]\.", "fitter 1", "#2ca25f"),
    (r"u_sorter\.", "sorter", "#e6550d"),
    (r"u_coincidence\.", "coincidence", "#c51b8a"),
    (r"u_event_buffer\.", "event buffer", "#8856a7"),
    (r"u_register_bus\.", "register bus", "#d4a017"),
    (r"u_apb_bridge\.", "APB bridge", "#636363"),
    (r"u_time_base\.", "time base", "#636363"),
]
MACRO_COLOR = "#9e9e9e"
LOGIC_COLOR = "#e4e4e4"
PIN_COLOR = "#d62728"
TEXT_COLOR = "#000000"
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+$")

# pin groups by name
PIN_GROUPS = [
    (r"adc_data", "adc_data"),
    (r"apb_|pclk|presetn|clk$|rst_n|link_", "link, APB, clocks, resets"),
    (r"scan_en|test_mode|scan_in", "scan in"),
    (r"scan_out", "scan out"),
]


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\w+\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for name, body in re.findall(r"-\s+(\S+)\s+\+\s+NET(.*?);", section, re.S):
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if place and "USE SIGNAL" in body:
            pins.append((name, int(place.group(1)) / units, int(place.group(2)) / units))
    return die, components, pins


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of the final layout: macros, units and pins.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the standard cells and macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    if not components or not pins:
        print(f"error: no placed components or pins in {args.def_file}", file=sys.stderr)
        return 1

    margin = 0.1 * (die[2] - die[0])
    target = db.DBox(die[0] - margin, die[1] - 0.6 * margin, die[2] + margin, die[3] + 0.6 * margin)
    height = round(args.width * target.height() / target.width())
    scale = target.width() / args.width

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    colors = {1: TEXT_COLOR, 2: LOGIC_COLOR}
    for number, (pattern, label, color) in enumerate(UNITS, start=10):
        colors[number] = color
    colors.update({3: MACRO_COLOR, 4: PIN_COLOR, 5: "#ffffff", 6: TEXT_COLOR})
    layers = {number: layout.layer(number, 0) for number in colors}
    unit_layers = [(re.compile(pattern), label, layers[number], [])
                   for number, (pattern, label, color) in enumerate(UNITS, start=10)]

    # Labels are set on a white box so that they stay legible over the cells. The box size assumes the
    # default font of about 6 by 9 pixels a character.
    def label(text, point):
        half_width = (3.2 * len(text) + 3) * scale
        half_height = 7 * scale
        top.shapes(layers[5]).insert(db.DBox(point.x - half_width, point.y - half_height,
                                             point.x + half_width, point.y + half_height))
        shape = db.DText(text, db.DTrans(point))
        shape.halign = db.DText.HAlignCenter
        shape.valign = db.DText.VAlignCenter
        top.shapes(layers[6]).insert(shape)

    top.shapes(layers[1]).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # cells and macros
    missing = set()
    macros = []
    for name, master, x, y, orient in components:
        if FILL_CELL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height_um = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        box = db.DBox(x, y, x + width, y + height_um)
        if master.startswith("RM_IHPSG13"):
            top.shapes(layers[3]).insert(box)
            macros.append((macro_label(name), box))
            continue
        for pattern, unit, layer, boxes in unit_layers:
            if pattern.match(name):
                top.shapes(layer).insert(box)
                boxes.append(box)
                break
        else:
            top.shapes(layers[2]).insert(box)
    if missing:
        print(f"error: no LEF size for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1
    for text, box in macros:
        label(text, box.center())

    # A unit's label sits at the median of its registers, which stays inside the region where the mean
    # could fall between two clusters.
    for pattern, unit, layer, boxes in unit_layers:
        if boxes:
            xs = sorted(box.center().x for box in boxes)
            ys = sorted(box.center().y for box in boxes)
            label(unit, db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2]))

    # pin groups as bars outside their edge
    bar = 4 * scale
    for pattern, text in PIN_GROUPS:
        group = [(x, y) for name, x, y in pins if re.match(pattern, name)]
        if not group:
            print(f"error: no pin of group {text}", file=sys.stderr)
            return 1
        xs = [x for x, y in group]
        ys = [y for x, y in group]
        side = min((abs(ys[0] - die[1]), "south"), (abs(ys[0] - die[3]), "north"),
                   (abs(xs[0] - die[0]), "west"), (abs(xs[0] - die[2]), "east"))[1]
        if side == "south":
            box = db.DBox(min(xs) - bar, die[1] - 2 * bar, max(xs) + bar, die[1])
            anchor = db.DPoint(box.center().x, die[1] - 7 * bar)
        elif side == "north":
            box = db.DBox(min(xs) - bar, die[3], max(xs) + bar, die[3] + 2 * bar)
            anchor = db.DPoint(box.center().x, die[3] + 7 * bar)
        elif side == "west":
            box = db.DBox(die[0] - 2 * bar, min(ys) - bar, die[0], max(ys) + bar)
            anchor = db.DPoint(die[0] - margin / 2, box.top + 6 * bar)
        else:
            box = db.DBox(die[2], min(ys) - bar, die[2] + 2 * bar, max(ys) + bar)
            anchor = db.DPoint(die[2] + margin / 2, box.top + 6 * bar)
        top.shapes(layers[4]).insert(box)
        label(text, anchor)

    # drawing order follows the insertion order, so the labels come last
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", TEXT_COLOR)
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "floorplan"
    for number, color in colors.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if number == 1 else 0
        properties.width = 2 if number == 1 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, target, False)
    print(f"wrote {args.out}, {args.width} x {height} pixels, {len(components)} components")
    return 0


def macro_label(name):
    bank = re.match(r"u_event_buffer\.g_bank\[(\d)\]", name)
    if bank:
        return f"B{bank.group(1)}"
    walk = re.match(r"g_fitter\[(\d)\]\.u_fitter\.u_walk_table", name)
    if walk:
        return f"walk {walk.group(1)}"
    return name


if __name__ == "__main__":
    sys.exit(main())
