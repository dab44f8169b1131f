#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_runs.py : power of the three runs by part
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_sim
from bench_sim import ROOT, SimError, build_model, figures, netlist_from_odb, run_test
from power import WINDOWS

TESTS    = ["workload", "idle", "partial"]
GROUPS   = ["Sequential", "Combinational", "Clock", "Macro", "Total"]
GROUP    = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")
PART     = re.compile(r"^lsa part\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
ENABLE   = re.compile(r"^lsa enable\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$")
MIN_ANNOTATED = 95.0


def fail(text):
    print(f"power_runs: FAIL {text}")
    sys.exit(1)


# ============================================================================
# Rows of the part table
# ============================================================================

def rows(parts):
    """Table rows as (label, keys) in tree order; every part lands in exactly one row."""
    units = sorted({region[5:] for region, _ in parts if region.startswith("unit:")})
    table = [("clk_core trunk to the unit gates", [("trunk", "tree")]),
             ("stage gates on the trunk and their trees", [("trunk", "gate"), ("root_gated", "tree")]),
             ("unit gate cells", [("unit_gates", "gate")])]
    for unit in units:
        table.append((f"tree below {unit} (buffers, stage gates)",
                      [(f"unit:{unit}", "tree"), (f"unit:{unit}", "gate")]))
    table += [("macro branch to the macro gates", [("macro_branch", "tree")]),
              ("macro gate cells", [("macro_gates", "gate"), ("macro_gates", "tree")]),
              ("pass-through branch", [("raw_branch", "tree")]),
              ("branch to ungated registers", [("ungated_branch", "tree")]),
              ("clk_core to the hclk multiplexer", [("hclk_test_branch", "tree")]),
              ("hclk tree (multiplexer, buffers, gates)", [("hclk", "tree"), ("hclk", "gate")])]
    for unit in units:
        table.append((f"registers below {unit}", [(f"unit:{unit}", "register")]))
    table += [("registers below the stage gates on the trunk", [("root_gated", "register")]),
              ("pass-through registers", [("raw", "register")]),
              ("ungated registers", [("ungated", "register")]),
              ("hclk registers", [("hclk", "register")]),
              ("data logic", [("data", "logic"), ("unclocked", "register")])]
    return table


# ============================================================================
# One run in OpenROAD
# ============================================================================

def report_run(odb, spef, vcd, instances, log, threads):
    environment = dict(os.environ, LSA_RUN_ODB=str(odb), LSA_RUN_SPEF=str(spef), LSA_RUN_VCD=str(vcd),
                       LSA_RUN_INSTANCES=str(instances),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads),
                                   str(ROOT / "scripts/power_runs.tcl")],
                                  cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=3600).returncode
        except FileNotFoundError:
            fail("openroad not found")
        except subprocess.TimeoutExpired:
            fail(f"power time-out (log {log})")
    text = Path(log).read_text(errors="replace")
    if code != 0 or "lsa parts end" not in text:
        fail(f"power report did not finish (log {log})")

    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not missing:
        fail(f"no activity annotation in {log}")

    groups = {}
    section = text.split("lsa power begin", 1)[1].split("lsa power end", 1)[0]
    for line in section.splitlines():
        match = GROUP.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if any(name not in groups for name in GROUPS):
        fail(f"report_power groups missing in {log}")

    parts = {}
    for line in text.splitlines():
        if line.startswith("lsa part "):
            match = PART.match(line)
            if not match:
                fail(f"unparsed line in {log}: {line}")
            region, kind, cells = match.group(1), match.group(2), int(match.group(3))
            parts[(region, kind)] = [cells] + [float(value) for value in match.groups()[3:]]
    enables = {match.group(1): (float(match.group(2)), float(match.group(3)))
               for match in map(ENABLE.match, text.splitlines()) if match}
    trunk_gates = re.findall(r"^lsa trunk gate (\S+)\s*$", text, re.M)
    unclocked = re.search(r"^lsa unclocked registers (\d+)\s*$", text, re.M)
    return {"annotated": int(annotated.group(1)), "unannotated": int(missing.group(1)),
            "groups": groups, "parts": parts, "enables": enables, "trunk_gates": trunk_gates,
            "unclocked": int(unclocked.group(1)) if unclocked else -1}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed database")
    parser.add_argument("--out", required=True, help="report folder")
    parser.add_argument("--work", required=True, help="simulation folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    odb, spef = Path(args.odb).resolve(), Path(args.spef).resolve()
    for path in (odb, spef):
        if not path.exists():
            fail(f"no file {path}")
    out, work = Path(args.out).resolve(), Path(args.work).resolve()
    out.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    (out / "power.json").unlink(missing_ok=True)
    bench_sim.THREADS = str(args.threads)

    # Testbench runs on the RTL and on the database's netlist
    results = {}
    try:
        rtl_binary, rtl_digest = build_model(work / "rtl")
        netlist = netlist_from_odb(odb, work / "netlist/lsa.v")
        binary, digest = build_model(work / "netlist", netlist)
        for test in TESTS:
            rtl_figures = figures(run_test(rtl_binary, rtl_digest, test, work / "rtl" / f"{test}.log"))
            start_name, end_name = WINDOWS[test]
            if start_name not in rtl_figures or end_name not in rtl_figures:
                fail(f"run {test} prints no {start_name} and {end_name}")
            start, end = rtl_figures[start_name], rtl_figures[end_name]
            if end <= start:
                fail(f"run {test} has an empty window {start} to {end} ns")
            vcd = work / "netlist" / f"{test}.vcd"
            gate_figures = figures(run_test(binary, digest, test, work / "netlist" / f"{test}.log", vcd, start, end))
            if (gate_figures.get(start_name), gate_figures.get(end_name)) != (start, end):
                fail(f"run {test} on the netlist gives the window {gate_figures.get(start_name)} to "
                     f"{gate_figures.get(end_name)} ns, the RTL {start} to {end} ns")
            run = report_run(odb, spef, vcd, out / f"{test}.instances", out / f"{test}.power.log", args.threads)
            run["window_ns"] = [start, end]
            results[test] = run
    except SimError as error:
        fail(str(error))

    # Checks on each run
    for test, run in results.items():
        share = 100.0 * run["annotated"] / max(1, run["annotated"] + run["unannotated"])
        if share < MIN_ANNOTATED:
            fail(f"run {test} has activity on {share:.1f}% of the pins, under {MIN_ANNOTATED:.0f}%")
        total = run["groups"]["Total"][3]
        summed = sum(values[4] for values in run["parts"].values())
        if abs(summed - total) > 1e-3 * total:
            fail(f"run {test}: parts add up to {summed:.6e} W, report_power gives {total:.6e} W")
        known = {key for _, keys in rows(run["parts"]) for key in keys} | {("memory", "macro")}
        stray = set(run["parts"]) - known
        if stray:
            fail(f"run {test}: parts without a row: {sorted(stray)}")

    # Report
    lines = [f"database    {odb}", f"parasitics  {spef}",
             "corner      typical (1.20 V, 25 C), standard cells and macros", ""]
    lines.append(f"{'run':10s} {'window (ns)':>20s} {'total mW':>9s} {'cells mW':>9s} {'clock mW':>9s} "
                 f"{'macros mW':>9s} {'cells/full':>10s} {'annotated':>9s}")
    full = results["workload"]["groups"]["Total"][3] - results["workload"]["groups"]["Macro"][3]
    for test, run in results.items():
        total, macro, clock = (run["groups"][name][3] for name in ("Total", "Macro", "Clock"))
        share = 100.0 * run["annotated"] / max(1, run["annotated"] + run["unannotated"])
        start, end = run["window_ns"]
        lines.append(f"{test:10s} {start:>9d} to {end:<8d} {1e3 * total:9.3f} {1e3 * (total - macro):9.3f} "
                     f"{1e3 * clock:9.3f} {1e3 * macro:9.3f} {100 * (total - macro) / full:9.1f}% {share:8.1f}%")
    lines += ["", f"{'part':52s} {'cells':>6s} " + " ".join(f"{test + ' mW':>12s}" for test in TESTS)]
    table = rows(results["workload"]["parts"])
    for label, keys in table + [("macros", [("memory", "macro")])]:
        cells = sum(results["workload"]["parts"].get(key, [0])[0] for key in keys)
        values = [sum(results[test]["parts"].get(key, [0, 0, 0, 0, 0])[4] for key in keys) for test in TESTS]
        lines.append(f"{label:52s} {cells:6d} " + " ".join(f"{1e3 * value:12.3f}" for value in values))
    lines += ["", f"{'unit gate enable, share of the window high':52s} {'':6s} "
              + " ".join(f"{test:>12s}" for test in TESTS)]
    for name in results["workload"]["enables"]:
        lines.append(f"{name:52s} {'':6s} " + " ".join(f"{results[test]['enables'][name][1]:12.3f}" for test in TESTS))
    lines += ["", f"stage gates on the trunk: {' '.join(results['workload']['trunk_gates']) or 'none'}",
              f"registers reached by no clock: {results['workload']['unclocked']}"]
    (out / "power.txt").write_text("\n".join(lines) + "\n")

    record = {test: {"window_ns": run["window_ns"], "groups": run["groups"],
                     "parts": {f"{region} {kind}": values for (region, kind), values in run["parts"].items()},
                     "rows": [[label, [f"{region} {kind}" for region, kind in keys]] for label, keys in table],
                     "enables": run["enables"], "annotated": run["annotated"], "unannotated": run["unannotated"],
                     "instances": str(out / f"{test}.instances")}
              for test, run in results.items()}
    record["database"], record["parasitics"] = str(odb), str(spef)
    (out / "power.json").write_text(json.dumps(record, indent=1) + "\n")

    for line in lines:
        print(f"power_runs: {line}")
    print(f"power_runs: power of {len(results)} runs written to {out}")


if __name__ == "__main__":
    main()
