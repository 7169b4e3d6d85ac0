import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SUPPLY_LAYER = "TopMetal1"
FILLER_PREFIX = "FILLER_"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The solver places each ideal source on the grid node nearest to its box, which can lie a few um
# off the crossing where a via row breaks the strap. A node further away than this means that the
# feed points and the analysis do not belong together.
NODE_RANGE_UM = 6.0

# The feed currents of a rail must add up to the power of the analysis over its supply voltage.
BALANCE_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"strap_currents: {message}")


def read_rows(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        first = next(rows, None)
        if first != header:
            fail(f"{path}: unexpected header {first}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            yield number, row


def number_of(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{line}: '{text}' is not a finite number")
    return value


def supply_nodes(path):
    branches = defaultdict(float)
    count = 0
    for line, row in read_rows(path, CURRENT_HEADER):
        ends = []
        for layer, x, y in (row[0:3], row[3:6]):
            ends.append((layer, round(number_of(path, line, x), 4), round(number_of(path, line, y), 4)))
        current = abs(number_of(path, line, row[6]))
        for layer, x, y in ends:
            if layer == SUPPLY_LAYER:
                branches[(x, y)] += current
        count += 1
    if count == 0:
        fail(f"{path} holds no branch")
    return branches


def worst_terminal(path, net, supply):
    worst = None
    for line, row in read_rows(path, VOLTAGE_HEADER):
        voltage = number_of(path, line, row[5])
        drop = supply - voltage if net == "VDD" else voltage
        # Many terminals share the worst voltage at the file's resolution, so a filler cell yields
        # to a cell that draws current.
        key = (round(drop, 7), not row[0].startswith(FILLER_PREFIX))
        if worst is None or key > worst[0]:
            worst = (key, drop, row[0], number_of(path, line, row[3]), number_of(path, line, row[4]))
    if worst is None:
        fail(f"{path} holds no terminal")
    return worst[1:]


def analysis_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    found = re.search(r"^Total power\s*:\s*(\S+)\s+W", path.read_text(), re.M)
    if not found:
        fail(f"{path}: no total power line")
    return number_of(path, 0, found.group(1))


def feed_currents(points, nodes, net):
    by_strap = defaultdict(list)
    for layer, x, y in points:
        if layer != SUPPLY_LAYER:
            fail(f"{net} feed point at ({x}, {y}) is on {layer}, not {SUPPLY_LAYER}")
        strap = [(abs(node[1] - y), node) for node in nodes if abs(node[0] - x) < 0.01]
        if not strap:
            fail(f"{net}: no {SUPPLY_LAYER} node of the analysis at x = {x}")
        distance, node = min(strap)
        if distance > NODE_RANGE_UM:
            fail(f"{net}: nearest {SUPPLY_LAYER} node to ({x}, {y}) is {distance:.2f} um away")
        by_strap[y].append((nodes[node], x))
    return by_strap


def grouped(value):
    return f"{value:,.0f}" if value == round(value) else f"{value:,.2f}"


def main():
    parser = argparse.ArgumentParser(description="Current by TopMetal2 strap and worst drop from a static IR analysis.")
    parser.add_argument("ir_dir", help="folder with NET.current.csv, NET.voltage.csv and NET.log of each rail")
    parser.add_argument("--sources", default="signoff/power_sources.toml", help="feed points of the analysis")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the analysis in V")
    parser.add_argument("--run", default="", help="run name for the table titles")
    args = parser.parse_args()

    ir_dir = Path(args.ir_dir)
    sources_path = Path(args.sources)
    if not sources_path.is_file():
        fail(f"{sources_path} is missing")
    try:
        sources = tomllib.loads(sources_path.read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{sources_path}: no [power] sources ({error})")

    strap_rows = []
    drop_rows = []
    summary = []
    for net in ("VDD", "VSS"):
        if net not in sources:
            fail(f"{sources_path} has no feed points for {net}")
        nodes = supply_nodes(ir_dir / f"{net}.current.csv")
        by_strap = feed_currents(sources[net], nodes, net)

        total = sum(current for feeds in by_strap.values() for current, _ in feeds)
        expected = analysis_power(ir_dir / f"{net}.log") / args.supply
        if abs(total - expected) > BALANCE_TOLERANCE * expected:
            fail(f"{net}: feed points carry {total * 1e3:.3f} mA, the analysis {expected * 1e3:.3f} mA")
        count = sum(len(feeds) for feeds in by_strap.values())
        summary.append(f"{net}: {count} feed points, {total * 1e3:.2f} mA, "
                       f"mean {total / count * 1e6:.1f} uA per feed point")

        for y in sorted(by_strap):
            feeds = by_strap[y]
            largest, where = max(feeds)
            strap_rows.append((net, f"{grouped(y)} um", str(len(feeds)),
                               f"{sum(current for current, _ in feeds) * 1e3:.2f} mA",
                               f"{largest * 1e6:.0f} uA at x = {where:,.2f} um"))

        drop, instance, x, y = worst_terminal(ir_dir / f"{net}.voltage.csv", net, args.supply)
        drop_rows.append((net, f"{drop * 1e3:.3f} mV, {drop / args.supply * 100:.3f}%",
                          f"``{instance}`` at ({x:,.2f}, {y:,.2f})"))

    run = f" ({args.run})" if args.run else ""
    print("\n".join(summary) + "\n")
    print(table(f"Current by TopMetal2 strap{run}",
                ("Net", "Strap (y)", "Feed points", "Strap current", "Largest feed point"), strap_rows))
    print(table(f"Static IR drop inside the block{run}", ("Net", "Worst drop", "Where"), drop_rows))


def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule, *map(line, rows), rule, ""])


if __name__ == "__main__":
    main()
