#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_derate.py : late and early copies of the cells and parasitics
# ----------------------------------------------------------------------------

# write_timing_model ignores set_timing_derate. The block's OCV is put into the models' checks instead by
# timing one corner with these copies as its max and min views: cell delays scaled as the SDC derates cells,
# wire resistance as it derates nets, which scales each wire's delay by the same factor.

import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def derate(sdc, side, kind):
    with open(sdc) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    found = []
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["set_timing_derate"] and f"-{side}" in words and f"-{kind}" in words:
            found += [float(word) for word in words if NUMBER.fullmatch(word)]
    if len(found) != 1:
        sys.exit(f"views_derate.py: {sdc} sets {len(found)} {side} {kind} derates, not one")
    return found[0]


def scale(match, factor):
    return NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", match)


def liberty(options, factor):
    with open(options.input) as handle:
        text = handle.read()
    values = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
    pieces = []
    position = 0
    tables = 0
    for group in re.finditer(r"\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{", text):
        table = values.search(text, group.end())
        if not table:
            sys.exit(f"views_derate.py: a delay table in {options.input} has no values")
        pieces += [text[position:table.start(1)], scale(table.group(1), factor)]
        position = table.end(1)
        tables += 1
    pieces.append(text[position:])
    text, renamed = re.subn(r"^(\s*library\s*\(\s*\"?)([^\")]+)", rf"\g<1>\g<2>_{options.side}", "".join(pieces),
                            count=1, flags=re.M)
    if not tables or not renamed:
        sys.exit(f"views_derate.py: {options.input} has no delay table or no library name")
    with open(options.output + ".part", "w") as handle:
        handle.write(text)
    os.replace(options.output + ".part", options.output)
    print(f"views_derate: {tables} delay tables of {os.path.basename(options.input)} scaled by {factor}")


def spef(options, factor):
    section = None
    resistors = 0
    with open(options.input) as source, open(options.output + ".part", "w") as target:
        for line in source:
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES":
                words = line.split()
                if len(words) == 4:
                    words[3] = f"{float(words[3]) * factor:.6g}"
                    line = " ".join(words) + "\n"
                    resistors += 1
            target.write(line)
    if not resistors:
        sys.exit(f"views_derate.py: {options.input} has no resistor")
    os.replace(options.output + ".part", options.output)
    print(f"views_derate: {resistors} resistors of {os.path.basename(options.input)} scaled by {factor}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["liberty", "spef"])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--side", choices=["late", "early"], required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.kind == "liberty":
        liberty(options, derate(options.sdc, options.side, "cell_delay"))
    else:
        spef(options, derate(options.sdc, options.side, "net_delay"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
