import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The SRAM libraries hold bit-cell placeholders that have no shapes of their own.
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.layer_map
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # cell views from GDS
    # The LEF abstracts are emptied and refilled from the cells' GDS. Vias made from the DEF are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in stream.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            print(f"error: cell {cell.name} has no GDS view", file=sys.stderr)
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {args.top}", file=sys.stderr)
            errors += 1

    # A DEF read without the vias of its LEF still gives a layout, with only a warning, so every LEF
    # via that the signal routes use must have come through as a cell.
    lef_vias = set()
    for lef in args.lef:
        lef_vias.update(re.findall(r"^\s*VIA\s+(\S+)", Path(lef).read_text(), re.M | re.I))
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", Path(args.def_file).read_text(), re.S | re.M)
    used = lef_vias.intersection(nets.group(1).split()) if nets else set()
    streamed = {cell.name for cell in stream.each_cell()}
    for via in sorted(used):
        if "VIA_" + via not in streamed:
            print(f"error: via {via} of the routes is missing from the stream", file=sys.stderr)
            errors += 1
    print(f"{args.out}: {stream.cells()} cells, {len(used)} kinds of LEF via in the routes")

    if errors:
        sys.exit(1)
    stream.write(args.out)


if __name__ == "__main__":
    main()
