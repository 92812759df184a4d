#!/usr/bin/env python3
"""Judge the latency bound of one top-level case from its log.

The case must have run with +latency_apart, which prints the bound's result on a line of its
own. Exits 0 when that line says PASS, 1 when it says FAIL, and 2 when the log, its result line
or its latency line is missing or cannot be parsed.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("log", help="log of the case, as tb/top/run.py writes it")
    parser.add_argument("case", help="name of the case")
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"latency_check: cannot read {args.log}: {error}")
        return 2
    case_line = re.search(r"^CASE (\S+): (PASS|FAIL) ", text, re.M)
    if not case_line or case_line.group(1) != args.case:
        print(f"latency_check: {args.log} has no result line of {args.case}")
        return 2
    lines = re.findall(r"^LATENCY (\S+): (PASS|FAIL) \((.*)\)$", text, re.M)
    if len(lines) != 1 or lines[0][0] != args.case:
        print(f"latency_check: {args.log} has no single latency line of {args.case}")
        return 2
    name, result, detail = lines[0]
    print(f"latency bound of {name}: {result} ({detail})")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
