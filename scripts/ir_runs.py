#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_runs.py : static IR drop and drop maps of the three runs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent
SUPPLY   = 1.2
RAILS    = ["VDD", "VSS"]
BIN_UM   = 8.0
ZOOM     = 4
REPORT   = re.compile(r"^lsa ir begin (\S+)\s*$(.*?)^lsa ir end \1\s*$", re.M | re.S)

# Colour scale, low drop to high
#            red  green  blue
SCALE    = [(68,   1,    84),
            (59,   82,   139),
            (33,   145,  140),
            (94,   201,  98),
            (253,  231,  37)]
EMPTY    = (200, 200, 200)

# 5 x 7 glyphs of the legend, one row a string
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def fail(text):
    print(f"ir_runs: FAIL {text}")
    sys.exit(1)


# ============================================================================
# Drop map
# ============================================================================

class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(EMPTY) * width * height)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                self.put(x, y, colour)

    def text(self, x, y, string, size=2):
        for glyph in string:
            for row, bits in enumerate(GLYPHS[glyph]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * size, y + row * size, x + column * size + size - 1,
                                 y + row * size + size - 1, (0, 0, 0))
            x += 6 * size

    def write(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height,
                                                                                  8, 2, 0, 0, 0))
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction)) * (len(SCALE) - 1)
    index = min(int(fraction), len(SCALE) - 2)
    step = fraction - index
    return tuple(round(low + (high - low) * step) for low, high in zip(SCALE[index], SCALE[index + 1]))


def drop_map(drops, die, taps, worst, full_scale, path):
    """Worst drop in each 8 um square, taps as black squares, the worst node as a cross."""
    columns, rows = int(die[0] / BIN_UM) + 1, int(die[1] / BIN_UM) + 1
    width, height = ZOOM * columns, ZOOM * rows
    legend = 60
    picture = Picture(width, height + legend)
    cells = {}
    for x, y, drop in drops:
        key = (int(x / BIN_UM), rows - 1 - int(y / BIN_UM))
        if drop > cells.get(key, -1.0):
            cells[key] = drop
    for (column, row), drop in cells.items():
        picture.box(ZOOM * column, ZOOM * row, ZOOM * column + ZOOM - 1, ZOOM * row + ZOOM - 1,
                    colour(drop / full_scale))

    def spot(x, y):
        return (min(width - 12, max(11, round(x / BIN_UM * ZOOM))),
                min(height - 12, max(11, round(height - y / BIN_UM * ZOOM))))

    for x, y in taps:
        column, row = spot(x, y)
        picture.box(column - 10, row - 10, column + 10, row + 10, (255, 255, 255))
        picture.box(column - 8, row - 8, column + 8, row + 8, (0, 0, 0))
    column, row = spot(worst[0], worst[1])
    for offset in range(-14, 15):
        for thick in (-2, -1, 0, 1, 2):
            shade = (0, 0, 0) if abs(thick) < 2 else (255, 255, 255)
            picture.put(column + offset, row + offset + thick, shade)
            picture.put(column + offset, row - offset + thick, shade)

    # Legend
    picture.box(0, height, width - 1, height + legend - 1, (255, 255, 255))
    left, right = 40, width - 140
    for x in range(left, right + 1):
        picture.box(x, height + 8, x, height + 26, colour((x - left) / (right - left)))
    for step in range(5):
        x = left + round(step * (right - left) / 4)
        picture.box(x, height + 27, x, height + 32, (0, 0, 0))
        label = f"{1e3 * full_scale * step / 4:.1f}"
        picture.text(x - 6 * len(label), height + 38, label)
    picture.text(right + 20, height + 14, "mV")
    picture.write(path)


# ============================================================================
# One run on both rails
# ============================================================================

