#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_wrapper.py : one-instance chip top for the read-backs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="lsa")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Port declarations of the block, up to its first instance
    declarations = []
    with open(options.netlist) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"module {options.module} "):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
                if match:
                    declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
                elif re.match(r"\s*(wire|\S+\s+\S+\s*\()", line):
                    break
    if not declarations:
        sys.exit(f"views_wrapper.py: no ports of {options.module} in {options.netlist}")

    names = [name for _, _, name in declarations]
    lines = [f"module {options.module}_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {options.module} u_{options.module} (\n{connections});", "endmodule", ""]
    with open(options.output + ".part", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(options.output + ".part", options.output)
    print(f"views_wrapper: {len(names)} ports of {options.module} in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
