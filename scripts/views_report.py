#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_report.py : summary of the hand-off views and their checks
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys

LABELS = ["setup", "hold", "clock to output, max", "clock to output, min"]


def worst_of(summary):
    entries = [(label, entry) for label, entry in summary["worst"].items()]
    return max(entries, key=lambda item: abs(item[1]["difference_ns"])) if entries else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--summaries", nargs="+", required=True)
    parser.add_argument("--spoiled", required=True)
    parser.add_argument("--spoiled-log", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    summaries = [json.load(open(path)) for path in options.summaries]
    spoiled = json.load(open(options.spoiled))
    tolerance = summaries[0]["tolerance_ns"]
    digest = hashlib.sha256()
    with open(options.database, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    lines = ["lsa hand-off views", "", f"Database  {options.database}", f"SHA-256   {digest.hexdigest()}", ""]

    # Files
    lines.append("Files")
    for name in sorted(os.listdir(options.views)):
        path = os.path.join(options.views, name)
        if os.path.isfile(path):
            lines.append(f"  {name:<28} {os.path.getsize(path):>12} bytes")
    lines.append("")

    # Read-backs
    lines.append("Read-back")
    for path in options.checks:
        with open(path) as handle:
            for line in handle:
                name, _, verdict = line.rstrip().replace("views_log ", "", 1).partition(": ")
                lines.append(f"  {os.path.basename(name):<34} {verdict}")
    lines.append("")

    # Comparison
    lines.append(f"Port timing of each model against the flat layout, model slack minus flat slack (ps), "
                 f"tolerance {tolerance * 1000:.0f} ps")
    header = f"  {'model':<12} {'checks':>6}" + "".join(f" {label:>22}" for label in LABELS) + "  worst port"
    lines.append(header)
    for summary in summaries:
        row = f"  {summary['name']:<12} {summary['compared']:>6}"
        for label in LABELS:
            entry = summary["worst"].get(label)
            row += f" {entry['difference_ns'] * 1000:>+22.0f}" if entry else f" {'-':>22}"
        label, entry = worst_of(summary)
        row += f"  {entry['port']} ({label}, {entry['clock']})" if entry else ""
        lines.append(row)
    lines.append("")

    lines.append("Worst difference of each bus and check (ps)")
    for summary in summaries:
        worst_buses = sorted(summary["buses"], key=lambda item: -abs(item["difference_ns"]))[:5]
        text = ", ".join(f"{item['bus']} {item['check']} {item['difference_ns'] * 1000:+.0f}" for item in worst_buses)
        lines.append(f"  {summary['name']:<12} {text}")
    lines.append("")

    lines.append("Set aside: inputs that the block bounds with set_max_delay -ignore_clock_latency, for which the")
    lines.append("model gives the recovery arc against the clock pin instead (ns)")
    for summary in summaries:
        for item in summary["set_aside"]:
            flat = "none" if item["flat_ns"] is None else f"{item['flat_ns']:.3f}"
            model = "none" if item["model_ns"] is None else f"{item['model_ns']:.3f}"
            lines.append(f"  {summary['name']:<12} {item['port']:<12} {item['check']} on {item['clock']:<9} "
                         f"flat {flat:>8}  model {model:>8}")
    lines.append("")

    failures = [f"{summary['name']}: {line}" for summary in summaries for line in summary["failures"]]
    lines.append("Beyond tolerance")
    lines += [f"  {line}" for line in failures] or ["  none"]
    lines.append("")

    lines.append(f"Comparison on a spoiled model ({spoiled['name']}), which must fail")
    with open(options.spoiled_log) as handle:
        lines += ["  " + line.rstrip() for line in handle if "beyond" in line or "FAIL" in line or "PASS" in line]
    lines.append("")

    with open(options.output + ".part", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(options.output + ".part", options.output)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
