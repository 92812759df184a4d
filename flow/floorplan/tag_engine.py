# nextpnr-ecp5 pre-place script: tag engine regions around EBR row 46
#
# TAG_ENGINE_PATH is the hierarchical prefix of the engine instance, empty when the
# engine is the top of an out-of-context run (for example "core.tag.engine.").

import os

prefix = os.environ.get("TAG_ENGINE_PATH", "")

# The 32 EBR tiles take columns 31 to 102 either side of the centre spine. The copies
# are strips of 90 columns by 7 rows (about 55 % of their slices) above and below EBR
# row 46, with gaps of two rows or more between them, and the data path lies between
# the EBR row and copy B. Compact blocks of 36 by 20 tiles did not finish routing.
regions = {
    "tag_copy_c": (22, 29, 111, 35),
    "tag_copy_a": (22, 38, 111, 44),
    "tag_ebr": (22, 46, 111, 46),
    "tag_datapath": (22, 47, 111, 50),
    "tag_copy_b": (22, 51, 111, 57),
}

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def home(name, cell):
    local = name[len(prefix):]
    if cell.type == "DP16KD":
        return "tag_ebr"
    if local.startswith(("copy_a.", "copy_b.", "copy_c.")):
        return "tag_" + local.split(".", 1)[0]
    return "tag_datapath"


def neighbours(cell):
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name not in ("FCI", "FCO"):
            continue
        if net.driver.cell is not None:
            yield net.driver.cell
        for user in net.users:
            if user.cell is not None:
                yield user.cell


cells = []
for name, cell in ctx.cells:
    cells.append((name, cell))

placed = {}
for name, cell in cells:
    if name.startswith(prefix) and not name.startswith("$nextpnr"):
        placed[name] = home(name, cell)

# The packer names the cells that it adds to a carry chain after no hierarchy. They
# take the region of the chain, found through the carry nets, so no chain is split.
made_up = [(name, cell) for name, cell in cells if name.startswith("$nextpnr")]
changed = True
while changed:
    changed = False
    for name, cell in made_up:
        if name in placed:
            continue
        found = {placed[other.name] for other in neighbours(cell) if other.name in placed}
        if len(found) == 1:
            placed[name] = found.pop()
            changed = True

# The EBR tiles are placed by hand on row 46, the descriptor nearest the centre, then
# the timer and the free list, because the placer does not spread them along one row.
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        if loc.y == 46 and regions["tag_ebr"][0] <= loc.x <= regions["tag_ebr"][2]:
            sites.append((abs(2 * loc.x - 133), loc.x, bel))
sites.sort()
tables = ("descriptor_table.", "timer_table.", "free_list")
memories = sorted((name for name, cell in cells if placed.get(name) == "tag_ebr"),
                  key=lambda name: ([table in name for table in tables].index(True), name))
if len(memories) > len(sites):
    raise RuntimeError("tag engine floorplan: %d EBR tiles for %d sites" % (len(memories), len(sites)))
for name, (_, _, bel) in zip(memories, sites):
    ctx.cells[name].setAttr("BEL", bel)

counts = dict.fromkeys(regions, 0)
for name, region in placed.items():
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

for name, count in counts.items():
    print("floorplan %s: %d cells" % (name, count))
print("floorplan: %d of %d packer cells left free" % (sum(name not in placed for name, _ in made_up), len(made_up)))
if counts["tag_ebr"] != 32 or min(counts[name] for name in ("tag_copy_a", "tag_copy_b", "tag_copy_c")) == 0:
    raise RuntimeError("tag engine floorplan: cells not found under prefix '%s'" % prefix)
