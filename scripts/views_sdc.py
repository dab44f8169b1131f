#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_sdc.py : run-time SDC copies for the models and probes
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

MODE_FILE = "constraints/lsa_{mode}.sdc"
COMMON_FILE = "constraints/lsa_common.sdc"


def commands(text):
    """Whole commands, with their continuation lines joined."""
    return re.sub(r"\\\n", " ", text).split("\n")


def write(path, lines):
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def model_copy(options):
    """The mode's SDC without driving cells and output loads.

    A driving cell would fix the input slew, and write_timing_model adds an SDC load to every value of the output
    tables, whose axis is the load.
    """
    os.makedirs(options.folder, exist_ok=True)
    with open(COMMON_FILE) as handle:
        common = commands(handle.read())
    kept = common
    for command in ("set_driving_cell", "set_load"):
        before = len(kept)
        kept = [line for line in kept if not line.lstrip().startswith(command)]
        if len(kept) == before:
            sys.exit(f"views_sdc.py: {COMMON_FILE} has no {command} to leave out")
    common_copy = os.path.join(options.folder, "lsa_common.sdc")
    write(common_copy, kept)

    with open(MODE_FILE.format(mode=options.mode)) as handle:
        mode = handle.read()
    if mode.count(COMMON_FILE) != 1:
        sys.exit(f"views_sdc.py: {MODE_FILE.format(mode=options.mode)} does not source {COMMON_FILE} once")
    write(os.path.join(options.folder, f"lsa_{options.mode}.sdc"), mode.replace(COMMON_FILE, common_copy).split("\n"))
    print(f"views_sdc: {len(common) - len(kept)} driving cell and load commands left out of the {options.mode} copy")


def probe(options):
    """The model's constraints with every port delay at 0 from the clock edge and no reference pin.

    The derates and output loads come from the block's own file, because write_sdc merges the derates into one
    line without a type and the model's copy has no load. The model's probe leaves out every object inside the
    block.
    """
    with open(options.effective) as handle:
        lines = commands(handle.read())
    with open(COMMON_FILE) as handle:
        environment = [line.strip() for line in commands(handle.read())
                       if line.strip().startswith(("set_timing_derate", "set_load"))]
    if not any(line.startswith("set_load") for line in environment):
        sys.exit(f"views_sdc.py: {COMMON_FILE} sets no output load")

    output = []
    delays = 0
    for line in lines:
        if re.match(r"set_(input|output)_delay ", line):
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r"^(set_(?:input|output)_delay) [-0-9.e]+ ", r"\1 0.0000 ", line)
            delays += 1
        elif line.startswith(("set_timing_derate", "set_load")):
            continue
        elif options.model and re.search(r"get_pins|get_cells|get_nets|^current_design", line):
            continue
        output.append(line)
    if not delays:
        sys.exit(f"views_sdc.py: {options.effective} sets no port delay")
    write(options.output, output + environment)
    print(f"views_sdc: {delays} port delays set to 0 in {options.output}")


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)
    model_parser = commands_parser.add_parser("model")
    model_parser.add_argument("--mode", required=True)
    model_parser.add_argument("--folder", required=True)
    probe_parser = commands_parser.add_parser("probe")
    probe_parser.add_argument("--effective", required=True)
    probe_parser.add_argument("--output", required=True)
    probe_parser.add_argument("--model", action="store_true")
    options = parser.parse_args()
    if options.command == "model":
        model_copy(options)
    else:
        probe(options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
