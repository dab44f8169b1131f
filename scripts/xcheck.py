#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py : four-state Icarus run, no unknown control output
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_sim import ROOT, SimError, cell_models, design_files, netlist_from_odb, run

OUTPUTS     = 7
MIN_SAMPLES = 900


def fail(text):
    print(f"xcheck: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true")
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--build", default="build/checks/xcheck")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        netlist = None if args.rtl else (args.netlist or netlist_from_odb(args.odb, build / "lsa.v"))
        files = cell_models(build) + design_files(netlist) + [ROOT / "scripts/xcheck_tb.sv"]
        binary = build / "xcheck.vvp"
        binary.unlink(missing_ok=True)
        code = run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", binary] + files,
                   build / "compile.log", 600)
        if code != 0 or not binary.exists():
            fail(f"iverilog failed (log {build / 'compile.log'})")
        code = run(["vvp", "-n", binary], build / "run.log", 1800)
    except SimError as error:
        fail(str(error))
    text = (build / "run.log").read_text(errors="replace")
    if code != 0:
        fail(f"vvp exit {code} (log {build / 'run.log'})")

    outputs = re.findall(r"^XCHECK output (\w+) unknown (\d+)\s*$", text, re.M)
    summary = re.search(r"^XCHECK samples core (\d+) hclk (\d+) unknown (\d+) open (\d+)\s*$", text, re.M)
    if len(outputs) != OUTPUTS or not summary:
        fail(f"no complete summary in {build / 'run.log'}")
    core, hclk, unknown, opened = map(int, summary.groups())
    if core < MIN_SAMPLES:
        fail(f"only {core} clk_core samples")

    print(f"xcheck: {'RTL' if args.rtl else 'netlist ' + str(args.netlist or args.odb)}")
    for name, count in outputs:
        print(f"xcheck: {name:16s} unknown in {int(count):6d} samples")
    for line in re.findall(r"^XCHECK unknown .*$", text, re.M)[:10]:
        print(f"xcheck:   {line}")
    if opened == 0:
        print("xcheck: FAIL disp_ready never rose, so the core never left its clear or never took CTRL.ENABLE")
    verdict = unknown == 0 and opened > 0
    print(f"xcheck: {'PASS' if verdict else 'FAIL'} unknown control-output samples {unknown} of "
          f"{5 * core + 2 * hclk} after reset")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
