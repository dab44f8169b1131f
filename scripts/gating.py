#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gating.py : clock gating share of the flops outside lsa_raw
# ----------------------------------------------------------------------------

# Run as: openroad -python -exit -no_splash scripts/gating.py --odb DATABASE

import argparse
import re
import sys

LIMIT_PCT   = 90.0
RAW_FLOPS   = 2 * 129
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
FLOP_MASTER = re.compile(r"^sg13g2_s?df\w*_\d+$")
PASS_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")


def fail(text):
    print(f"gating: FAIL {text}")
    sys.exit(1)


def signal_terms(inst):
    inputs = [t for t in inst.getITerms() if t.getIoType() == "INPUT" and t.getSigType() not in ("POWER", "GROUND")]
    outputs = [t for t in inst.getITerms() if t.getIoType() == "OUTPUT"]
    return inputs, outputs


def driver(net):
    """The instance terminal or block terminal that drives a net, or None."""
    if net is None:
        return None
    for term in net.getITerms():
        if term.getIoType() == "OUTPUT":
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def trace_back(net, stop):
    """Follow a net back through buffers and inverters to the first driver for which stop() holds."""
    for _ in range(200):
        term = driver(net)
        if term is None:
            return ("open", net.getName() if net else "unconnected")
        if not hasattr(term, "getInst"):
            return ("port", term.getName())
        inst = term.getInst()
        master = inst.getMaster().getName()
        if stop(master) or not PASS_MASTER.match(master):
            return ("cell", inst)
        inputs, _ = signal_terms(inst)
        if len(inputs) != 1:
            return ("cell", inst)
        net = inputs[0].getNet()
    return ("loop", net.getName())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    import odb
    import os
    if not os.path.exists(args.odb):
        fail(f"no database {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        fail(f"{args.odb} holds no block")
    block = database.getChip().getBlock()

    # Flops and gates
    flops = [i for i in block.getInsts() if FLOP_MASTER.match(i.getMaster().getName())]
    gates = [i for i in block.getInsts() if GATE_MASTER.match(i.getMaster().getName())]
    if not flops or not gates:
        fail(f"{len(flops)} flops and {len(gates)} clock gates found")

    # Pass-through flops: the stage fed from raw_in_* and the stage behind it
    def d_source(flop):
        term = flop.findITerm("D")
        if term is None or term.getNet() is None:
            return ("open", flop.getName())
        return trace_back(term.getNet(), lambda master: False)

    first_stage = set()
    for flop in flops:
        kind, source = d_source(flop)
        if kind == "port" and source.startswith("raw_in_"):
            first_stage.add(flop.getName())
    second_stage = set()
    for flop in flops:
        kind, source = d_source(flop)
        if kind == "cell" and source.getName() in first_stage:
            second_stage.add(flop.getName())
    raw = first_stage | second_stage
    if len(first_stage) != RAW_FLOPS // 2 or len(second_stage) != RAW_FLOPS // 2:
        fail(f"lsa_raw not found: {len(first_stage)} first-stage and {len(second_stage)} second-stage flops, "
             f"expected {RAW_FLOPS // 2} each")

    # Gate levels: a stage gate is clocked from another gate, a unit gate from the root
    is_gate = lambda master: bool(GATE_MASTER.match(master))
    gate_parent = {}
    for gate in gates:
        term = gate.findITerm("CLK")
        kind, source = trace_back(term.getNet(), is_gate) if term and term.getNet() else ("open", gate.getName())
        gate_parent[gate.getName()] = source.getName() if kind == "cell" and is_gate(source.getMaster().getName()) else None
    stage_gates = {name for name, parent in gate_parent.items() if parent is not None}
    unit_gates = {parent for parent in gate_parent.values() if parent is not None}

    # Flops behind a gate
    outside = 0
    gated = 0
    behind_stage = 0
    behind_unit_only = 0
    roots = {}
    for flop in flops:
        if flop.getName() in raw:
            continue
        outside += 1
        term = flop.findITerm("CLK")
        if term is None or term.getNet() is None:
            fail(f"flop {flop.getName()} has no clock net")
        kind, source = trace_back(term.getNet(), is_gate)
        if kind == "cell" and is_gate(source.getMaster().getName()):
            gated += 1
            if source.getName() in stage_gates:
                behind_stage += 1
            else:
                behind_unit_only += 1
        else:
            name = source if isinstance(source, str) else f"{source.getName()} ({source.getMaster().getName()})"
            roots[name] = roots.get(name, 0) + 1

    share = 100.0 * gated / outside
    print(f"gating: database {args.odb}")
    print(f"gating: flops {len(flops)}, in lsa_raw {len(raw)}, outside {outside}")
    print(f"gating: clock gates {len(gates)}, unit level with stage gates below {len(unit_gates)}, stage level {len(stage_gates)}")
    print(f"gating: flops behind a stage gate {behind_stage}, behind a unit or root gate alone {behind_unit_only}")
    for name, count in sorted(roots.items(), key=lambda item: -item[1]):
        print(f"gating: ungated {count:6d} from {name}")
    both = bool(unit_gates and stage_gates and behind_stage)
    verdict = share >= LIMIT_PCT and both
    levels = "gates at unit and stage level" if both else "no flop behind a stage gate under a unit gate"
    print(f"gating: {'PASS' if verdict else 'FAIL'} gated share {share:.2f}% (limit {LIMIT_PCT:.0f}%), "
          f"{gated} of {outside} flops outside lsa_raw, {levels}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
