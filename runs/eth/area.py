#!/usr/bin/env python3
"""Logic cells (LUT4 + 2 x CCU2C), flip-flops and EBR per part of a yosys stat report, copies summed."""

import collections
import re
import sys

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: area.py <stat.txt>")
    text = open(sys.argv[1]).read()
    parts = re.split(r"\n=== (.+?) ===\n", text)
    if len(parts) < 3:
        sys.exit("area.py: no module sections in " + sys.argv[1])
    groups = collections.OrderedDict()
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            continue
        counts = collections.Counter()
        for number, cell in re.findall(r"^\s+(\d+)\s+(\w+)\s*$", body, re.M):
            counts[cell] += int(number)
        part = re.sub(r"copy_[abc]|residue_[abc]", "*", name.split("$")[-1])
        group = groups.setdefault(part, collections.Counter())
        group["copies"] += 1
        for cell in CELLS:
            group[cell] += counts[cell]
    total = collections.Counter()
    print(f"{'part':48s} {'n':>2s} {'cells':>6s} {'LUT4':>6s} {'CCU2C':>6s} {'FF':>6s} {'EBR':>4s}")
    for part, group in groups.items():
        cells = group["LUT4"] + 2 * group["CCU2C"]
        total.update(group)
        print(f"{part:48s} {group['copies']:2d} {cells:6d} {group['LUT4']:6d} {group['CCU2C']:6d} "
              f"{group['TRELLIS_FF']:6d} {group['DP16KD']:4d}")
    cells = total["LUT4"] + 2 * total["CCU2C"]
    print(f"{'total':48s} {'':2s} {cells:6d} {total['LUT4']:6d} {total['CCU2C']:6d} "
          f"{total['TRELLIS_FF']:6d} {total['DP16KD']:4d}")


if __name__ == "__main__":
    main()
