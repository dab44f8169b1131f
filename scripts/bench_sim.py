#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_sim.py : testbench runs on RTL or a netlist in Verilator
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
PDK_ROOT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_DIR  = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_LIB  = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO     = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PERIOD    = "8.547"
THREADS   = "4"
MONITORS  = [ROOT / "scripts/enable_monitor.sv", ROOT / "scripts/window_probe.sv"]


class SimError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(c) for c in command], cwd=cwd, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            raise SimError(f"tool not found: {error.filename}")
        except subprocess.TimeoutExpired:
            raise SimError(f"time-out after {timeout} s: {command[0]} (log {log})")
    return result.returncode


# ============================================================================
# Netlist from a database
# ============================================================================

def netlist_from_odb(odb, netlist):
    """Write the database's netlist, without cells that have no signal pins (fill, decap)."""
    odb = Path(odb).resolve()
    if not odb.exists():
        raise SimError(f"no database {odb}")
    netlist = Path(netlist).resolve()
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.with_suffix(".tcl")
    script.write_text(
        f"read_db {odb}\n"
        "set physical {}\n"
        "foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {\n"
        "  set signals 0\n"
        "  foreach mterm [$master getMTerms] {\n"
        "    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }\n"
        "  }\n"
        "  if {$signals == 0} { lappend physical [$master getName] }\n"
        "}\n"
        "puts \"physical-only masters: $physical\"\n"
        f"write_verilog -remove_cells $physical {netlist}.part\n")
    if run(["openroad", "-exit", "-no_splash", "-threads", THREADS, script], netlist.with_suffix(".log"), 600) != 0:
        raise SimError(f"write_verilog failed (log {netlist.with_suffix('.log')})")
    os.replace(f"{netlist}.part", netlist)
    return netlist


# ============================================================================
# Models
# ============================================================================

def cell_models(build):
    """Cell models from the typical Liberty; the clock gate has its own model."""
    cells = build / "cells.v"
    if not CELL_LIB.exists():
        raise SimError(f"no Liberty at {CELL_LIB}")
    code = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}.part"],
               build / "cells.log", 300)
    if code != 0:
        raise SimError(f"read_liberty failed (log {build / 'cells.log'})")
    os.replace(f"{cells}.part", cells)
    return [cells, ROOT / "scripts/sg13g2_slgcp_1.v",
            SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", SRAM_DIR / f"{MACRO}.v"]


def design_files(netlist):
    if netlist is None:
        return sorted((ROOT / "rtl").glob("*.sv"))
    path = Path(netlist).resolve()
    if not path.exists():
        raise SimError(f"no netlist {path}")
    return [path]


# ============================================================================
# Build
# ============================================================================

def build_model(build, netlist=None, extra=MONITORS):
    build = Path(build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    files = cell_models(build) + design_files(netlist) + [ROOT / "tb/lsa_tb.sv"] + [Path(f).resolve() for f in extra]
    for path in files:
        if not path.exists():
            raise SimError(f"missing source {path}")

    # Gate optimisation is off because, with a netlist and tracing, it stops Verilator 5.046 with an internal
    # error in the testbench (V3Localize). The C++ is compiled at -O0: the traced netlist takes 17 minutes
    # at -O1 and about 2 at -O0, and runs slower by less than that.
    obj = build / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-PINMISSING", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--trace", "--trace-underscore", "-fno-gate",
               "--top-module", "lsa_tb", "--prefix", "Vbench", "-o", "bench", "--Mdir", str(obj),
               "--output-split", "20000", "--output-split-cfuncs", "2000", "-j", THREADS,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               str(ROOT / "scripts/bench_main.cpp"), str(ROOT / "scripts/bench_trace.vlt")] + [str(f) for f in files]

    # Rebuild only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files + [ROOT / "scripts/bench_main.cpp", ROOT / "scripts/bench_trace.vlt"]:
        digest.update(path.read_bytes())
    stamp = build / "model.sha256"
    binary = obj / "bench"
    if stamp.exists() and stamp.read_text() == digest.hexdigest() and binary.exists():
        return binary, digest.hexdigest()
    stamp.unlink(missing_ok=True)
    if run(command, build / "build.log", 3600) != 0:
        raise SimError(f"Verilator build failed (log {build / 'build.log'})")
    stamp.write_text(digest.hexdigest())
    return binary, digest.hexdigest()


# ============================================================================
# Run
# ============================================================================

def run_test(binary, digest, test, log, vcd=None, from_ns=None, to_ns=None, timeout=3600, any_trace=False):
    """One testbench run. A log of the same model and arguments is reused, with any_trace also one that wrote
    a trace besides."""
    plusargs = ["+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD}"]
    if vcd:
        plusargs.append(f"+trace_file={Path(vcd).resolve()}")
        if from_ns is not None:
            plusargs.append(f"+trace_from_ns={from_ns}")
        if to_ns is not None:
            plusargs.append(f"+trace_to_ns={to_ns}")
    log = Path(log).resolve()
    key = log.with_suffix(".key")
    identity = digest + " " + " ".join(plusargs)
    recorded = key.read_text() if key.exists() else ""
    same = recorded == identity or (any_trace and recorded.startswith(identity + " +trace_file="))
    reuse = same and log.exists() and (vcd is None or Path(vcd).exists())
    if not reuse:
        key.unlink(missing_ok=True)
        code = run(["prlimit", "--stack=1000000000", binary] + plusargs, log, timeout)
    text = log.read_text(errors="replace")
    if (not reuse and code != 0) or not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        raise SimError(f"run {test} did not pass (log {log})")
    if vcd and ("TRACE ERROR" in text or "TRACE written" not in text):
        raise SimError(f"run {test} wrote no complete trace (log {log})")
    if not reuse:
        key.write_text(identity)
    return text


def figures(text):
    """FIGURE and WINDOW lines of a run as a dictionary of integers."""
    return {name: int(value) for name, value in re.findall(r"^(?:FIGURE|WINDOW) (\w+) (-?\d+)\s*$", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist; RTL when left out")
    parser.add_argument("--build", required=True)
    parser.add_argument("--test", required=True)
    parser.add_argument("--vcd", help="value change dump written over the window")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        binary, digest = build_model(args.build, args.netlist)
        run_test(binary, digest, args.test, args.log, args.vcd, args.from_ns, args.to_ns, args.timeout)
    except SimError as error:
        print(f"bench_sim: FAIL {error}")
        sys.exit(1)
    print(f"bench_sim: PASS run {args.test} (log {args.log})")


if __name__ == "__main__":
    main()
