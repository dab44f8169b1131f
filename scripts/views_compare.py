#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_compare.py : port timing of a model against the flat layout
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output, max",
    ("output", "min"): "clock to output, min",
}


def read_slacks(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"views_compare.py: {path} has no port")
    found = {}
    for row in rows:
        if row["slack_ns"] == "none":
            continue
        found[(row["port"], row["check"], row["clock"])] = (row["direction"], float(row["slack_ns"]))
    return found, {row["port"] for row in rows}


def bounded_inputs(path):
    """Inputs that the block bounds with set_max_delay -ignore_clock_latency, with the clock it names if any."""
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    found = []
    for line in text.split("\n"):
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            port = re.search(r"-from \[get_ports \{?([^}\]]+)\}?\]", line)
            clock = re.search(r"-to \[get_clocks \{?([^}\]]+)\}?\]", line)
            if port:
                found.append((port.group(1).strip(), clock.group(1).strip() if clock else None))
    return found


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(options):
    flat, flat_ports = read_slacks(options.flat)
    model, model_ports = read_slacks(options.model)
    bounded = bounded_inputs(options.effective)

    failures = []
    set_aside = []
    if flat_ports != model_ports:
        failures.append(f"ports differ: {sorted(flat_ports ^ model_ports)[:8]}")

    worst = {}
    buses = {}
    for key in sorted(set(flat) | set(model)):
        port, check, clock = key
        if check == "max" and any(port == name and target in (None, clock) for name, target in bounded):
            set_aside.append({"port": port, "check": check, "clock": clock,
                              "flat_ns": flat.get(key, (None, None))[1], "model_ns": model.get(key, (None, None))[1]})
            continue
        if key not in flat or key not in model:
            side = "flat layout" if key in flat else "model"
            failures.append(f"{port} {check} on {clock}: timed in the {side} only")
            continue
        direction, flat_slack = flat[key]
        difference = model[key][1] - flat_slack
        label = CHECKS[(direction, check)]
        entry = {"port": port, "clock": clock, "difference_ns": round(difference, 4),
                 "flat_ns": flat_slack, "model_ns": model[key][1]}
        if label not in worst or abs(difference) > abs(worst[label]["difference_ns"]):
            worst[label] = entry
        group = (label, bus(port))
        if group not in buses or abs(difference) > abs(buses[group]["difference_ns"]):
            buses[group] = entry
        if abs(difference) > options.tolerance:
            failures.append(f"{port} {label} on {clock}: model {model[key][1]:.4f} ns against flat {flat_slack:.4f} "
                            f"ns, {difference * 1000:+.0f} ps")

    summary = {
        "name": options.name,
        "tolerance_ns": options.tolerance,
        "compared": sum(1 for key in set(flat) & set(model)),
        "worst": worst,
        "buses": [{"check": label, "bus": name, **entry} for (label, name), entry in sorted(buses.items())],
        "set_aside": set_aside,
        "failures": failures,
    }
    with open(options.summary + ".part", "w") as handle:
        json.dump(summary, handle, indent=1)
    os.replace(options.summary + ".part", options.summary)

    for label, entry in worst.items():
        print(f"views_compare {options.name}: worst {label} {entry['difference_ns'] * 1000:+.0f} ps at "
              f"{entry['port']} ({entry['clock']})")
    for line in failures:
        print(f"views_compare {options.name}: beyond {options.tolerance * 1000:.0f} ps: {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"views_compare {options.name}: {verdict}, {summary['compared']} port checks, {len(failures)} beyond "
          f"tolerance, {len(set_aside)} set aside")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--effective", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--summary", required=True)
    return compare(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
