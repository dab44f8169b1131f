#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_netlist.py : March C- on the final netlist, clean and faulted
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_sim import MACRO, PDK_ROOT, ROOT, SRAM_DIR, SimError, run

CELL_DIR     = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CORE_MODEL   = SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
TESTBENCH    = ROOT / "tb/lsa_bist_gate_tb.sv"
BANKS        = 16
WORDS        = 512
CLOCK_TO_Q   = "0.1"
STATE_PASS   = 3
STATE_FAIL   = 4
RUN_TIMEOUT  = 3600


def fail(text):
    print(f"bist_netlist: FAIL {text}")
    sys.exit(1)


# ============================================================================
# Models
# ============================================================================

def macro_instances(netlist):
    """Bank index and instance name of every macro in the netlist."""
    found = re.findall(rf"^\s*{MACRO}\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M)
    banks = {}
    for name in found:
        match = re.search(r"g_bank\[(\d+)\]", name)
        if not match or int(match.group(1)) in banks:
            raise SimError(f"macro {name} has no bank index of its own")
        banks[int(match.group(1))] = name
    if sorted(banks) != list(range(BANKS)):
        raise SimError(f"{len(found)} macros found, banks {sorted(banks)}, expected 0 to {BANKS - 1}")
    return banks


def write_probes(banks, path):
    pins = [("macro_clock", "A_BIST_CLK"), ("macro_bist", "A_BIST_EN"), ("macro_enable", "A_BIST_MEN"),
            ("macro_write", "A_BIST_WEN"), ("macro_read", "A_BIST_REN"), ("macro_address", "A_BIST_ADDR"),
            ("macro_data_in", "A_BIST_DIN"), ("macro_data_out", "A_DOUT")]
    lines = [f"// {path.name} : macro pins of the netlist, written by bist_netlist.py", ""]
    for bank, name in sorted(banks.items()):
        scope = name if name.startswith("\\") else "\\" + name
        for signal, pin in pins:
            lines.append(f"assign {signal}[{bank}] = dut.{scope} .{pin};")
    path.write_text("\n".join(lines) + "\n")


def clocked_cells(build):
    """Copy of the kit's cell models in which every flop output has a delay.

    With zero-delay flops, a flop whose clock comes through fewer buffers changes its output in the same time
    step as the edge, and a flop further down the tree then samples the new value."""
    source = CELL_DIR / "sg13g2_stdcell.v"
    if not source.exists():
        raise SimError(f"no cell models at {source}")
    text = source.read_text()
    delayed = 0

    def delay_outputs(match):
        nonlocal delayed
        body = match.group(0)
        if not re.search(r"\bihp_dff\w*\s*\(", body):
            return body
        body, count = re.subn(r"\bbuf\s*\((Q|Q_N)\s*,", rf"buf #({CLOCK_TO_Q}) (\1,", body)
        if count == 0:
            raise SimError(f"flop model {match.group(1)} has no buf on Q")
        delayed += 1
        return body

    text = re.sub(r"^module\s+(\w+).*?^endmodule", delay_outputs, text, flags=re.M | re.S)
    if delayed == 0:
        raise SimError("no flop model found in the kit's cell models")
    cells = build / "sg13g2_stdcell_clocked.v"
    cells.write_text(text)
    return [CELL_DIR / "sg13g2_udp.v", cells], delayed


def faulty_core(build):
    """Copy of the macro's core model with one stuck cell, placed at run time by plusargs."""
    if not CORE_MODEL.exists():
        raise SimError(f"no macro model at {CORE_MODEL}")
    text = CORE_MODEL.read_text()
    masked = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
    edits = [
        (f"memory[ADDR_MUX] <= {masked};", f"memory[ADDR_MUX] <= stuck(ADDR_MUX, {masked});"),
        (f"dr_r<= {masked};", f"dr_r<= stuck(ADDR_MUX, {masked});"),
        ("dr_r<=memory[ADDR_MUX];", "dr_r<=stuck(ADDR_MUX, memory[ADDR_MUX]);"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            raise SimError(f"macro model changed: '{old}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)

    # The cell is forced on the write and on the read, to hold its value from time zero as a real stuck cell does.
    fault = """
// Stuck cell
string  fault_scope;
string  here;
integer fault_address;
integer fault_bit;
integer fault_value;
reg     fault_here;

initial begin
    fault_here = 1'b0;
    here = $sformatf("%m");
    if ($value$plusargs("fault_scope=%s", fault_scope) && here.len() > fault_scope.len() &&
        here.substr(0, fault_scope.len() - 1) == fault_scope && here[fault_scope.len()] == ".") begin
        if (!$value$plusargs("fault_address=%d", fault_address) || !$value$plusargs("fault_bit=%d", fault_bit) ||
            !$value$plusargs("fault_value=%d", fault_value))
            $display("FAULT error: fault_address, fault_bit and fault_value must all be given");
        else begin
            fault_here = 1'b1;
            $display("FAULT planted in %m address %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
        end
    end
end

function [P_DATA_WIDTH-1:0] stuck(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
    begin
        stuck = word;
        if (fault_here && address == fault_address)
            stuck[fault_bit] = fault_value[0];
    end
endfunction

endmodule"""
    if len(re.findall(r"^endmodule\b", text, re.M)) != 1:
        raise SimError("macro model changed: expected exactly one module")
    text = re.sub(r"^endmodule\b", lambda _: fault.lstrip("\n"), text, flags=re.M)
    core = build / "core_behavioral_faulty.v"
    core.write_text(text)
    return core


# ============================================================================
# Simulation
# ============================================================================

def compile_bench(build, name, netlist, cells, core):
    binary = build / f"{name}.vvp"
    binary.unlink(missing_ok=True)
    files = cells + [core, SRAM_DIR / f"{MACRO}.v", netlist, TESTBENCH]
    for path in files:
        if not Path(path).exists():
            raise SimError(f"missing source {path}")
    started = time.monotonic()
    code = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", build, "-s", "lsa_bist_gate_tb", "-o", binary] + files,
               build / f"{name}_compile.log", 1800)
    if code != 0 or not binary.exists():
        raise SimError(f"iverilog failed (log {build / f'{name}_compile.log'})")
    return binary, time.monotonic() - started


def simulate(binary, log, plusargs):
    started = time.monotonic()
    code = run(["vvp", "-n", binary] + plusargs, log, RUN_TIMEOUT)
    text = log.read_text(errors="replace")
    if code != 0:
        raise SimError(f"vvp exit {code} (log {log})")
    return text, time.monotonic() - started


def parse(text, log):
    macros = {}
    pattern = (r"^BIST_GATE macro (\d+) clear_writes (\d+) writes (\d+) reads (\d+) addresses (\d+) span (-?\d+) "
               r"mismatches (\d+) elements ([01]{8})\s*$")
    for fields in re.findall(pattern, text, re.M):
        bank = int(fields[0])
        numbers = [int(value) for value in fields[1:7]]
        elements = [index for index in range(8) if fields[7][7 - index] == "1"]
        macros[bank] = dict(zip(["clear_writes", "writes", "reads", "addresses", "span", "mismatches"], numbers),
                            elements=elements)
    result = re.search(r"^BIST_GATE result state (\S+) fail (\S+) running_seen (\d) busy_seen (\d) "
                       r"busy_after (\S+) polls (\d+) cycles (\d+)\s*$", text, re.M)
    if len(macros) != BANKS or result is None or not re.search(r"^BIST_GATE done", text, re.M):
        errors = re.findall(r"^BIST_GATE error .*$", text, re.M)
        raise SimError(f"no complete result in {log}" + (f": {errors[0]}" if errors else ""))
    fail_text = result.group(2)
    return {
        "macros": macros,
        "state": int(result.group(1)) if result.group(1).isdigit() else None,
        "state_text": result.group(1),
        "fail": int(fail_text, 16) if re.fullmatch(r"[0-9a-fA-F]{4}", fail_text) else None,
        "fail_text": fail_text,
        "running_seen": result.group(3) == "1",
        "busy_seen": result.group(4) == "1",
        "busy_after": result.group(5),
        "cycles": int(result.group(7)),
        "planted": re.findall(r"^FAULT planted in (.*)$", text, re.M),
        "fault_errors": re.findall(r"^FAULT error.*$", text, re.M),
    }


# ============================================================================
# Verdicts
# ============================================================================

def judge(result, fault):
    """Checks of one run as (passed, text); fault is None for the clean run."""
    checks = []
    planted = fault["bank"] if fault else None
    expected_state = STATE_FAIL if fault else STATE_PASS
    expected_fail = (1 << planted) if fault else 0

    if fault:
        checks.append((len(result["planted"]) == 1 and not result["fault_errors"],
                       f"fault planted once: {result['planted'] or result['fault_errors'] or 'nowhere'}"))
    else:
        checks.append((not result["planted"], "no fault planted"))
    checks.append((result["state"] == expected_state,
                   f"BIST.STATE {result['state_text']}, expected {expected_state} ({'FAIL' if fault else 'PASS'})"))
    checks.append((result["fail"] == expected_fail,
                   f"BIST_FAIL {result['fail_text']}, expected {expected_fail:04x}"))
    checks.append((result["running_seen"] and result["busy_seen"] and result["busy_after"] == "0",
                   f"RUNNING seen {int(result['running_seen'])}, STATUS.BIST_BUSY seen {int(result['busy_seen'])} "
                   f"and {result['busy_after']} after the run"))

    short = []
    wrong_mismatch = []
    for bank, macro in sorted(result["macros"].items()):
        if (macro["clear_writes"] != WORDS or macro["writes"] != 5 * WORDS or macro["reads"] != 5 * WORDS
                or macro["addresses"] != WORDS or macro["span"] != 10 * WORDS):
            short.append(str(bank))
        if (macro["mismatches"] > 0) != (bank == planted):
            wrong_mismatch.append(str(bank))
    checks.append((not short, f"every macro cleared ({WORDS} writes) and given March C- ({5 * WORDS} writes, "
                              f"{5 * WORDS} reads over {WORDS} addresses in {10 * WORDS} cycles)"
                              + (f", short on macros {', '.join(short)}" if short else "")))
    expected_reads = f"macro {planted} alone" if fault else "no macro"
    checks.append((not wrong_mismatch, f"read data against the testbench's shadow differs on {expected_reads}"
                                       + (f", wrong on macros {', '.join(wrong_mismatch)}" if wrong_mismatch else "")))
    return checks


def parse_fault(text, banks):
    fields = text.split(":")
    if len(fields) != 4 or not all(re.fullmatch(r"\d+", field) for field in fields):
        raise SimError(f"fault '{text}' is not BANK:ADDRESS:BIT:VALUE")
    bank, address, bit, value = map(int, fields)
    if bank >= BANKS or address >= WORDS or bit >= 64 or value > 1:
        raise SimError(f"fault '{text}' is out of range")
    return {"bank": bank, "address": address, "bit": bit, "value": value, "scope": banks[bank].lstrip("\\")}


def report(name, result, seconds, fault):
    print(f"bist_netlist: run {name}: state {result['state_text']}, BIST_FAIL {result['fail_text']}, "
          f"{result['cycles']} clk_core cycles from the start write to the last poll, {seconds:.0f} s")
    for bank, macro in sorted(result["macros"].items()):
        if macro["mismatches"]:
            elements = ", ".join(str(element) for element in macro["elements"])
            print(f"bist_netlist:   macro {bank}: {macro['mismatches']} reads differ from the shadow, "
                  f"March elements {elements}")
    checks = judge(result, fault)
    for passed, text in checks:
        print(f"bist_netlist:   {'PASS' if passed else 'FAIL'} {text}")
    return all(passed for passed, _ in checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--fault", action="append", default=[], metavar="BANK:ADDRESS:BIT:VALUE",
                        help="one faulted run for each, in which only that macro must fail")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlist = (ROOT / args.netlist).resolve()
    started = time.monotonic()
    verdict = True
    try:
        if not netlist.exists():
            raise SimError(f"no netlist {netlist}")
        banks = macro_instances(netlist)
        faults = [parse_fault(text, banks) for text in args.fault]
        if not faults:
            raise SimError("no fault given, so the faulted run cannot be made")
        print(f"bist_netlist: netlist {netlist}, {len(banks)} macros")

        # Models
        write_probes(banks, build / "macro_probes.svh")
        cells, delayed = clocked_cells(build)
        print(f"bist_netlist: kit cell models with {CLOCK_TO_Q} ns on the outputs of {delayed} flop models")

        # Clean run on the kit's macro model
        binary, seconds = compile_bench(build, "clean", netlist, cells, CORE_MODEL)
        print(f"bist_netlist: compiled the clean bench in {seconds:.0f} s")
        text, seconds = simulate(binary, build / "clean.log", [])
        verdict = report("clean", parse(text, build / "clean.log"), seconds, None) and verdict

        # Faulted runs on a copy of the macro model
        binary, seconds = compile_bench(build, "faulted", netlist, cells, faulty_core(build))
        print(f"bist_netlist: compiled the faulted bench in {seconds:.0f} s")
        for fault in faults:
            name = f"fault_{fault['bank']}_{fault['address']}_{fault['bit']}_{fault['value']}"
            print(f"bist_netlist: fault in {fault['scope']}, address {fault['address']} bit {fault['bit']} "
                  f"stuck at {fault['value']}")
            plusargs = [f"+fault_scope=lsa_bist_gate_tb.dut.{fault['scope']}", f"+fault_address={fault['address']}",
                        f"+fault_bit={fault['bit']}", f"+fault_value={fault['value']}"]
            text, seconds = simulate(binary, build / f"{name}.log", plusargs)
            verdict = report(name, parse(text, build / f"{name}.log"), seconds, fault) and verdict
    except SimError as error:
        fail(str(error))

    print(f"bist_netlist: {'PASS' if verdict else 'FAIL'} clean run passes all {BANKS} macros and each faulted run "
          f"fails its own macro alone ({len(args.fault)} faulted), {time.monotonic() - started:.0f} s in all")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
