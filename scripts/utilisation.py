#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilisation.py : cells and macros over the core at the floorplan
# ----------------------------------------------------------------------------

# Run as: openroad -python -exit -no_splash scripts/utilisation.py --odb FLOORPLAN --netlist SYNTHESISED

import argparse
import os
import re
import sys

TARGET_PCT    = 50.0
TOLERANCE_PCT = 0.5


def fail(text):
    print(f"utilisation: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="floorplan database, for the core and the cell sizes")
    parser.add_argument("--netlist", required=True, help="synthesised netlist")
    args = parser.parse_args()
    for path in (args.odb, args.netlist):
        if not os.path.exists(path):
            fail(f"no file {path}")

    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        fail(f"{args.odb} holds no block")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area <= 0:
        fail("no core area")

    masters = {}
    for library in database.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = (master.getWidth() * master.getHeight() / dbu ** 2, master.isBlock())

    # Instances of the synthesised netlist. ABC's buffers are left out, because the floorplan removes them.
    cells = 0
    cell_area = 0.0
    buffers = 0
    macros = 0
    macro_area = 0.0
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    unknown = set()
    for master_name, _ in instance.findall(open(args.netlist).read()):
        if master_name == "module":
            continue
        if master_name not in masters:
            unknown.add(master_name)
            continue
        area, is_block = masters[master_name]
        if is_block:
            macros += 1
            macro_area += area
        elif master_name.startswith("sg13g2_buf_"):
            buffers += 1
        else:
            cells += 1
            cell_area += area
    if unknown:
        fail(f"cells without a LEF view in {args.netlist}: {', '.join(sorted(unknown)[:5])}")
    if cells == 0 or macros == 0:
        fail(f"{cells} standard cells and {macros} macros found in {args.netlist}")

    utilisation = 100.0 * (cell_area + macro_area) / core_area
    good = abs(utilisation - TARGET_PCT) <= TOLERANCE_PCT
    print(f"utilisation: netlist {args.netlist}, core of {args.odb}")
    print(f"utilisation: standard cells {cells:6d} {cell_area:12.0f} um2 ({buffers} buffers left out)")
    print(f"utilisation: macros         {macros:6d} {macro_area:12.0f} um2")
    print(f"utilisation: core           {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.0f} um2")
    print(f"utilisation: {'PASS' if good else 'FAIL'} utilisation {utilisation:.2f}% "
          f"(target {TARGET_PCT:.0f}% +- {TOLERANCE_PCT}%)")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
