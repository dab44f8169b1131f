#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CONFIG = "flow/config.mk"
SETTINGS = ["LSA_MACRO", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]

# Targets of the floorplan
UTILISATION_PCT = 50.0
UTILISATION_TOLERANCE = 0.5
ASPECT = 1.2
ASPECT_TOLERANCE = 0.005
FROZEN_DIE_UM = (2612.64, 2177.28)
FROZEN_CORE_UM = (2592.48, 2154.60)
BACK_TO_BACK = 10.0
SITE_WIDTH = 0.48
ROW_COUNTS = [2, 3, 3, 3, 3, 2]
ROW_ORIENTATIONS = ["R0", "MX", "R0", "MX", "R0", "MX"]
SUPPLY_TAPS = {"north": [1 / 6, 1 / 2, 5 / 6], "south": [1 / 4, 3 / 4]}
SUPPLY_TOLERANCE = 10.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

# Port prefixes by edge and the part of the edge that they enter
PORT_EDGES = [
    (r"pix_", "west", "spine C"),
    (r"raw_in_", "west", "spine S"),
    (r"cgm_", "east", "spine C"),
    (r"raw_out_", "east", "spine S"),
    (r"(clk_core|rst_core_n|hclk|hresetn)$", "north", "north corridor"),
    (r"(ahb_|disp_)", "north", "north corridor"),
    (r"(test_mode|scan_)", "south", "south corridor"),
]
SCAN_PORTS = ["test_mode", "scan_en"] + [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]

# The facts are read in OpenROAD and judged here.
DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

puts "== outline"
puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"

puts "== masters"
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts "master [$master getName] [um [$master getWidth]] [um [$master getHeight]] [$master isBlock]"
  }
}

puts "== macros"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  }
}

puts "== rows"
foreach row [$block getRows] {
  puts "row [box [$row getBBox]]"
}

puts "== cells"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  puts "cell [$master getName] [$inst getPlacementStatus] [box [$inst getBBox]]"
}

puts "== pins"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      puts "pin [$bterm getName] [$bterm getSigType] [$bpin getPlacementStatus] [[$b getTechLayer] getName] [box $b]"
    }
  }
  if {![llength [$bterm getBPins]]} {
    puts "pin [$bterm getName] [$bterm getSigType] NONE - 0 0 0 0"
  }
}