def analyse(odb, instances, prefix, scale, threads, log):
    environment = dict(os.environ, LSA_IR_ODB=str(odb), LSA_IR_INSTANCES=str(instances), LSA_IR_SCALE=str(scale),
                       LSA_IR_PREFIX=str(prefix), FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads),
                                   str(ROOT / "scripts/ir_runs.tcl")],
                                  cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=7200).returncode
        except FileNotFoundError:
            fail("openroad not found")
        except subprocess.TimeoutExpired:
            fail(f"IR time-out (log {log})")
    text = Path(log).read_text(errors="replace")
    if code != 0:
        fail(f"IR analysis stopped (log {log})")
    cells = re.search(r"^lsa ir cells (\d+) power (\S+)\s*$", text, re.M)
    die = re.search(r"^lsa ir die (\S+) (\S+)\s*$", text, re.M)
    if not cells or not die:
        fail(f"no instance power or die in {log}")
    timer = re.search(r"^lsa ir timer begin\s*$.*?^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s.*?^lsa ir timer end\s*$",
                      text, re.M | re.S)
    if not timer:
        fail(f"no power of the timer in {log}")
    reports = {net: body for net, body in REPORT.findall(text)}

    rails = {}
    for net in RAILS:
        body = reports.get(net)
        if body is None:
            fail(f"no IR report of {net} in {log}")
        if f"All shapes on net {net} are connected" not in body:
            fail(f"{net} grid is not connected (log {log})")
        values = {}
        for name in ("Total power", "Worstcase IR drop", "Average IR drop"):
            match = re.search(rf"^{name}\s*:\s*(\S+) \S+\s*$", body, re.M)
            if not match:
                fail(f"no '{name}' for {net} in {log}")
            values[name] = float(match.group(1))

        # Worst node from the voltage file
        voltages = Path(f"{prefix}_{net}.voltage.csv")
        if not voltages.exists():
            fail(f"no voltage file {voltages}")
        nominal = SUPPLY if net == "VDD" else 0.0
        drops, worst = [], None
        with open(voltages) as stream:
            header = stream.readline().strip().split(",")
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"unexpected header in {voltages}: {header}")
            for line in stream:
                instance, _, layer, x, y, volts = line.rstrip("\n").rsplit(",", 5)
                drop = abs(float(volts) - nominal)
                drops.append((float(x), float(y), drop))
                if worst is None or drop > worst[2]:
                    worst = (float(x), float(y), drop, layer, instance)
        if worst is None:
            fail(f"empty voltage file {voltages}")
        if abs(worst[2] - values["Worstcase IR drop"]) > 0.01 * values["Worstcase IR drop"] + 1e-4:
            fail(f"{net}: worst node {worst[2]:.4e} V in {voltages}, report {values['Worstcase IR drop']:.4e} V")

        taps = []
        for line in Path(f"{prefix}_{net}.vsrc").read_text().split():
            x, y, _, _ = (float(value) for value in line.split(","))
            taps.append((x, y))
        rails[net] = {"worst": worst, "average": values["Average IR drop"], "power": values["Total power"],
                      "taps": taps, "drops": drops}
    return float(cells.group(2)), float(timer.group(1)), (float(die.group(1)), float(die.group(2))), rails


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--out", required=True, help="report folder, holding power.json")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on each run's power")
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit per rail, % of the supply")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    odb, out = Path(args.odb).resolve(), Path(args.out).resolve()
    if not odb.exists():
        fail(f"no database {odb}")
    record = out / "power.json"
    if not record.exists():
        fail(f"no power record {record}")
    (out / "summary.txt").unlink(missing_ok=True)
    power = json.loads(record.read_text())
    if Path(power["database"]) != odb:
        fail(f"power record {record} is of {power['database']}, not {odb}")

    results = {}
    for test in ("workload", "idle", "partial"):
        if test not in power:
            fail(f"run {test} missing from {record}")
        run = power[test]
        expected = args.scale * run["groups"]["Total"][3]
        total, timer, die, rails = analyse(odb, run["instances"], out / test, args.scale, args.threads,
                                           out / f"{test}.ir.log")
        if timer > 0.005 * expected:
            fail(f"run {test}: the timer's own power {timer:.4e} W is over 0.5% of {expected:.4e} W")
        for net, rail in rails.items():
            if abs(rail["power"] - expected) > 0.01 * expected or abs(total - expected) > 0.001 * expected:
                fail(f"run {test} {net}: solver power {rail['power']:.4e} W, cells set {total:.4e} W, "
                     f"expected {expected:.4e} W")
        results[test] = (expected, die, rails)

    # Maps on one scale, so that the runs compare
    full_scale = max(rail["worst"][2] for _, _, rails in results.values() for rail in rails.values())
    for test, (_, die, rails) in results.items():
        for net, rail in rails.items():
            drop_map(rail["drops"], die, rail["taps"], rail["worst"], full_scale, out / f"{test}_{net}.png")
            rail["drops"] = None

    # Summaries
    overview = [f"database    {odb}", f"parasitics  {power['parasitics']}",
                f"IR drop at {args.scale:g} x each run's power, sources at the five TopMetal1 taps of each rail, "
                f"limit {args.limit:g}% of {SUPPLY} V",
                "layer and via resistance of the kit's technology LEF, not the database's timing values", "",
                f"{'run':10s} {'cells mW':>9s} {'clock mW':>9s} {'macros mW':>9s} {'cells/full':>10s} "
                f"{'IR power mW':>11s} {'VDD drop':>9s} {'VSS drop':>9s}"]
    full = power["workload"]["groups"]["Total"][3] - power["workload"]["groups"]["Macro"][3]
    verdicts = []
    for test, (expected, die, rails) in results.items():
        run = power[test]
        groups = run["groups"]
        cells = groups["Total"][3] - groups["Macro"][3]
        drops = {net: 100.0 * rail["worst"][2] / SUPPLY for net, rail in rails.items()}
        overview.append(f"{test:10s} {1e3 * cells:9.3f} {1e3 * groups['Clock'][3]:9.3f} "
                        f"{1e3 * groups['Macro'][3]:9.3f} {100 * cells / full:9.1f}% {1e3 * expected:11.3f} "
                        f"{drops['VDD']:8.2f}% {drops['VSS']:8.2f}%")

        lines = [f"run         {test}", f"window      {run['window_ns'][0]} to {run['window_ns'][1]} ns",
                 f"database    {odb}", f"parasitics  {power['parasitics']}", "",
                 "Power at the typical corner (1.20 V, 25 C), mW", "",
                 f"{'group':16s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}"]
        for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
            lines.append(f"{name:16s} " + " ".join(f"{1e3 * value:10.3f}" for value in groups[name]))
        lines.append(f"{'standard cells':16s} {'':>32s} {1e3 * cells:10.3f}  ({100 * cells / full:.1f}% of the "
                     f"sustained run)")
        lines += ["", f"{'part':52s} {'cells':>6s} {'mW':>9s}"]
        for label, keys in run["rows"] + [["macros", ["memory macro"]]]:
            count = sum(run["parts"].get(key, [0])[0] for key in keys)
            value = sum(run["parts"].get(key, [0, 0, 0, 0, 0])[4] for key in keys)
            lines.append(f"{label:52s} {count:6d} {1e3 * value:9.3f}")
        lines += ["", f"Static IR drop at {args.scale:g} x this run's power ({1e3 * expected:.3f} mW), mV", "",
                  f"{'rail':5s} {'worst':>7s} {'% of 1.2 V':>10s} {'limit':>6s} {'average':>8s}   worst node"]
        for net, rail in rails.items():
            x, y, drop, layer, instance = rail["worst"]
            good = 100.0 * drop / SUPPLY <= args.limit
            verdicts.append(f"{'within' if good else 'OVER'} limit: {test} {net} {100.0 * drop / SUPPLY:.2f}%")
            lines.append(f"{net:5s} {1e3 * drop:7.2f} {100.0 * drop / SUPPLY:9.2f}% {'met' if good else 'MISSED':>6s} "
                         f"{1e3 * rail['average']:8.2f}   x {x:.1f} um, y {y:.1f} um ({100 * x / die[0]:.0f}% of "
                         f"the width, {100 * y / die[1]:.0f}% of the height), {layer} of {instance}")
        lines += ["", f"maps: {test}_VDD.png, {test}_VSS.png (common scale 0 to {1e3 * full_scale:.1f} mV, "
                      "taps as black squares, worst node crossed)"]
        (out / f"{test}.txt").write_text("\n".join(lines) + "\n")

    overview += [""] + verdicts
    (out / "summary.txt").write_text("\n".join(overview) + "\n")
    for line in overview:
        print(f"ir_runs: {line}")
    print(f"ir_runs: reports and maps written to {out}")


if __name__ == "__main__":
    main()
