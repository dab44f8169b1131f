#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_log.py : warnings and errors in a read-back log
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ALARM = re.compile(r"^\s*(\[(WARNING|ERROR)[^\]]*\]|Warning|Error|ERROR|WARNING)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--expect", required=True, help="line that the read-back prints when it ends")
    parser.add_argument("--allow", action="append", default=[], help="message identifier that may appear")
    options = parser.parse_args()

    alarms = []
    finished = False
    allowed = 0
    with open(options.log, errors="replace") as handle:
        for line in handle:
            if line.startswith(options.expect):
                finished = True
            if ALARM.match(line):
                if any(identifier in line for identifier in options.allow):
                    allowed += 1
                else:
                    alarms.append(line.rstrip())

    for line in alarms[:20]:
        print(f"views_log {options.log}: {line}")
    if alarms or not finished:
        reason = f"{len(alarms)} warnings or errors" if alarms else f"no line '{options.expect}'"
        print(f"views_log {options.log}: FAIL, {reason}")
        return 1
    note = f", {allowed} allowed ({', '.join(options.allow)})" if allowed else ""
    print(f"views_log {options.log}: PASS{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
