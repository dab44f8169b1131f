#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_rules.py : corner extraction rules for the hand-off views
# ----------------------------------------------------------------------------

# The kit's calibrated OpenRCX rules exist for the nominal corner only. Its minimum, nominal and maximum rules
# come from another extractor and give about three times the calibrated capacitance, so they serve only for
# their spread: each table of the calibrated rules is scaled by the ratio of the corner's table to the nominal
# one of that other set, capacitance and resistance apart.

import argparse
import os
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def numbers(line):
    try:
        values = [float(word) for word in line.split()]
    except ValueError:
        return None
    return values if len(values) == 4 else None


def tables(lines):
    """Line ranges of the DIST tables, with the kind of section that holds each."""
    found = []
    kind = None
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            kind = words[2]
        elif words[:2] == ["DIST", "count"]:
            start = index + 1
        elif words[:2] == ["END", "DIST"]:
            found.append((kind, start, index))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--calibrated", required=True)
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    calibrated = read_lines(options.calibrated)
    nominal = read_lines(options.nominal)
    corner = read_lines(options.corner)
    layout = tables(calibrated)
    if not layout or layout != tables(nominal) or layout != tables(corner):
        sys.exit("views_rules.py: the rule files differ in their tables")

    capacitance_ratios = []
    resistance_ratios = []
    for kind, start, end in layout:
        base = [numbers(line) for line in nominal[start:end]]
        spread = [numbers(line) for line in corner[start:end]]
        own = [numbers(line) for line in calibrated[start:end]]
        if None in base or None in spread or None in own:
            sys.exit(f"views_rules.py: table at line {start} has a row that is not four numbers")

        # Columns: distance, coupling and fringe capacitance, resistance. A resistance table has a second
        # distance where the others have coupling.
        geometry = 2 if kind == "RESOVER" else 1
        for row, (left, right) in enumerate(zip(base, spread)):
            if left[:geometry] != right[:geometry]:
                sys.exit(f"views_rules.py: line {start + row + 1} has other distances in the corner's rules")
        capacitance_base = sum(sum(row[geometry:3]) for row in base)
        resistance_base = sum(row[3] for row in base)
        capacitance = sum(sum(row[geometry:3]) for row in spread) / capacitance_base if capacitance_base else 1.0
        resistance = sum(row[3] for row in spread) / resistance_base if resistance_base else 1.0
        if capacitance_base:
            capacitance_ratios.append(capacitance)
        if resistance_base:
            resistance_ratios.append(resistance)

        for row, values in enumerate(own):
            scaled = (values[:geometry] + [value * capacitance for value in values[geometry:3]]
                      + [values[3] * resistance])
            calibrated[start + row] = " ".join(f"{value:.6g}" for value in scaled)

    with open(options.output + ".part", "w") as handle:
        handle.write("\n".join(calibrated))
    os.replace(options.output + ".part", options.output)
    print(f"views_rules: {len(layout)} tables scaled, capacitance x{min(capacitance_ratios):.3f} to "
          f"x{max(capacitance_ratios):.3f}, resistance x{min(resistance_ratios):.3f} to x{max(resistance_ratios):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
