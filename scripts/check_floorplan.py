#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# targets of the specification
# The placed design carries port and repair buffers on top of the scan netlist that sizes the core,
# so its utilization may lie 4 points either side of the target. Once the outline is frozen, the target
# is held by the frozen netlist's area within the rounding of the core to whole sites and rows.
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.04
FROZEN_TOLERANCE = 0.005
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.05
BANK_CHANNEL = 100.0
WALK_GAP = 10.0
PIN_HALO = 20.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopMetal2"]
SCAN_CHAINS = 8
SCAN_CORE_CHAINS = 7
SCAN_BALANCE = 0.10
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
# DEF coordinates are whole database units, so edges that touch may differ by rounding
EDGE_TOLERANCE = 1e-6
CHANNELS = 16
ADC_BITS = 12

PIN_SIDES = [
    (r"adc_data\[", "south"),
    (r"link_", "north"),
    (r"apb_", "north"),
    (r"(clk|pclk|rst_n|presetn)$", "north"),
    (r"(scan_in\[|scan_en$|test_mode$)", "west"),
    (r"scan_out\[", "east"),
]

ROTATED = {"W", "E", "FW", "FE"}
PLAN_ORIENTATION = {
    ("upper", "west"): "N",
    ("upper", "east"): "FN",
    ("lower", "west"): "FS",
    ("lower", "east"): "S",
    ("walk", "west"): "N",
    ("walk", "east"): "FN",
}
PLAN_PIN_EDGE = {"upper": "south", "lower": "north", "walk": "south"}

SETTINGS_NAMES = [
    "tech_lef", "stdcell_lef", "macro_lefs", "bank_macro", "walk_macro", "macro_side_halo",
    "macro_pin_halo", "signal_layers", "pin_layer_vertical", "pin_layer_horizontal",
    "scan_chain_count", "scan_core_chains", "scan_apb_chain", "scan_chain_end_excluded",
]


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, passed, name, detail):
        self.checks += 1
        if not passed:
            self.failures += 1
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")

    def skip(self, name, detail):
        print(f"skip {name}: {detail}")


def tcl_list(text):
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
            continue
        j = i
        word = ""
        while j < len(text) and not text[j].isspace():
            if text[j] == "\\" and j + 1 < len(text):
                j += 1
            word += text[j]
            j += 1
        words.append(word)
        i = j
    return words


