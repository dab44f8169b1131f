#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : chains traced and shifted through in simulation
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

CHAINS        = 8
SHIFT_PERIOD  = 40.0
COMPARE_BITS  = 96
FLOP_MASTER   = re.compile(r"^sg13g2_s?df\w*_\d+$")
LATCH_MASTER  = re.compile(r"^sg13g2_dl\w*_\d+$")
PASS_MASTER   = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
FIRST_STAGE   = re.compile(r"(^|\.)(u_rst_\w+|u_\w*sync)\.stage1(\\?\[\d+\\?\])?(\$|$)")


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


# ============================================================================
# Chain trace (inside openroad -python)
# ============================================================================

def loads_through_buffers(net, seen):
    """Input terminals and output ports reached from a net through non-inverting buffers."""
    terms = []
    ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for term in net.getITerms():
        if term.getIoType() != "INPUT" or term.getSigType() in ("POWER", "GROUND"):
            continue
        inst = term.getInst()
        if PASS_MASTER.match(inst.getMaster().getName()):
            for out in inst.getITerms():
                if out.getIoType() == "OUTPUT" and out.getNet() and out.getNet().getName() not in seen:
                    seen.add(out.getNet().getName())
                    more_terms, more_ports = loads_through_buffers(out.getNet(), seen)
                    terms += more_terms
                    ports += more_ports
        else:
            terms.append(term)
    return terms, ports


def trace(block, chains):
    result = []
    for index in range(chains):
        start = block.findBTerm(f"scan_in[{index}]")
        end_name = f"scan_out[{index}]"
        if start is None or block.findBTerm(end_name) is None or start.getNet() is None:
            return {"error": f"port scan_in[{index}] or {end_name} missing or unconnected"}
        net = start.getNet()
        cells = []
        latches = 0
        visited = set()
        while True:
            terms, ports = loads_through_buffers(net, {net.getName()})
            scan_terms = [t for t in terms if t.getMTerm().getName() == "SCD" and FLOP_MASTER.match(t.getInst().getMaster().getName())]
            latch_terms = [t for t in terms if t.getMTerm().getName() == "D" and LATCH_MASTER.match(t.getInst().getMaster().getName())]
            if end_name in ports and not scan_terms:
                break
            nexts = scan_terms + latch_terms
            if len(nexts) != 1:
                where = cells[-1] if cells else f"scan_in[{index}]"
                return {"error": f"chain {index} breaks after {where}: {len(scan_terms)} scan inputs and "
                                 f"{len(latch_terms)} lockup latches follow, {end_name} {'reached' if end_name in ports else 'not reached'}"}
            inst = nexts[0].getInst()
            if inst.getName() in visited:
                return {"error": f"chain {index} loops at {inst.getName()}"}
            visited.add(inst.getName())
            if nexts[0].getMTerm().getName() == "SCD":
                cells.append(inst.getName())
            else:
                latches += 1
            outputs = [t for t in inst.getITerms() if t.getIoType() == "OUTPUT" and t.getMTerm().getName() == "Q"]
            if not outputs or outputs[0].getNet() is None:
                return {"error": f"chain {index}: {inst.getName()} has no Q net"}
            net = outputs[0].getNet()
        result.append({"index": index, "flops": cells, "latches": latches})
    scan_flops = sum(1 for i in block.getInsts()
                     if FLOP_MASTER.match(i.getMaster().getName()) and i.findITerm("SCD") is not None)
    return {"chains": result, "scan_flops": scan_flops}


def trace_main(args):
    import odb
    if args.odb:
        database = odb.dbDatabase.create()
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock() if database.getChip() else None
    else:
        from openroad import Design, Tech
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
        tech = Tech()
        tech.readLef(str(platform / "lef/sg13g2_tech.lef"))
        tech.readLef(str(platform / "lef/sg13g2_stdcell.lef"))
        tech.readLef(str(platform / "lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"))
        design = Design(tech)
        design.readVerilog(args.netlist)
        design.link("lsa")
        block = design.getBlock()
    data = trace(block, CHAINS) if block else {"error": "no block"}
    Path(args.trace).write_text(json.dumps(data))


# ============================================================================
# Shift simulation
# ============================================================================

