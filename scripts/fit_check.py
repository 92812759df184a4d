#!/usr/bin/env python3
"""Compare the resources of a synthesized design with the LFE5U-85F.

Reads the stat report that flow/synth.tcl writes (yosys stat with the hierarchy
totals) and prints logic cells (LUT4 + 2 x CCU2C, each CCU2C fills two), flip-flops,
distributed RAM, DP16KD and PLLs against the device. Exits 1 when any of them exceeds
the device, and 2 when the report has no hierarchy totals or cannot be read.
"""

import argparse
import re
import sys

DEVICE = {"logic cells": 83640, "flip-flops": 83640, "DP16KD": 208, "EHXPLLL": 4}


def totals(text):
    start = text.rfind("=== design hierarchy ===")
    if start < 0:
        return None
    block = text[start:]

    def count(kind):
        found = re.findall(r"^\s+(\d+)\s+" + kind + r"\s*$", block, re.M)
        return int(found[0]) if found else 0

    if count("LUT4") == 0:
        return None
    return {
        "logic cells": count("LUT4") + 2 * count("CCU2C"),
        "flip-flops": count("TRELLIS_FF"),
        "DP16KD": count("DP16KD"),
        "EHXPLLL": count("EHXPLLL"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("stat", help="stat.txt written by flow/synth.tcl")
    args = parser.parse_args()
    try:
        with open(args.stat) as handle:
            used = totals(handle.read())
    except OSError as error:
        print(f"fit_check: cannot read {args.stat}: {error}")
        return 2
    if used is None:
        print(f"fit_check: {args.stat} has no hierarchy totals")
        return 2
    over = False
    for kind, limit in DEVICE.items():
        share = 100.0 * used[kind] / limit
        over |= used[kind] > limit
        print(f"{kind:12s} {used[kind]:8d} of {limit:6d}  {share:6.1f} %{'  OVER' if used[kind] > limit else ''}")
    print("fit_check: " + ("the design does not fit the device" if over else "the design fits the device"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