def read_settings(path):
    # The settings are Tcl, so tclsh evaluates them and prints one list per variable.
    script = (
        f"source {{{path}}}\n"
        f"foreach name {{{' '.join(SETTINGS_NAMES)}}} {{\n"
        "  if {[info exists $name]} { puts [list $name [string map {\\n { }} [set $name]]] }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot evaluate {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    missing = [name for name in SETTINGS_NAMES if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: {path} does not set {', '.join(missing)}")
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    grid = None
    for path in paths:
        text = Path(path).read_text()
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found.group(1))
        for site in re.finditer(r"\nSITE\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pin_ys = []
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                if re.search(r"USE\s+(SIGNAL|CLOCK)", pin.group(2)):
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                        pin_ys += [float(rect.group(2)), float(rect.group(4))]
            masters[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": bool(re.search(r"CLASS\s+BLOCK", body)),
                "pin_ys": pin_ys,
            }
    return masters, sites, grid


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for row in re.finditer(r"\nROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                     float(step_x) / units, float(step_y) / units))
    components = []
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND\s+COMPONENTS", text, re.S)
    for statement in statements(section.group(1) if section else ""):
        fields = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components.append({
            "name": fields[1].replace("\\", ""),
            "master": fields[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "x_dbu": int(placed.group(2)) if placed else None,
            "y_dbu": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    pins = []
    section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND\s+PINS", text, re.S)
    for statement in statements(section.group(1) if section else ""):
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        ports = []
        for port in re.finditer(r"\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S):
            ports.append((port.group(1), float(port.group(2)) / units, float(port.group(3)) / units))
        pins.append({
            "name": statement.split()[1].replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        })
    section = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND\s+SPECIALNETS", text, re.S)
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", section.group(1))) if section else set()
    section = re.search(r"\nSCANCHAINS\s+(\d+)\s*;", text)
    chains = int(section.group(1)) if section else None
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "special_layers": special_layers, "chains": chains}


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, master):
    bottom = min(master["pin_ys"])
    top = max(master["pin_ys"])
    south = bottom < master["height"] - top
    if component["orient"] in {"S", "FS"}:
        south = not south
    return "south" if south else "north"


def overlaps(a, b):
    return (a[0] < b[2] - EDGE_TOLERANCE and b[0] < a[2] - EDGE_TOLERANCE
            and a[1] < b[3] - EDGE_TOLERANCE and b[1] < a[3] - EDGE_TOLERANCE)


def check_chains(report, path, settings):
    chains = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split(None, 4)
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"check_floorplan: unreadable line in {path}: {line!r}")
        last = fields[4].split(", ")[-1]
        chains.append({"index": int(fields[0]), "clock": fields[1], "length": int(fields[2]), "last": last})
    core = [c for c in chains if c["clock"] == "clk"]
    apb = [c for c in chains if c["clock"] == "pclk"]
    report.check(len(chains) == SCAN_CHAINS and len(core) == SCAN_CORE_CHAINS and len(apb) == 1,
                 "scan chains", f"{len(core)} on clk and {len(apb)} on pclk, plan {SCAN_CORE_CHAINS} and 1")
    lengths = [c["length"] for c in core]
    spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else 1.0
    report.check(spread <= SCAN_BALANCE, "scan balance",
                 f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{spread:.1%} apart, plan within {SCAN_BALANCE:.0%}")
    excluded = [re.escape(p).replace(r"\*", ".*") for p in tcl_list(settings["scan_chain_end_excluded"])]
    wrong = [c["last"] for c in chains if any(re.fullmatch(p, c["last"]) for p in excluded)]
    report.check(not wrong, "scan chain ends", "no chain ends on a synchronizer's first stage"
                 if not wrong else f"{', '.join(wrong)} end a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", help="the flow's chain report, whose chains are then held to the plan")
    parser.add_argument("--final", action="store_true",
                        help="a final layout, whose utilization is reported but not judged")
    parser.add_argument("--frozen-area", type=float,
                        help="area in um2 of the cells and macros of the netlist that froze the outline, "
                        "which then holds the utilization target in place of the placed design")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], settings["stdcell_lef"], *tcl_list(settings["macro_lefs"])]
    masters, sites, grid = read_lefs(dict.fromkeys(lefs))
    design = read_def(args.def_file)
    report = Report()

    # outline
    if not design["rows"]:
        sys.exit(f"check_floorplan: {args.def_file} has no rows")
    core = [
        min(row[1] for row in design["rows"]),
        min(row[2] for row in design["rows"]),
        max(row[1] + row[3] * row[5] for row in design["rows"]),
        max(row[2] + row[4] * max(row[6], sites[row[0]][1]) for row in design["rows"]),
    ]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    ratio = core_width / core_height
    report.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, "aspect ratio",
                 f"core {core_width:.2f} x {core_height:.2f} um is {ratio:.3f}:1, target {ASPECT_RATIO}:1")

    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if unknown:
        sys.exit(f"check_floorplan: no LEF view of {', '.join(unknown[:5])}")
    unplaced = [c["name"] for c in design["components"] if c["x"] is None]
    report.check(not unplaced, "placement", f"{len(unplaced)} of {len(design['components'])} instances unplaced")
    placed = [c for c in design["components"] if c["x"] is not None and not FILL_MASTER.match(c["master"])]

    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in placed)
    utilization = area / (core_width * core_height)
    if args.frozen_area is not None:
        frozen = args.frozen_area / (core_width * core_height)
        report.check(abs(frozen - UTILIZATION) <= FROZEN_TOLERANCE, "utilization",
                     f"{frozen:.2%} of the core for the frozen netlist, target {UTILIZATION:.0%} "
                     f"+/- {FROZEN_TOLERANCE:.1%}; placed design {utilization:.1%}, not judged")
    elif args.final:
        report.skip("utilization", f"{utilization:.1%} of the core (cells and macros, no fill); the "
                    f"target of {UTILIZATION:.0%} is the starting utilization, judged on the placed design")
    else:
        report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                     f"{utilization:.1%} of the core (cells and macros), target {UTILIZATION:.0%} "
                     f"+/- {UTILIZATION_TOLERANCE:.0%}")

    # macros
    macros = [c for c in placed if masters[c["master"]]["block"]]
    banks = [c for c in macros if c["master"] == settings["bank_macro"]]
    walks = [c for c in macros if c["master"] == settings["walk_macro"]]
    others = [c["name"] for c in macros if c not in banks and c not in walks]
    report.check(len(banks) == 4 and len(walks) == 2 and not others, "macro count",
                 f"{len(banks)} buffer banks, {len(walks)} walk SRAMs, other blocks {others or 'none'}")
    centre = (core[0] + core[2]) / 2
    slots = {}
    for component in banks + walks:
        side = "west" if component["x"] + masters[component["master"]]["width"] / 2 < centre else "east"
        slots.setdefault((component["master"], side), []).append(component)
    for (master, side), group in sorted(slots.items()):
        group.sort(key=lambda c: -c["y"])
        for index, component in enumerate(group):
            role = "walk" if master == settings["walk_macro"] else ("upper" if index == 0 else "lower")
            component["role"], component["side"] = role, side

    snap = round(grid * 1000) if grid else 1
    site_width = min(site[0] for site in sites.values())
    boxes = {}
    for component in banks + walks:
        master = masters[component["master"]]
        name = component["name"]
        box = footprint(component, master)
        boxes[name] = box
        on_grid = component["x_dbu"] % snap == 0 and component["y_dbu"] % snap == 0
        report.check(on_grid, f"grid {name}", f"origin ({component['x']:.3f}, {component['y']:.3f}) "
                     f"on the {grid} um manufacturing grid")
        report.check(component["orient"] not in ROTATED, f"rotation {name}", f"orientation {component['orient']}")
        if "role" not in component:
            continue
        role, side = component["role"], component["side"]
        expected = PLAN_ORIENTATION[(role, side)]
        report.check(component["orient"] == expected, f"orientation {name}",
                     f"{role} {side} macro is {component['orient']}, plan {expected}")
        edge = pin_edge(component, master)
        report.check(edge == PLAN_PIN_EDGE[role], f"pin edge {name}", f"pins face {edge}, plan {PLAN_PIN_EDGE[role]}")
        if side == "west":
            report.check(abs(box[0] - core[0]) < site_width, f"west edge {name}",
                         f"{box[0] - core[0]:.3f} um from the core edge")
        else:
            report.check(0 <= core[2] - box[2] < site_width, f"east edge {name}",
                         f"{core[2] - box[2]:.3f} um from the core edge")
        if role == "walk" and re.search(r"fitter\D*(\d)", name):
            fitter = int(re.search(r"fitter\D*(\d)", name).group(1))
            report.check(fitter == (0 if side == "west" else 1), f"fitter side {name}",
                         f"fitter {fitter} walk SRAM on the {side}")

    for side in ("west", "east"):
        stack = {c["role"]: boxes[c["name"]] for c in banks + walks if c.get("side") == side}
        if len(stack) != 3:
            report.check(False, f"{side} stack", f"holds {sorted(stack)}, plan upper, lower and walk")
            continue
        report.check(abs(stack["upper"][3] - core[3]) < 0.001, f"{side} stack top",
                     f"{core[3] - stack['upper'][3]:.3f} um below the core edge")
        channel = stack["upper"][1] - stack["lower"][3]
        report.check(abs(channel - BANK_CHANNEL) < 0.01, f"{side} bank channel",
                     f"{channel:.3f} um, plan {BANK_CHANNEL}")
        gap = stack["lower"][1] - stack["walk"][3]
        report.check(abs(gap - WALK_GAP) < 0.01, f"{side} walk gap", f"{gap:.3f} um, plan {WALK_GAP}")

    # keep-outs
    side_halo = float(settings["macro_side_halo"])
    report.check(float(settings["macro_pin_halo"]) >= PIN_HALO, "pin halo setting",
                 f"{settings['macro_pin_halo']} um, plan {PIN_HALO}")
    zones = []
    for component in banks + walks:
        x0, y0, x1, y1 = boxes[component["name"]]
        edge = pin_edge(component, masters[component["master"]])
        south = PIN_HALO if edge == "south" else side_halo
        north = PIN_HALO if edge == "north" else side_halo
        strips = [(x0, y0, x1, y1), (x0, y0 - south, x1, y0), (x0, y1, x1, y1 + north),
                  (x0 - side_halo, y0, x0, y1), (x1, y0, x1 + side_halo, y1)]
        zones.append((component["name"], strips))
    for side in ("west", "east"):
        stack = {c["role"]: boxes[c["name"]] for c in banks + walks if c.get("side") == side}
        if "walk" in stack and "lower" in stack:
            zones.append((f"{side} walk gap", [(stack["walk"][0], stack["walk"][3], stack["walk"][2], stack["lower"][1])]))
    cells = [(c["name"], footprint(c, masters[c["master"]])) for c in placed if not masters[c["master"]]["block"]]
    for zone_name, strips in zones:
        inside = [name for name, box in cells if any(overlaps(box, strip) for strip in strips)]
        report.check(not inside, f"keep-out {zone_name}",
                     f"{len(inside)} cells inside" + (f", first {inside[0]}" if inside else ""))

    # pins
    die = design["die"]
    column_width = core_width / CHANNELS
    west_stack = max((boxes[c["name"]][2] for c in banks if c.get("side") == "west"), default=core[0])
    east_stack = min((boxes[c["name"]][0] for c in banks if c.get("side") == "east"), default=core[2])
    wrong = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"]:
            wrong.append(f"{pin['name']} unplaced")
            continue
        layer, x, y = pin["ports"][0]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = next((s for pattern, s in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if expected is None:
            wrong.append(f"{pin['name']} has no side in the plan")
        elif side != expected:
            wrong.append(f"{pin['name']} on the {side} edge, plan {expected}")
        elif layer not in SIGNAL_LAYERS:
            wrong.append(f"{pin['name']} on {layer}")
        elif pin["name"].startswith("adc_data["):
            channel = int(re.search(r"\[(\d+)\]", pin["name"]).group(1)) // ADC_BITS
            left = core[0] + channel * column_width
            if not left <= x <= left + column_width:
                wrong.append(f"{pin['name']} at x {x:.2f}, outside channel {channel}'s column")
        elif expected == "north" and not west_stack <= x <= east_stack:
            wrong.append(f"{pin['name']} at x {x:.2f}, outside the centre column")
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    report.check(not wrong, "pin sides", f"{len(signal_pins)} signal pins"
                 + (f", {len(wrong)} wrong: {'; '.join(wrong[:5])}" if wrong else ""))

    supply = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    supply_layers = {port[0] for p in supply for port in p["ports"]}
    report.check(bool(supply) and supply_layers == {SUPPLY_PIN_LAYER}, "supply pins",
                 f"{', '.join(p['name'] for p in supply) or 'none'} on {', '.join(sorted(supply_layers)) or 'no layer'}")

    # layers
    first, _, last = settings["signal_layers"].partition("-")
    settings_layers = SIGNAL_LAYERS[SIGNAL_LAYERS.index(first):SIGNAL_LAYERS.index(last) + 1] \
        if first in SIGNAL_LAYERS and last in SIGNAL_LAYERS else []
    report.check(settings_layers == SIGNAL_LAYERS, "signal layers",
                 f"settings route signals on {settings['signal_layers']}, plan Metal1-Metal5")
    pin_layers = {settings["pin_layer_vertical"], settings["pin_layer_horizontal"]}
    report.check(pin_layers <= set(SIGNAL_LAYERS), "pin layers", f"{', '.join(sorted(pin_layers))}")
    chip = design["special_layers"] & set(CHIP_LAYERS)
    report.check(not chip, "chip layers", f"supply wires on {', '.join(sorted(chip)) or 'no chip layer'}")

    # scan
    core_chains = len(tcl_list(settings["scan_core_chains"]))
    report.check(int(settings["scan_chain_count"]) == SCAN_CHAINS and core_chains == SCAN_CORE_CHAINS
                 and settings["scan_apb_chain"] not in tcl_list(settings["scan_core_chains"]),
                 "scan plan", f"{settings['scan_chain_count']} chains, {core_chains} on clk, "
                 f"chain {settings['scan_apb_chain']} on pclk")
    if args.chains:
        check_chains(report, Path(args.chains), settings)
    else:
        report.skip("scan chains", "no chain report given, the chains are stitched after placement")

    print(f"check_floorplan: {report.checks} checks, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
