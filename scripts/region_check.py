#!/usr/bin/env python3
"""Check that the three copies of every triplicated instance lie in three separate regions.

Reads the routed JSON that nextpnr-ecp5 writes (--write). For each instance with copies
copy_a, copy_b and copy_c, the bounding box of the tiles used by each copy is taken, and
the three boxes must be pairwise disjoint, with at least --gap empty tiles between them in
x or in y. Exits 1 on any overlap, and 2 when the file holds no placed copy at all.
"""

import argparse
import collections
import json
import re
import sys

COPY = re.compile(r"^(.*?)\.?copy_([abc])\.")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def boxes_apart(first, second, gap):
    ax0, ay0, ax1, ay1 = first
    bx0, by0, bx1, by1 = second
    apart_x = bx0 - ax1 > gap or ax0 - bx1 > gap
    apart_y = by0 - ay1 > gap or ay0 - by1 > gap
    return apart_x or apart_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--gap", type=int, default=0, help="empty tiles required between two copies")
    parser.add_argument("--report", help="write the per-instance table to this file")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"region_check: expected one top module, found {len(modules)}")
        return 2
    cells = next(iter(modules.values())).get("cells", {})

    tiles = collections.defaultdict(lambda: collections.defaultdict(set))
    unplaced = 0
    for name, cell in cells.items():
        match = COPY.match(name)
        if not match:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            unplaced += 1
            continue
        position = BEL.match(bel)
        if position is None:
            print(f"region_check: cannot parse bel {bel!r} of {name}")
            return 2
        tiles[match.group(1)][match.group(2)].add((int(position.group(1)), int(position.group(2))))

    if unplaced:
        print(f"region_check: {unplaced} copy cells have no placement")
        return 2
    if not tiles:
        print("region_check: no placed cell of any copy was found")
        return 2

    lines = ["instance\tcopy_a box\tcopy_b box\tcopy_c box\tresult"]
    failures = 0
    for instance in sorted(tiles):
        copies = tiles[instance]
        if set(copies) != {"a", "b", "c"}:
            lines.append(f"{instance}\t\t\t\tmissing copy {sorted({'a', 'b', 'c'} - set(copies))}")
            failures += 1
            continue
        boxes = {}
        for letter, points in copies.items():
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes[letter] = (min(xs), min(ys), max(xs), max(ys))
        separate = all(boxes_apart(boxes[p], boxes[q], args.gap) for p, q in (("a", "b"), ("a", "c"), ("b", "c")))
        failures += not separate
        text = "\t".join("X%d-%d Y%d-%d" % (b[0], b[2], b[1], b[3]) for b in (boxes["a"], boxes["b"], boxes["c"]))
        lines.append(f"{instance or '(top)'}\t{text}\t{'separate' if separate else 'OVERLAP'}")

    summary = f"{len(tiles) - failures} of {len(tiles)} triplicated instances have three separate regions"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n" + summary + "\n")
    for line in lines:
        if not line.endswith("separate"):
            print(line)
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