puts "== shapes"
set count [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {[$b isVia]} {
        set via [expr {[$b getTechVia] ne "NULL" ? [$b getTechVia] : [$b getBlockVia]}]
        dict incr count "special [[$via getTopLayer] getName]"
        dict incr count "special [[$via getBottomLayer] getName]"
      } else {
        dict incr count "special [[$b getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT} {
        dict incr count "signal [[$decoder getLayer] getName]"
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        dict incr count "signal [[[$decoder getTechVia] getTopLayer] getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  dict incr count "obstruction [[[$obstruction getBBox] getTechLayer] getName]"
}
dict for {key value} $count {
  puts "shapes $key $value"
}
puts "== end"
"""


def settings():
    """The flow's settings as ORFS evaluates them."""
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"DESIGN_CONFIG={os.path.abspath(CONFIG)}"]
    command += [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    found = {}
    for line in output.splitlines():
        match = re.match(r"^([A-Z_0-9]+): ?(.*)$", line)
        if match and match.group(1) in SETTINGS:
            found[match.group(1)] = match.group(2).strip()
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        raise RuntimeError(f"flow settings not found: {' '.join(missing)}")
    return found


def read_facts(odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    environment = dict(os.environ, CHECK_ODB=odb)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                            capture_output=True, text=True, env=environment, timeout=900)
    os.unlink(script.name)
    sections = {}
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            sections[current] = []
        elif current is not None and line.strip():
            sections[current].append(line.split())
    if result.returncode != 0 or "end" not in sections:
        raise RuntimeError(f"openroad failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    for name in ["outline", "masters", "macros", "rows", "cells", "pins", "shapes"]:
        if name not in sections:
            raise RuntimeError(f"report section '{name}' is missing")
    return sections


def synthesised_area(netlist, masters):
    """Cell and macro area of the synthesised netlist, without the buffers that the floorplan removes."""
    cells = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) not in masters:
                continue
            width, height, block = masters[match.group(1)]
            if block:
                macros += width * height
            elif not match.group(1).startswith("sg13g2_buf_"):
                cells += width * height
    return cells, macros


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, section, name, passed, detail):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {section:<12} {name:<28} {detail}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    options = parser.parse_args()

    report = Report()
    try:
        flow = settings()
        facts = read_facts(options.odb)
    except (RuntimeError, subprocess.SubprocessError, OSError) as error:
        print(f"FAIL  {'input':<12} {'facts':<28} {error}")
        print("FLOORPLAN CHECK FAIL")
        return 1

    die = [float(value) for value in facts["outline"][0][1:5]]
    core = [float(value) for value in facts["outline"][1][1:5]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    masters = {row[1]: (float(row[2]), float(row[3]), row[4] == "1") for row in facts["masters"]}
    halo_x, halo_y = (float(value) for value in flow["MACRO_PLACE_HALO"].split())

    # ------------------------------------------------------------------------
    # Outline and utilisation
    # ------------------------------------------------------------------------

    aspect = die_width / die_height
    report.item("outline", "aspect east-west/north-south", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                f"{aspect:.4f} ({die_width:.2f} x {die_height:.2f} um)")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    frozen = (abs(die_width - FROZEN_DIE_UM[0]) < 0.005 and abs(die_height - FROZEN_DIE_UM[1]) < 0.005
              and abs(core_width - FROZEN_CORE_UM[0]) < 0.005 and abs(core_height - FROZEN_CORE_UM[1]) < 0.005)
    report.item("outline", "frozen at RTL freeze", frozen,
                f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    cells, macros = synthesised_area(options.netlist, masters)
    utilisation = 100.0 * (cells + macros) / core_area
    report.item("outline", "utilisation at synthesis", abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE,
                f"{utilisation:.2f}% ({cells:.0f} um2 cells, {macros:.0f} um2 macros, {core_area:.0f} um2 core)")
    placed = sum((float(r[5]) - float(r[3])) * (float(r[6]) - float(r[4])) for r in facts["cells"])
    report.item("outline", "utilisation placed", placed > 0,
                f"{100.0 * (placed + macros) / core_area:.2f}% with scan flops, ties and buffers")

    # ------------------------------------------------------------------------
    # Macro rows and orientations
    # ------------------------------------------------------------------------

    placed_macros = [(row[1], row[2], row[3], row[4], [float(value) for value in row[5:9]]) for row in facts["macros"]]
    report.item("macros", "count and master",
                len(placed_macros) == 16 and all(m[1] == flow["LSA_MACRO"] for m in placed_macros),
                f"{len(placed_macros)} of {flow['LSA_MACRO']}")
    report.item("macros", "fixed", all(m[3] in ("LOCKED", "FIRM") for m in placed_macros),
                " ".join(sorted({m[3] for m in placed_macros})))
    rows = {}
    for macro in placed_macros:
        rows.setdefault(round(macro[4][1], 2), []).append(macro)
    ordered = [sorted(rows[bottom], key=lambda m: m[4][0]) for bottom in sorted(rows, reverse=True)]
    report.item("macros", "rows north to south", [len(r) for r in ordered] == ROW_COUNTS,
                f"{[len(r) for r in ordered]}")
    if [len(r) for r in ordered] == ROW_COUNTS:
        for number, (row, orientation) in enumerate(zip(ordered, ROW_ORIENTATIONS), start=1):
            found = sorted({m[2] for m in row})
            west = abs(row[0][4][0] - core[0]) < 0.01
            east = 0 <= core[2] - row[-1][4][2] < SITE_WIDTH
            centred = len(row) == 2 or abs((row[1][4][0] + row[1][4][2]) / 2 - (core[0] + core[2]) / 2) <= SITE_WIDTH
            report.item("macros", f"R{number} orientation", found == [orientation], " ".join(found))
            report.item("macros", f"R{number} columns", west and east and centred,
                        " ".join(f"{m[4][0]:.2f}" for m in row))
        tops = [r[0][4][3] for r in ordered]
        bottoms = [r[0][4][1] for r in ordered]
        report.item("macros", "R1 and R6 on the core edge",
                    abs(tops[0] - core[3]) < 0.01 and abs(bottoms[5] - core[1]) < 0.01,
                    f"R1 top {tops[0]:.3f}, R6 bottom {bottoms[5]:.3f}")
        gaps = [bottoms[1] - tops[2], bottoms[3] - tops[4]]
        report.item("macros", "back to back R2-R3, R4-R5", all(abs(g - BACK_TO_BACK) < 0.01 for g in gaps),
                    " ".join(f"{g:.3f}" for g in gaps))
        spines = [bottoms[0] - tops[1], bottoms[2] - tops[3], bottoms[4] - tops[5]]
        report.item("macros", "spines N, C, S", abs(spines[0] - spines[2]) < 0.5 and spines[1] >= spines[0] - 0.5,
                    " ".join(f"{s:.2f}" for s in spines))

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------

    keepouts = [[m[4][0] - halo_x, m[4][1] - halo_y, m[4][2] + halo_x, m[4][3] + halo_y] for m in placed_macros]
    cell_boxes = [[float(value) for value in row[3:7]] for row in facts["cells"]]
    inside = [box for box in cell_boxes if any(overlaps(box, keepout) for keepout in keepouts)]
    report.item("keep-outs", f"cells within {halo_x:g} x {halo_y:g} um", not inside and bool(cell_boxes),
                f"{len(inside)} of {len(cell_boxes)} cells")
    row_boxes = [[float(value) for value in row[1:5]] for row in facts["rows"]]
    cut = [box for box in row_boxes if any(overlaps(box, keepout) for keepout in keepouts)]
    report.item("keep-outs", "rows within the halos", not cut and bool(row_boxes),
                f"{len(cut)} of {len(row_boxes)} rows")
    unplaced = [row for row in facts["cells"] if row[2] not in ("PLACED", "FIRM", "LOCKED")]
    report.item("keep-outs", "every cell placed", not unplaced, f"{len(unplaced)} unplaced")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    if len(ordered) == 6:
        spans = {
            "spine C": (ordered[3][0][4][3], ordered[2][0][4][1]),
            "spine S": (ordered[5][0][4][3], ordered[4][0][4][1]),
            "north corridor": (ordered[0][0][4][2], ordered[0][-1][4][0]),
            "south corridor": (ordered[5][0][4][2], ordered[5][-1][4][0]),
        }
    else:
        spans = {}
    signal_pins = [row for row in facts["pins"] if row[2] not in ("POWER", "GROUND")]
    wrong = []
    for row in signal_pins:
        name, status, layer = row[1], row[3], row[4]
        x0, y0, x1, y1 = (float(value) for value in row[5:9])
        rule = next((r for r in PORT_EDGES if re.match(r[0], name)), None)
        if rule is None or status == "NONE":
            wrong.append(f"{name} (no rule or not placed)")
            continue
        edge = {"west": x0 <= die[0] + 0.01, "east": x1 >= die[2] - 0.01,
                "north": y1 >= die[3] - 0.01, "south": y0 <= die[1] + 0.01}
        low, high = spans.get(rule[2], (None, None))
        along = (y0 + y1) / 2 if rule[1] in ("west", "east") else (x0 + x1) / 2
        if not edge[rule[1]] or low is None or not low <= along <= high or layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} ({layer} at {x0:.1f} {y0:.1f})")
    report.item("pins", "signal pins by edge", not wrong and bool(signal_pins),
                f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} right" + (f": {', '.join(wrong[:6])}" if wrong else ""))
    ports = {row[1] for row in facts["pins"]}
    missing = [name for name in SCAN_PORTS if name not in ports]
    report.item("pins", "scan ports", not missing, "present" if not missing else "missing " + " ".join(missing))

    for net in ("VDD", "VSS"):
        boxes = [row for row in facts["pins"] if row[1] == net]
        problems = []
        for edge, fractions in SUPPLY_TAPS.items():
            at_edge = [row for row in boxes if (float(row[8]) >= die[3] - 0.01 if edge == "north" else float(row[6]) <= die[1] + 0.01)]
            centres = sorted((float(row[5]) + float(row[7])) / 2 for row in at_edge)
            targets = [die[0] + fraction * die_width for fraction in fractions]
            if len(centres) != len(targets) or any(abs(c - t) > SUPPLY_TOLERANCE for c, t in zip(centres, targets)):
                problems.append(f"{edge} {' '.join(f'{c:.1f}' for c in centres)}")
        layers = {row[4] for row in boxes}
        report.item("pins", f"{net} taps", len(boxes) == 5 and layers == {"TopMetal1"} and not problems,
                    f"{len(boxes)} on {' '.join(sorted(layers))}" + (f"; off target: {'; '.join(problems)}" if problems else ""))

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    report.item("layers", "MAX_ROUTING_LAYER", flow["MAX_ROUTING_LAYER"] == "TopMetal1", flow["MAX_ROUTING_LAYER"])
    report.item("layers", "MIN_ROUTING_LAYER", flow["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS, flow["MIN_ROUTING_LAYER"])
    chip = [f"{row[1]} {row[2]} {row[3]}" for row in facts["shapes"] if row[2] in CHIP_LAYERS]
    chip += [f"pin {row[1]}" for row in facts["pins"] if row[4] in CHIP_LAYERS]
    report.item("layers", "no TopMetal2 or TopVia2 shape", not chip, "none" if not chip else ", ".join(chip[:6]))

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    flops = [row[1] for row in facts["cells"] if re.match(r"sg13g2_s?df", row[1])]
    plain = [name for name in flops if not name.startswith("sg13g2_sdf")]
    report.item("scan", "every flop a scan flop", bool(flops) and not plain,
                f"{len(flops) - len(plain)} of {len(flops)} flops")
    print("note  scan         chains                       not stitched by this flow yet, so not judged")

    print(f"FLOORPLAN CHECK {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
