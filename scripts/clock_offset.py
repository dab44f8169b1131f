#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_offset.py : macro clock offset and register skew
# ----------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT          = Path(__file__).resolve().parent.parent
PDK_ROOT      = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT           = PDK_ROOT / "ihp-sg13g2"
MACRO         = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACRO_PINS    = 32
OFFSET_NS     = 1.0
TOLERANCE_NS  = 0.25
SLOW_FLOOR_NS = 0.8
CORNERS       = ["slow", "fast"]

# Sign-off times the slow corner with the nominal extraction's capacitance scaled up and the fast corner with it
# scaled down, resistance unchanged, and the check does the same.
CAPACITANCE   = {"slow": 1.12, "fast": 0.88}


def fail(text):
    print(f"clock_offset: FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def cut_resistances():
    """Resistance of every cut layer in the kit's technology LEF, as 'layer ohms' pairs."""
    lef = KIT / "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
    try:
        text = lef.read_text()
    except OSError as error:
        fail(f"cannot read the kit's technology LEF: {error}")
    pairs = []
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            value = re.search(r"^\s*RESISTANCE\s+([0-9.]+)\s*;", body, re.M)
            if not value:
                fail(f"cut layer {name} has no resistance in {lef}")
            pairs += [name, value.group(1)]
    if len(pairs) < 12:
        fail(f"only {len(pairs) // 2} cut layers with a resistance in {lef}")
    return " ".join(pairs)


def groups(text, keyword):
    """Name, body and start of every Liberty group 'keyword (name) { ... }' at any depth."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{{", text):
        depth, end = 1, match.end()
        while depth:
            if end == len(text):
                raise ValueError(f"unclosed group {keyword} ({match.group(1)})")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        found.append((match.group(1), text[match.end():end - 1], match.start()))
    return found


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\\\"]+", text) if value]


def interpolate(axis, values, point):
    """Linear in one table axis, extended beyond the ends as the timer does."""
    if len(axis) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    low, high = axis[place - 1], axis[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (point - low) / (high - low)


def macro_hold(clock_slew):
    """Largest input hold time of the macro's fast view at the given clock slew and the sharpest data edge."""
    liberty = KIT / f"libs.ref/sg13g2_sram/lib/{MACRO}_fast_1p32V_m55C.lib"
    try:
        text = re.sub(r"/\*.*?\*/", "", liberty.read_text(), flags=re.S)
    except OSError as error:
        fail(f"cannot read the macro's fast Liberty view: {error}")
    try:
        templates = {}
        for name, body, _ in groups(text, "lu_table_template"):
            templates[name] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        owners = sorted((start, name) for keyword in ("pin", "bus") for name, _, start in groups(text, keyword))
        worst = None
        for _, body, start in groups(text, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind or not kind.group(1).startswith("hold"):
                continue
            owner = [name for place, name in owners if place < start][-1]
            for template, table, _ in groups(body, "rise_constraint") + groups(body, "fall_constraint"):
                order = templates[template]
                index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", table).group(1))
                index_2 = numbers(re.search(r"index_2\s*\(([^)]*)\)", table).group(1))
                values = numbers(re.search(r"values\s*\(([^)]*)\)", table).group(1))
                if len(values) != len(index_1) * len(index_2):
                    raise ValueError(f"{owner}: {len(values)} values for a {len(index_1)} x {len(index_2)} table")
                rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
                if order[0] == "related_pin_transition":
                    hold = max(interpolate(index_1, [row[column] for row in rows], clock_slew)
                               for column in range(len(index_2)))
                elif order[1] == "related_pin_transition":
                    hold = max(interpolate(index_2, row, clock_slew) for row in rows)
                else:
                    raise ValueError(f"template {template} has no related_pin_transition axis")
                if worst is None or hold > worst[0] + 1e-9:
                    worst = (hold, [owner])
                elif abs(hold - worst[0]) <= 1e-9 and owner not in worst[1]:
                    worst[1].append(owner)
    except (AttributeError, IndexError, KeyError, ValueError) as error:
        fail(f"cannot read the hold tables of {liberty}: {error}")
    if worst is None:
        fail(f"no hold arc in {liberty}")
    return worst[0], ", ".join(sorted(worst[1]))


# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

def run_corner(odb, corner, parasitics, build):
    log = build / f"{corner}.log"
    environment = dict(os.environ, LSA_CLOCK_ODB=str(odb), LSA_CLOCK_CORNER=corner,
                       LSA_CLOCK_PARASITICS=str(parasitics), LSA_CLOCK_SPEF=str(build / f"{corner}.spef"),
                       LSA_CLOCK_CAPACITANCE=str(CAPACITANCE[corner]), PDK_ROOT=str(PDK_ROOT),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    if parasitics == "extract":
        environment["LSA_CLOCK_CUTS"] = cut_resistances()
    threads = str(len(os.sched_getaffinity(0)))
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", threads,
                                   str(ROOT / "scripts/clock_offset.tcl")], cwd=ROOT, env=environment,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail(f"{corner} corner time-out (log {log})")
    if code != 0:
        fail(f"{corner} corner: openroad ended with code {code} (log {log})")


def arrivals(corner, log):
    try:
        text = Path(log).read_text(errors="replace")
    except OSError as error:
        fail(f"{corner} corner: {error}")
    if "lsa arrival end" not in text:
        fail(f"{corner} corner did not finish (log {log})")
    macros, registers = {}, {}
    for line in text.splitlines():
        if not line.startswith("lsa arrival ") or line == "lsa arrival end":
            continue
        fields = line.split()
        kind = fields[2]
        if (kind, len(fields)) not in (("macro", 7), ("register", 6)):
            fail(f"{corner} corner: unparsed line '{line}'")
        try:
            values = [float(value) for value in fields[4:]]
        except ValueError:
            values = []
        if not values or not all(math.isfinite(value) for value in values):
            fail(f"{corner} corner: unparsed figures in '{line}'")
        (macros if kind == "macro" else registers)[fields[3]] = values
    if len(macros) != MACRO_PINS or not registers:
        fail(f"{corner} corner: {len(macros)} macro clock pins (expected {MACRO_PINS}) and {len(registers)} registers")
    return macros, registers


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--placement", action="store_true", help="estimated parasitics of a placed database")
    parser.add_argument("--from-logs", action="store_true", help="judge the corner logs already in the build folder")
    parser.add_argument("--build", default="build/checks/clocks")
    args = parser.parse_args()
    odb = Path(args.odb).resolve()
    if not odb.exists():
        fail(f"no database {odb}")
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    print(f"clock_offset: database {odb}{' (placed, estimated parasitics)' if args.placement else ''}")
    verdict = True
    for corner in CORNERS:
        spef = getattr(args, f"spef_{corner}")
        if spef and not Path(spef).exists():
            fail(f"no parasitics file {spef}")
        if args.placement:
            parasitics = "placement"
        elif spef:
            parasitics = Path(spef).resolve()
        else:
            parasitics = "extract"
        if args.from_logs:
            print(f"clock_offset: {corner} judged from {build / f'{corner}.log'}")
        else:
            print(f"clock_offset: {corner} parasitics {parasitics}")
            run_corner(odb, corner, parasitics, build)
        macros, registers = arrivals(corner, build / f"{corner}.log")

        late = [value[0] for value in registers.values()]
        mean = statistics.fmean(late)
        offsets = {pin: mean - value[0] for pin, value in macros.items()}
        earliest = min(offsets, key=offsets.get)
        least = offsets[earliest]
        mean_offset = statistics.fmean(offsets.values())
        macro_late = [value[0] for value in macros.values()]
        macro_slew = max(value[2] for value in macros.values())
        print(f"clock_offset: {corner} registers {len(registers)}, mean arrival {mean:.3f} ns, "
              f"skew {max(late) - min(late):.3f} ns ({min(late):.3f} to {max(late):.3f})")
        print(f"clock_offset: {corner} macro pins {len(macros)}, arrival {min(macro_late):.3f} to {max(macro_late):.3f} ns, "
              f"skew {max(macro_late) - min(macro_late):.3f} ns, slew at most {macro_slew:.3f} ns")

        if corner == "slow":
            good = least >= SLOW_FLOOR_NS and abs(mean_offset - OFFSET_NS) <= TOLERANCE_NS
            bar = f"target {OFFSET_NS} +- {TOLERANCE_NS}, never below {SLOW_FLOOR_NS}"
        else:
            hold, pins = macro_hold(macro_slew)
            good = least >= hold
            bar = f"never below the macros' largest input hold {hold:.3f} ns, {pins} at {macro_slew:.3f} ns clock slew"
        verdict = verdict and good
        print(f"clock_offset: {'PASS' if good else 'FAIL'} {corner} macro clock offset mean {mean_offset:.3f} ns, "
              f"least {least:.3f} ns at {earliest} ({bar})")
    print(f"clock_offset: {'PASS' if verdict else 'FAIL'} macro clock offset at both corners")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
