#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_without.py : a SPEF file without the listed nets
# ----------------------------------------------------------------------------
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line, hierarchy divided by /")
    options = parser.parse_args()

    # Names are compared without their escapes, which the layout and the file write differently
    with open(options.nets) as handle:
        wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
    divider = "/"
    codes = {}
    dropped = 0
    skipping = False
    with open(options.input) as source, open(options.output, "w") as target:
        for line in source:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                skipping = codes.get(name, name).replace("\\", "").replace(divider, "/") in wanted
                dropped += skipping
            elif line.startswith("*") and not skipping:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    codes[fields[0]] = fields[1]
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if not codes and not dropped and wanted:
        sys.exit(f"spef_without.py: {options.input} has no name map and none of the {len(wanted)} nets")
    print(f"spef_without: {dropped} of {len(wanted)} nets left out of {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
