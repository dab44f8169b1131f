#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enables.py : macro enable check over the three power runs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_sim import ROOT, SimError, build_model, netlist_from_odb, run_test

TESTS  = ["workload", "idle", "partial"]
MACROS = 16
LINE   = re.compile(r"^ENABLE macro (\S+) cycles (\d+) accesses (\d+) empty (\d+) bist_en_changes (\d+) "
                    r"beside_change (\d+) unknown (\d+)\s*$", re.M)


def fail(text):
    print(f"enables: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true")
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--build", default="build/checks/sim")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    try:
        if args.rtl:
            model = build / "rtl"
            binary, digest = build_model(model)
            label = "RTL"
        else:
            netlist = args.netlist or netlist_from_odb(args.odb, build / "netlist/lsa.v")
            model = build / "netlist"
            binary, digest = build_model(model, netlist)
            label = f"netlist {args.netlist or args.odb}"
        logs = {test: run_test(binary, digest, test, model / f"{test}.log", any_trace=True) for test in TESTS}
    except SimError as error:
        fail(str(error))

    print(f"enables: {label}")
    print(f"enables: {'run':10s} {'macros':>6s} {'cycles':>8s} {'accesses':>9s} {'empty':>6s} {'A_BIST_EN':>9s} "
          f"{'beside':>7s} {'unknown':>7s}")
    verdict = True
    for test, text in logs.items():
        rows = LINE.findall(text)
        if len(rows) != MACROS:
            fail(f"run {test}: {len(rows)} macro monitors reported, expected {MACROS}")
        totals = [sum(int(row[column]) for row in rows) for column in range(1, 7)]
        cycles, accesses, empty, changes, beside, unknown = totals
        if min(int(row[1]) for row in rows) == 0 or min(int(row[2]) for row in rows) == 0:
            fail(f"run {test}: a macro monitor saw no cycle or no access")
        if changes == 0:
            fail(f"run {test}: no A_BIST_EN change seen, so the clear after reset was not observed")
        print(f"enables: {test:10s} {len(rows):6d} {cycles // MACROS:8d} {accesses:9d} {empty:6d} {changes:9d} "
              f"{beside:7d} {unknown:7d}")
        for line in re.findall(r"^ENABLE (?:empty|beside).*$", text, re.M)[:5]:
            print(f"enables:   {line}")
        if empty or beside or unknown:
            verdict = False
    print(f"enables: {'PASS' if verdict else 'FAIL'} enables outside an access "
          f"{sum(sum(int(r[3]) + int(r[5]) for r in LINE.findall(t)) for t in logs.values())} over "
          f"{len(TESTS)} runs and {MACROS} macros")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
