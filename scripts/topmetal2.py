#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal2.py : no TopMetal2 or TopVia2 shape in the GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

PDK_ROOT    = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LAYER_PROPS = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
CHIP_LAYERS = ("TopMetal2", "TopVia2")


def fail(text):
    print(f"topmetal2: FAIL {text}")
    sys.exit(1)


def kit_layers():
    """Every layer and datatype that the kit's layer table names for the chip's layers."""
    if not LAYER_PROPS.exists():
        fail(f"no layer table {LAYER_PROPS}")
    text = LAYER_PROPS.read_text()
    pairs = re.findall(r"<name>((?:%s)\.\w+)</name>\s*<source>(\d+)/(\d+)" % "|".join(CHIP_LAYERS), text)
    layers = {(int(layer), int(datatype)): name for name, layer, datatype in pairs}
    if not any(name.startswith("TopMetal2.drawing") for name in layers.values()):
        fail(f"TopMetal2.drawing not found in {LAYER_PROPS}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()
    if not Path(args.gds).exists():
        fail(f"no GDS {args.gds}")
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is not installed")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} cannot be read: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    # Chip layers by the kit's table, and any other datatype on the same layer numbers
    named = kit_layers()
    numbers = {layer for layer, _ in named}
    total = 0
    print(f"topmetal2: GDS {args.gds}, top cell {top.name}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        cells = set()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            cells.add(layout.cell(shapes.cell_index()).name)
            shapes.next()
        name = named.get((info.layer, info.datatype), f"layer {info.layer} datatype {info.datatype}")
        print(f"topmetal2: {info.layer}/{info.datatype} {name}: {count} shapes"
              f"{' in ' + ', '.join(sorted(cells)[:5]) if count else ''}")
        total += count
    print(f"topmetal2: {'PASS' if total == 0 else 'FAIL'} TopMetal2 and TopVia2 shapes {total} "
          f"(layers {', '.join(str(n) for n in sorted(numbers))}, every datatype)")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
