#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_offset.py : macro clock offset and register skew
# ----------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT         = Path(__file__).resolve().parent.parent
OFFSET_NS    = 1.0
TOLERANCE_NS = 0.25
MINIMUM_NS   = 0.8
MACRO_PINS   = 32
CORNERS      = ["slow", "fast"]
LINE         = re.compile(r"^lsa arrival (macro|register) (\S+) (\S+) (\S+)\s*$", re.M)


def fail(text):
    print(f"clock_offset: FAIL {text}")
    sys.exit(1)


def arrivals(odb, corner, parasitics, log):
    environment = dict(os.environ, LSA_CLOCK_ODB=str(odb), LSA_CLOCK_CORNER=corner,
                       LSA_CLOCK_PARASITICS=str(parasitics),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4",
                                   str(ROOT / "scripts/clock_offset.tcl")], cwd=ROOT, env=environment,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail(f"{corner} corner time-out (log {log})")
    text = Path(log).read_text(errors="replace")
    if code != 0 or "lsa arrival end" not in text:
        fail(f"{corner} corner did not finish (log {log})")
    macros, registers = {}, {}
    for kind, pin, late, early in LINE.findall(text):
        try:
            value = (float(late), float(early))
        except ValueError:
            fail(f"{corner} corner: unparsed arrival '{late} {early}' at {pin}")
        (macros if kind == "macro" else registers)[pin] = value
    if len(macros) != MACRO_PINS or not registers:
        fail(f"{corner} corner: {len(macros)} macro clock pins (expected {MACRO_PINS}) and {len(registers)} registers")
    return macros, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--placement", action="store_true", help="estimated parasitics of a placed database")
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
        parasitics = "placement" if args.placement else (Path(spef).resolve() if spef else "extract")
        macros, registers = arrivals(odb, corner, parasitics, build / f"{corner}.log")

        late = [value[0] for value in registers.values()]
        mean = statistics.fmean(late)
        offsets = {pin: mean - value[0] for pin, value in macros.items()}
        earliest = min(offsets, key=offsets.get)
        mean_offset = statistics.fmean(offsets.values())
        macro_late = [value[0] for value in macros.values()]
        good = min(offsets.values()) >= MINIMUM_NS and abs(mean_offset - OFFSET_NS) <= TOLERANCE_NS
        verdict = verdict and good
        print(f"clock_offset: {corner} registers {len(registers)}, mean arrival {mean:.3f} ns, "
              f"skew {max(late) - min(late):.3f} ns ({min(late):.3f} to {max(late):.3f})")
        print(f"clock_offset: {corner} macro pins {len(macros)}, arrival {min(macro_late):.3f} to {max(macro_late):.3f} ns, "
              f"skew {max(macro_late) - min(macro_late):.3f} ns")
        print(f"clock_offset: {'PASS' if good else 'FAIL'} {corner} macro clock offset mean {mean_offset:.3f} ns, "
              f"least {offsets[earliest]:.3f} ns at {earliest} (target {OFFSET_NS} +- {TOLERANCE_NS}, never below {MINIMUM_NS})")
    print(f"clock_offset: {'PASS' if verdict else 'FAIL'} macro clock offset at both corners")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