def testbench(lengths, path):
    cycles = max(lengths) + COMPARE_BITS + 4
    text = f"""// ----------------------------------------------------------------------------
// {path.name} : scan shift testbench, written by scan_shift.py
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = {CHAINS};
  localparam int CYCLES  = {cycles};
  localparam int COMPARE = {COMPARE_BITS};

  logic clk_core = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0] state [CHAINS];
  int          length [CHAINS];

  lsa dut (
    .clk_core(clk_core), .rst_core_n(1'b1), .hclk(1'b0), .hresetn(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr(12'h0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0), .ahb_hready(1'b1), .ahb_hrdata(), .ahb_hreadyout(), .ahb_hresp(),
    .disp_valid(1'b0), .disp_data(32'h0), .disp_ready(),
    .pix_valid(1'b0), .pix_data(20'h0), .pix_sof(1'b0), .pix_sol(1'b0), .pix_ready(),
    .cgm_valid(), .cgm_data(), .cgm_sop(), .cgm_ready(1'b0),
    .raw_in_valid(1'b0), .raw_in_data(128'h0), .raw_out_valid(), .raw_out_data(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #({SHIFT_PERIOD / 2}) clk_core = ~clk_core;

  initial begin
    int exact;
    int early;
    int late;
    int unknown;
{chr(10).join(f"    length[{i}] = {n};" for i, n in enumerate(lengths))}
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    scan_in = 8'h00;

    // Drive after each rising edge, sample at the falling edge before the next
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk_core);
      #({SHIFT_PERIOD / 4});
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
        sent[chain][cycle] = state[chain][0];
      end
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end

    // A chain of length L shows the bit sent in cycle c in cycle c + L
    for (int chain = 0; chain < CHAINS; chain++) begin
      exact = 0;
      early = 0;
      late = 0;
      unknown = 0;
      for (int bit_index = 0; bit_index < COMPARE; bit_index++) begin
        if (seen[chain][bit_index + length[chain]] === sent[chain][bit_index])
          exact++;
        if (seen[chain][bit_index + length[chain] - 1] === sent[chain][bit_index])
          early++;
        if (seen[chain][bit_index + length[chain] + 1] === sent[chain][bit_index])
          late++;
        if (seen[chain][bit_index + length[chain]] !== 1'b0 && seen[chain][bit_index + length[chain]] !== 1'b1)
          unknown++;
      end
      $display("SHIFT chain %0d length %0d matches %0d early %0d late %0d unknown %0d",
               chain, length[chain], exact, early, late, unknown);
    end
    $finish;
  end

endmodule
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--trace", help=argparse.SUPPRESS)
    parser.add_argument("--build", default="build/checks/scan")
    args = parser.parse_args()
    if args.trace:
        trace_main(args)
        return

    from bench_sim import ROOT, SimError, cell_models, netlist_from_odb, run
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    source_path = Path(args.odb or args.netlist)
    if not source_path.exists():
        fail(f"no input {source_path}")

    # Chains
    chain_file = build / "chains.json"
    chain_file.unlink(missing_ok=True)
    option = ["--odb", str(source_path.resolve())] if args.odb else ["--netlist", str(source_path.resolve())]
    try:
        code = run(["openroad", "-python", "-exit", "-no_splash", Path(__file__).resolve()] + option +
                   ["--trace", chain_file], build / "trace.log", 600)
    except SimError as error:
        fail(str(error))
    if code != 0 or not chain_file.exists():
        fail(f"chain trace did not finish (log {build / 'trace.log'})")
    data = json.loads(chain_file.read_text())
    if "error" in data:
        fail(data["error"])
    chains = data["chains"]
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan_shift: {'database' if args.odb else 'netlist'} {source_path}")
    for chain in chains:
        print(f"scan_shift: chain {chain['index']} length {len(chain['flops']):5d}, lockup latches {chain['latches']}, "
              f"last {chain['flops'][-1] if chain['flops'] else '-'}")
    in_chains = sum(lengths)
    print(f"scan_shift: scan flops {data['scan_flops']}, on chains {in_chains}, outside {data['scan_flops'] - in_chains}")

    # Simulation
    try:
        netlist = netlist_from_odb(source_path, build / "lsa.v") if args.odb else source_path.resolve()
        bench = build / "scan_shift_tb.sv"
        testbench(lengths, bench)
        files = cell_models(build) + [netlist, bench]
        binary = build / "scan_shift.vvp"
        binary.unlink(missing_ok=True)
        code = run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary] + files,
                   build / "compile.log", 600)
        if code != 0 or not binary.exists():
            fail(f"iverilog failed (log {build / 'compile.log'})")
        code = run(["vvp", "-n", binary], build / "run.log", 1800)
    except SimError as error:
        fail(str(error))
    results = re.findall(r"^SHIFT chain (\d+) length (\d+) matches (\d+) early (\d+) late (\d+) unknown (\d+)\s*$",
                         (build / "run.log").read_text(errors="replace"), re.M)
    if code != 0 or len(results) != CHAINS:
        fail(f"shift simulation gave {len(results)} of {CHAINS} chain results (log {build / 'run.log'})")

    # Verdicts
    verdict = True
    for chain, length, matches, early, late, unknown in results:
        good = int(matches) == COMPARE_BITS and int(early) < COMPARE_BITS and int(late) < COMPARE_BITS and int(unknown) == 0
        verdict = verdict and good
        print(f"scan_shift: {'PASS' if good else 'FAIL'} chain {chain} shifts {matches} of {COMPARE_BITS} bits "
              f"after exactly {length} cycles (one early {early}, one late {late}, unknown {unknown})")
    spread = max(lengths) - min(lengths)
    balanced = spread <= 1 and min(lengths) > 0
    print(f"scan_shift: {'PASS' if balanced else 'FAIL'} chain lengths {min(lengths)} to {max(lengths)}, spread {spread} (limit 1)")
    last_first = [chain["flops"][-1] for chain in chains if chain["flops"] and FIRST_STAGE.search(chain["flops"][-1])]
    print(f"scan_shift: {'PASS' if not last_first else 'FAIL'} chains ending on a synchroniser's first stage: "
          f"{len(last_first)}{' (' + ', '.join(last_first) + ')' if last_first else ''}")
    verdict = verdict and balanced and not last_first
    print(f"scan_shift: {'PASS' if verdict else 'FAIL'} {CHAINS} chains, {in_chains} flops")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
