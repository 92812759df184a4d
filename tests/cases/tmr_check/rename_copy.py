#!/usr/bin/env python3
"""Writes a variant of a kept netlist in which copy_a names its registers as synthesis would name a mapped
cell, so that its bits can only be paired by source line; with --drop one flip-flop of copy_b goes too."""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
drop = "--drop" in sys.argv[3:]
data = json.load(open(source))
modules = data["modules"]
copy_a = next(name for name in modules if name.endswith(".copy_a"))
copy_b = next(name for name in modules if name.endswith(".copy_b"))

netnames = modules[copy_a]["netnames"]
register_bits = {cell["connections"]["Q"][0] for cell in modules[copy_a]["cells"].values() if cell["type"] == "TRELLIS_FF"}
renamed = [name for name, net in netnames.items()
           if not name.startswith("$") and any(bit in register_bits for bit in net["bits"])]
if not renamed:
    sys.exit("rename_copy: no register net in copy_a")
for name in renamed:
    netnames[name + "_LUT4_Z"] = netnames.pop(name)

if drop:
    cells = modules[copy_b]["cells"]
    victim = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
    del cells[victim]

json.dump(data, open(target, "w"))
