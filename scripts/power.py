#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power.py : standard-cell power of the idle and partial runs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_sim import ROOT, SimError, build_model, figures, netlist_from_odb, run_test

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

IDLE_LIMIT    = 0.15
PARTIAL_LIMIT = 0.60
TESTS         = ["workload", "idle", "partial"]
WINDOWS       = {"workload": ("sustained_from_ns", "sustained_to_ns"),
                 "partial":  ("sustained_from_ns", "sustained_to_ns"),
                 "idle":     ("idle_from_ns", "idle_to_ns")}
ROW           = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                           r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")


def fail(text):
    print(f"power: FAIL {text}")
    sys.exit(1)


def report_power(odb, vcd, parasitics, log):
    environment = dict(os.environ, LSA_POWER_ODB=str(odb), LSA_POWER_VCD=str(vcd),
                       LSA_POWER_PARASITICS=str(parasitics),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", str(ROOT / "scripts/power.tcl")],
                                  cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail(f"report_power time-out (log {log})")
    text = Path(log).read_text(errors="replace")
    if code != 0 or "lsa power end" not in text:
        fail(f"report_power did not finish (log {log})")

    # Activity coverage
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not missing:
        fail(f"no activity annotation in {log}")
    annotated, missing = int(annotated.group(1)), int(missing.group(1))

    section = text.split("lsa power begin", 1)[1].split("lsa power end", 1)[0]
    rows = {}
    for line in section.splitlines():
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = float(match.group(5))
    if "Total" not in rows or "Macro" not in rows:
        fail(f"report_power rows not found in {log}")
    return rows["Total"], rows["Macro"], annotated, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database, or the placed one for an estimate")
    parser.add_argument("--spef", help="extracted parasitics; the routed database is extracted when left out")
    parser.add_argument("--placement", action="store_true", help="estimated parasitics of a placed database")
    parser.add_argument("--build", default="build/checks/sim")
    args = parser.parse_args()

    odb = Path(args.odb).resolve()
    if not odb.exists():
        fail(f"no database {odb}")
    if args.spef and not Path(args.spef).exists():
        fail(f"no parasitics file {args.spef}")
    parasitics = "placement" if args.placement else (Path(args.spef).resolve() if args.spef else "extract")
    kind = "ESTIMATE (placed database, estimated parasitics, ideal clocks)" if args.placement else \
           "routed database, extracted parasitics"
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    try:
        # Windows from the RTL runs, which the netlist must repeat to the nanosecond
        rtl_binary, rtl_digest = build_model(build / "rtl")
        netlist = netlist_from_odb(odb, build / "netlist/lsa.v")
        binary, digest = build_model(build / "netlist", netlist)

        results = {}
        for test in TESTS:
            rtl_figures = figures(run_test(rtl_binary, rtl_digest, test, build / "rtl" / f"{test}.log"))
            start_name, end_name = WINDOWS[test]
            if start_name not in rtl_figures or end_name not in rtl_figures:
                fail(f"run {test} prints no {start_name} and {end_name}")
            start, end = rtl_figures[start_name], rtl_figures[end_name]
            if end <= start:
                fail(f"run {test} has an empty window {start} to {end} ns")
            vcd = build / "netlist" / f"{test}.vcd"
            gate_figures = figures(run_test(binary, digest, test, build / "netlist" / f"{test}.log", vcd, start, end))
            if (gate_figures.get(start_name), gate_figures.get(end_name)) != (start, end):
                fail(f"run {test} on the netlist gives the window {gate_figures.get(start_name)} to "
                     f"{gate_figures.get(end_name)} ns, the RTL {start} to {end} ns")
            total, macro, annotated, missing = report_power(odb, vcd, parasitics, build / f"power_{test}.log")
            results[test] = (start, end, total, macro, annotated, missing)
    except SimError as error:
        fail(str(error))

    # Report
    print(f"power: {kind}")
    print(f"power: database {odb}")
    print(f"power: {'run':10s} {'window (ns)':>18s} {'total mW':>10s} {'cells mW':>10s} {'macros mW':>10s} {'annotated':>10s}")
    for test, (start, end, total, macro, annotated, missing) in results.items():
        share = 100.0 * annotated / max(1, annotated + missing)
        print(f"power: {test:10s} {start:>8d} to {end:<8d} {1e3 * total:10.3f} {1e3 * (total - macro):10.3f} "
              f"{1e3 * macro:10.3f} {share:9.1f}%")

    full = results["workload"][2] - results["workload"][3]
    idle = results["idle"][2] - results["idle"][3]
    partial = results["partial"][2] - results["partial"][3]
    if full <= 0:
        fail("no standard-cell power in the sustained run")
    coverage = min(100.0 * r[4] / max(1, r[4] + r[5]) for r in results.values())
    checks = [("idle", idle / full, IDLE_LIMIT), ("partial", partial / full, PARTIAL_LIMIT)]
    verdict = True
    for name, ratio, limit in checks:
        good = ratio <= limit
        verdict = verdict and good
        print(f"power: {'PASS' if good else 'FAIL'} {name} standard-cell power {100 * ratio:.1f}% of the sustained "
              f"run (limit {100 * limit:.0f}%){' [estimate]' if args.placement else ''}")
    if coverage < 95.0:
        verdict = False
        print(f"power: FAIL activity annotated on {coverage:.1f}% of the pins, under 95%")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
