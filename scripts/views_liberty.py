#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_liberty.py : hand-off model from the nominal and OCV ones
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)


PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)\n    \}$', re.S | re.M)
TIMING = re.compile(r"      timing\(\) \{\n.*?\n      \}", re.S)
CHECK = re.compile(r"timing_type : ((?:setup|hold|recovery|removal)_\w+);")


def checks(body):
    """The check arcs of one pin, by related pin and type."""
    found = {}
    for group in TIMING.finditer(body):
        kind = CHECK.search(group.group(0))
        if kind:
            related = re.search(r'related_pin : "([^"]+)";', group.group(0)).group(1)
            found[(related, kind.group(1))] = group
    return found


def merge(nominal, ocv):
    """The nominal model with the check arcs of the OCV one."""
    ocv_pins = {match.group(1): match for match in PIN.finditer(ocv)}
    pieces = []
    position = 0
    replaced = 0
    for pin in PIN.finditer(nominal):
        own = checks(pin.group(2))
        other = checks(ocv_pins[pin.group(1)].group(2)) if pin.group(1) in ocv_pins else {}
        if set(own) != set(other):
            sys.exit(f"views_liberty.py: pin {pin.group(1)} has checks {sorted(own)} in the nominal model "
                     f"and {sorted(other)} in the OCV one")
        for key, group in sorted(own.items(), key=lambda item: item[1].start()):
            start = pin.start(2) + group.start()
            pieces += [nominal[position:start], other[key].group(0)]
            position = pin.start(2) + group.end()
            replaced += 1
    pieces.append(nominal[position:])
    if len(ocv_pins) != len(list(PIN.finditer(nominal))):
        sys.exit("views_liberty.py: the nominal and OCV models have other pins")
    return "".join(pieces), replaced


def assemble(options):
    """Delays of the nominal model, checks of the OCV one, and the supply ports as pg_pins.

    The chip SDC derates the model's delay arcs by the block's OCV and leaves its checks alone, so the checks
    carry the OCV and the delays none. write_timing_model gives the supply ports as plain inputs.
    """
    text, replaced = merge(read(options.nominal), read(options.ocv))
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    if not voltage:
        sys.exit(f"views_liberty.py: {options.nominal} has no nom_voltage")
    supplies = ((options.power, "primary_power", voltage.group(1)), (options.ground, "primary_ground", "0.0"))
    for name, kind, level in supplies:
        pattern = rf'    pin\("{name}"\) {{\n      direction : input;\n      capacitance : [0-9.]+;\n    }}\n'
        text, count = re.subn(pattern, f'    pg_pin("{name}") {{\n      voltage_name : {name};\n'
                                       f'      pg_type : {kind};\n    }}\n', text)
        if count != 1:
            sys.exit(f"views_liberty.py: {options.nominal} has {count} plain pins {name}, not one")
        text, count = re.subn(r"(\n  voltage_unit\s*:[^\n]*\n)", rf"\1  voltage_map ({name}, {level});\n", text,
                              count=1)
        if count != 1:
            sys.exit(f"views_liberty.py: {options.nominal} has no voltage_unit")
    write(options.output, text)
    print(f"views_liberty: {replaced} checks from the OCV model, {options.power} and {options.ground} as pg_pins "
          f"at {voltage.group(1)} V in {options.output}")


def spoil(options):
    """A copy with the setup of one input later by the given amount, which the comparison must catch."""
    text = read(options.model)
    pin = next((match for match in PIN.finditer(text) if match.group(1) == options.pin), None)
    if not pin:
        sys.exit(f"views_liberty.py: {options.model} has no pin {options.pin}")
    arcs = TIMING.finditer(pin.group(2))
    setup = next((group for group in arcs if "timing_type : setup_rising;" in group.group(0)), None)
    if not setup:
        sys.exit(f"views_liberty.py: pin {options.pin} has no setup arc")
    old = setup.group(0)
    new, count = re.subn(r'(values\(")([-0-9.]+)("\);)',
                         lambda value: f"{value.group(1)}{float(value.group(2)) + options.shift:.5f}{value.group(3)}",
                         old)
    if count != 2:
        sys.exit(f"views_liberty.py: the setup arc of {options.pin} has {count} scalar values, not a rise and a fall")
    start = pin.start(2) + setup.start()
    write(options.output, text[:start] + new + text[start + len(old):])
    print(f"views_liberty: setup of {options.pin} later by {options.shift} ns in {options.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    assemble_parser = commands.add_parser("assemble")
    assemble_parser.add_argument("--nominal", required=True)
    assemble_parser.add_argument("--ocv", required=True)
    assemble_parser.add_argument("--output", required=True)
    assemble_parser.add_argument("--power", default="VDD")
    assemble_parser.add_argument("--ground", default="VSS")
    spoil_parser = commands.add_parser("spoil")
    spoil_parser.add_argument("--model", required=True)
    spoil_parser.add_argument("--output", required=True)
    spoil_parser.add_argument("--pin", required=True)
    spoil_parser.add_argument("--shift", type=float, required=True)
    options = parser.parse_args()
    if options.command == "assemble":
        assemble(options)
    else:
        spoil(options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
