#!/usr/bin/env python3
"""Check in a packed nextpnr-ecp5 netlist that every pin uses the I/O cell the design intends."""

import argparse
import json
import re
import sys

# pin name pattern, cell type, required parameters, required connected ports
RULES = [
    (r"lvds_data_p\[\d+\]", "IOLOGIC", {"IDDRXN.MODE": "IDDRX2"}, ("MOVE", "DIRECTION", "LOADN")),
    (r"lvds_(credit|clk)_p\[\d+\]", "IOLOGIC", {"ODDRXN.MODE": "ODDRX2"}, ()),
    (r"rgmii_(rxc|txc|rx_ctl|tx_ctl|rxd|txd).*", "IOLOGIC", {"MODE": "IDDRX1_ODDRX1"}, ()),
    (r"sram_dq\[\d+\]", "SIOLOGIC", {"MODE": "IREG_OREG"}, ()),
    (r"sram_clk", "SIOLOGIC", {"MODE": "IDDRX1_ODDRX1"}, ()),
]
NO_REGISTER = r"sram_(addr\[\d+\]|cen_n|ce_n|we_n|adv_ld|oe_n)"
EXEMPT = {"rgmii_rxc"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("packed", help="JSON written by nextpnr --pack-only --write")
    args = parser.parse_args()

    with open(args.packed) as f:
        design = json.load(f)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print("check_io_cells: expected one module, found %d" % len(modules), file=sys.stderr)
        return 1
    cells = next(iter(modules.values()))["cells"]

    pins = {name[:-len("$tr_io")]: cell for name, cell in cells.items()
            if cell["type"] == "TRELLIS_IO" and name.endswith("$tr_io")}
    if not pins:
        print("check_io_cells: no I/O buffers in %s" % args.packed, file=sys.stderr)
        return 1

    errors = []
    checked = 0
    for pin in sorted(pins):
        io_logic = cells.get(pin + "$tr_io$IOL")
        if re.fullmatch(NO_REGISTER, pin):
            checked += 1
            if io_logic is not None:
                errors.append("%s must be driven by its voter, found %s" % (pin, io_logic["type"]))
            continue
        for pattern, cell_type, parameters, ports in RULES:
            if not re.fullmatch(pattern, pin):
                continue
            checked += 1
            if re.sub(r"\[\d+\]$", "", pin) in EXEMPT:
                break
            if io_logic is None:
                errors.append("%s has no %s" % (pin, cell_type))
                break
            if io_logic["type"] != cell_type:
                errors.append("%s uses %s, expected %s" % (pin, io_logic["type"], cell_type))
            for key, value in parameters.items():
                if io_logic["parameters"].get(key, "").strip() != value:
                    errors.append("%s: %s is %s, expected %s"
                                  % (pin, key, io_logic["parameters"].get(key), value))
            for port in ports:
                if not io_logic["connections"].get(port):
                    errors.append("%s: %s of the input delay is not connected" % (pin, port))
            break

    for error in errors:
        print("check_io_cells: %s" % error, file=sys.stderr)
    if checked == 0:
        print("check_io_cells: no pin matched a rule", file=sys.stderr)
        return 1
    print("check_io_cells: %d of %d pins checked, %d problems" % (checked, len(pins), len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
