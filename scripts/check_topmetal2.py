import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYER_NAME = "TopMetal2"
LISTED = 10


def topmetal2_layers(map_file):
    numbers = set()
    for line in Path(map_file).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == LAYER_NAME and fields[2].isdigit():
            numbers.add(int(fields[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Fail if a GDS draws any shape on TopMetal2.")
    parser.add_argument("gds", help="GDS of the block")
    parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    args = parser.parse_args()

    try:
        numbers = topmetal2_layers(args.layer_map)
        if not numbers:
            raise ValueError(f"{args.layer_map} maps no {LAYER_NAME} layer")
        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{args.gds} has {len(tops)} top cells")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"TOPMETAL2 FAIL: {error}")
        return 1
    top = tops[0]

    # Every datatype counts (drawing, pin, label, fill), since each is TopMetal2 in the mask or the
    # abstract that the chip reads.
    counts = Counter()
    listed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            counts[f"{info.layer}/{info.datatype}"] += 1
            if len(listed) < LISTED:
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                listed.append(f"{info.layer}/{info.datatype} in {shapes.cell().name} at {box}")
            shapes.next()

    layers = ", ".join(str(number) for number in sorted(numbers))
    if not counts:
        print(f"TOPMETAL2 PASS: {top.name} has no shape on GDS layer {layers}")
        return 0
    for line in listed:
        print(line)
    total = sum(counts.values())
    summary = ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
    print(f"TOPMETAL2 FAIL: {top.name} has {total} shape{'s' if total > 1 else ''} on GDS layer {layers} ({summary})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
