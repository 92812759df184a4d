#!/usr/bin/env python3
"""Pin plan of the readout NIC from the Trellis device database."""

import argparse
import copy
import json
import os
import re
import sys
from collections import Counter, OrderedDict

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
DEFAULT_DB = "/usr/local/share/trellis/database"

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF_PATH = os.path.join(REPO, "constraints", "nic.lpf")
DOC_PATH = os.path.join(REPO, "doc", "spec", "pins_clocks.rst")

LPF_BEGIN = "# begin pins"
LPF_END = "# end pins"
DOC_BEGIN = ".. begin pins"
DOC_END = ".. end pins"

LEFT_BANKS = (7, 6)
RIGHT_BANKS = (2, 3)
TOP_BANKS = (0, 1)

# pins used per side, from the architecture's pin and bank table
PLANNED_USE = {"left": 58, "right": 52, "top": 98}

VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

IO_ATTRIBUTES = {
    ("LVDS", "in"): "DIFFRESISTOR=100",
    ("LVDS", "out"): "",
    ("LVCMOS25", "in"): "PULLMODE=NONE",
    ("LVCMOS25", "out"): "SLEWRATE=FAST",
    ("LVCMOS25", "inout"): "SLEWRATE=SLOW PULLMODE=UP",
    ("LVCMOS33", "in"): "PULLMODE=NONE",
    ("LVCMOS33", "out"): "DRIVE=8 SLEWRATE=FAST",
    ("LVCMOS33", "inout"): "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE",
}


class PlanError(Exception):
    pass


# device database

class Device:
    def __init__(self, db_root):
        family = os.path.join(db_root, "ECP5")
        device_dir = os.path.join(family, DEVICE)
        for name in ("iodb.json", "tilegrid.json"):
            if not os.path.isfile(os.path.join(device_dir, name)):
                raise PlanError("missing Trellis database file %s" % os.path.join(device_dir, name))
        with open(os.path.join(device_dir, "iodb.json")) as f:
            iodb = json.load(f)
        with open(os.path.join(device_dir, "tilegrid.json")) as f:
            tilegrid = json.load(f)
        if PACKAGE not in iodb["packages"]:
            raise PlanError("package %s not in iodb.json" % PACKAGE)

        meta = {(p["col"], p["row"], p["pio"]): p for p in iodb["pio_metadata"]}
        self.max_col = max(p["col"] for p in iodb["pio_metadata"])
        self.max_row = max(p["row"] for p in iodb["pio_metadata"])

        tiles = {}
        for name, tile in tilegrid.items():
            match = re.match(r".*_R(\d+)C(\d+):", name)
            if match:
                tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(tile["type"])

        lvds_out_types = self._lvds_output_enums(os.path.join(family, "tiledata"))

        self.pins = OrderedDict()
        for ball, loc in sorted(iodb["packages"][PACKAGE].items()):
            key = (loc["col"], loc["row"], loc["pio"])
            if key not in meta:
                raise PlanError("ball %s has no PIO metadata" % ball)
            info = meta[key]
            self.pins[ball] = {
                "ball": ball,
                "col": loc["col"],
                "row": loc["row"],
                "pio": loc["pio"],
                "bank": info["bank"],
                "function": info.get("function", ""),
                "side": self._side(loc["col"], loc["row"]),
            }
        self.by_site = {(p["col"], p["row"], p["pio"]): b for b, p in self.pins.items()}

        for ball, pin in self.pins.items():
            near = []
            for k in range(3):
                near += tiles.get((pin["row"] + k, pin["col"]), [])
                near += tiles.get((pin["row"], pin["col"] + k), [])
            enum = "PIO%s.BASE_TYPE" % pin["pio"]
            pin["lvds_out"] = any(enum in lvds_out_types.get(t, ()) for t in near)
            pin["complement"] = None
            if pin["pio"] in "AC":
                partner = chr(ord(pin["pio"]) + 1)
                pin["complement"] = self.by_site.get((pin["col"], pin["row"], partner))

    @staticmethod
    def _lvds_output_enums(tiledata):
        # tile type -> PIO enums that offer OUTPUT_LVDS as a base type
        found = {}
        if not os.path.isdir(tiledata):
            raise PlanError("missing Trellis tile data %s" % tiledata)
        for tile_type in os.listdir(tiledata):
            if not tile_type.startswith(("PIC", "PIO")):
                continue
            path = os.path.join(tiledata, tile_type, "bits.db")
            if not os.path.isfile(path):
                continue
            enum = None
            with open(path) as f:
                for line in f:
                    if line.startswith(".config_enum"):
                        enum = line.split()[1]
                    elif not line.strip():
                        enum = None
                    elif enum and line.split()[0] == "OUTPUT_LVDS":
                        found.setdefault(tile_type, set()).add(enum)
        if not found:
            raise PlanError("no tile in %s offers OUTPUT_LVDS" % tiledata)
        return found

    def _side(self, col, row):
        if col == 0:
            return "left"
        if col == self.max_col:
            return "right"
        if row == 0:
            return "top"
        return "bottom"

    def bank_pins(self, bank):
        return [b for b, p in self.pins.items() if p["bank"] == bank]

    def pic_rows(self, bank):
        return sorted({self.pins[b]["row"] for b in self.bank_pins(bank)})

    def site(self, bank, row, pio):
        col = 0 if bank in LEFT_BANKS else self.max_col
        return self.by_site.get((col, row, pio))


# plan

def signal(name, direction, io_type, group, clock=None):
    return {"name": name, "dir": direction, "io": io_type, "group": group, "clock": clock}


def link_signals(link):
    group = "link %d" % link
    return [
        signal("lvds_data_p[%d]" % link, "in", "LVDS", group),
        signal("lvds_credit_p[%d]" % link, "out", "LVDS", group),
        signal("lvds_clk_p[%d]" % link, "out", "LVDS", group),
    ]


def port_signals(port):
    group = "port %d" % port
    rx = [signal("rgmii_rxc[%d]" % port, "in", "LVCMOS25", group, clock=125.0),
          signal("rgmii_rx_ctl[%d]" % port, "in", "LVCMOS25", group)]
    rx += [signal("rgmii_rxd[%d]" % (4 * port + i), "in", "LVCMOS25", group) for i in range(4)]
    tx = [signal("rgmii_txc[%d]" % port, "out", "LVCMOS25", group),
          signal("rgmii_tx_ctl[%d]" % port, "out", "LVCMOS25", group)]
    tx += [signal("rgmii_txd[%d]" % (4 * port + i), "out", "LVCMOS25", group) for i in range(4)]
    return rx, tx


class Planner:
    def __init__(self, device):
        self.dev = device
        self.used = set()
        self.plan = OrderedDict()

    def take(self, sig, ball):
        if ball is None:
            raise PlanError("no pin left for %s" % sig["name"])
        entry = dict(sig)
        entry["ball"] = ball
        entry["n_ball"] = None
        self.used.add(ball)
        if sig["io"] == "LVDS":
            entry["n_ball"] = self.dev.pins[ball]["complement"]
            self.used.add(entry["n_ball"])
        self.plan[sig["name"]] = entry

    def free(self, ball):
        return ball is not None and ball not in self.used

    def lvds_rows(self, bank, count):
        rows = []
        for row in self.dev.pic_rows(bank):
            a = self.dev.site(bank, row, "A")
            b = self.dev.site(bank, row, "B")
            if self.free(a) and self.free(b) and self.dev.pins[a]["lvds_out"]:
                rows.append(row)
            if len(rows) == count:
                return rows
        raise PlanError("bank %d has fewer than %d free true-LVDS pairs" % (bank, count))

    def place_links(self, bank, links):
        rows = self.lvds_rows(bank, 3 * len(links))
        for index, link in enumerate(links):
            for lane, sig in enumerate(link_signals(link)):
                self.take(sig, self.dev.site(bank, rows[3 * index + lane], "A"))

    def place_port(self, bank, port):
        # the receive clock takes the bank's PCLKT..._0 input, the rest of the port fills the nearest PICs
        clock_pin = [b for b in self.dev.bank_pins(bank)
                     if self.dev.pins[b]["function"] == "PCLKT%d_0" % bank]
        if len(clock_pin) != 1:
            raise PlanError("bank %d has no single PCLKT%d_0 pin" % (bank, bank))
        rx, tx = port_signals(port)
        self.take(rx[0], clock_pin[0])
        clock_row = self.dev.pins[clock_pin[0]]["row"]
        rows = sorted(self.dev.pic_rows(bank), key=lambda r: (abs(r - clock_row), r))
        candidates = []
        for row in rows:
            for pio in "CDAB":
                ball = self.dev.site(bank, row, pio)
                if self.free(ball):
                    candidates.append(ball)
        for sig, ball in zip(rx[1:] + tx, candidates):
            self.take(sig, ball)
        if len(candidates) < len(rx) - 1 + len(tx):
            raise PlanError("bank %d cannot hold port %d" % (bank, port))

    def place_singles(self, bank, signals):
        for sig in signals:
            ball = None
            for row in self.dev.pic_rows(bank):
                for pio in "ABCD":
                    candidate = self.dev.site(bank, row, pio)
                    if self.free(candidate):
                        ball = candidate
                        break
                if ball:
                    break
            self.take(sig, ball)

    def place_oscillator(self):
        inputs = [b for b, p in self.dev.pins.items()
                  if p["side"] == "left" and p["bank"] == LEFT_BANKS[0]
                  and re.fullmatch(r"[UL]LC_GPLL0T_IN", p["function"])]
        if len(inputs) != 1:
            raise PlanError("expected one PLL input pin in bank %d" % LEFT_BANKS[0])
        self.take(signal("osc_25m", "in", "LVCMOS25", "clock and reset", clock=25.0), inputs[0])

    def place_sram(self):
        balls = [b for b, p in self.dev.pins.items() if p["bank"] in TOP_BANKS]
        balls.sort(key=lambda b: (self.dev.pins[b]["col"], self.dev.pins[b]["pio"]))
        group = "SRAM"
        order = [signal("sram_dq[%d]" % i, "inout", "LVCMOS33", group) for i in range(36)]
        order += [signal("sram_addr[%d]" % i, "out", "LVCMOS33", group) for i in range(20)]
        order += [signal(n, "out", "LVCMOS33", group)
                  for n in ("sram_clk", "sram_cen_n", "sram_ce_n", "sram_we_n", "sram_adv_ld", "sram_oe_n")]
        order += [signal("sram_dq[%d]" % i, "inout", "LVCMOS33", group) for i in range(36, 72)]
        if len(order) > len(balls):
            raise PlanError("top banks hold %d pins, SRAM needs %d" % (len(balls), len(order)))
        for sig, ball in zip(order, balls):
            self.take(sig, ball)


def build_plan(device):
    planner = Planner(device)
    planner.place_oscillator()

    # left side
    planner.place_links(7, [0, 1])
    planner.place_port(7, 0)
    planner.place_port(6, 1)
    planner.place_links(6, [2, 3])
    planner.place_singles(6, [
        signal("rst_n", "in", "LVCMOS25", "clock and reset"),
        signal("spi_sck", "in", "LVCMOS25", "SPI"),
        signal("spi_cs_n", "in", "LVCMOS25", "SPI"),
        signal("spi_mosi", "in", "LVCMOS25", "SPI"),
        signal("spi_miso", "out", "LVCMOS25", "SPI"),
        signal("mdc[0]", "out", "LVCMOS25", "management"),
        signal("mdio[0]", "inout", "LVCMOS25", "management"),
        signal("phy_rst_n[0]", "out", "LVCMOS25", "management"),
        signal("phy_rst_n[1]", "out", "LVCMOS25", "management"),
    ])

    # right side
    planner.place_links(2, [4, 5])
    planner.place_port(2, 2)
    planner.place_port(3, 3)
    planner.place_links(3, [6, 7])
    planner.place_singles(3, [
        signal("mdc[1]", "out", "LVCMOS25", "management"),
        signal("mdio[1]", "inout", "LVCMOS25", "management"),
        signal("phy_rst_n[2]", "out", "LVCMOS25", "management"),
        signal("phy_rst_n[3]", "out", "LVCMOS25", "management"),
    ])

    planner.place_sram()
    return planner.plan


# rules

def port_bank(plan, device, port):
    return device.pins[plan["rgmii_rxc[%d]" % port]["ball"]]["bank"]


def check_plan(plan, device):
    errors = []
    pins = device.pins

    owners = Counter()
    for entry in plan.values():
        for ball in (entry["ball"], entry["n_ball"]):
            if ball is not None:
                if ball not in pins:
                    errors.append("%s: ball %s is not in %s" % (entry["name"], ball, PACKAGE))
                owners[ball] += 1
    for ball, count in owners.items():
        if count > 1:
            errors.append("ball %s is used %d times" % (ball, count))
    if errors:
        return errors

    for entry in plan.values():
        pin = pins[entry["ball"]]
        if entry["io"] == "LVDS":
            if entry["n_ball"] is None or entry["n_ball"] != pin["complement"]:
                errors.append("%s: %s has no complement pin" % (entry["name"], entry["ball"]))
            if pin["side"] not in ("left", "right"):
                errors.append("%s: LVDS on the %s side" % (entry["name"], pin["side"]))
            if entry["dir"] == "out" and not pin["lvds_out"]:
                errors.append("%s: %s (PIO %s) has no true LVDS output driver"
                              % (entry["name"], entry["ball"], pin["pio"]))

    expected_side = {}
    for link in range(8):
        for sig in link_signals(link):
            expected_side[sig["name"]] = ("left" if link < 4 else "right", LEFT_BANKS if link < 4 else RIGHT_BANKS)
    for port in range(4):
        rx, tx = port_signals(port)
        for sig in rx + tx:
            expected_side[sig["name"]] = ("left" if port < 2 else "right", LEFT_BANKS if port < 2 else RIGHT_BANKS)
    for name, (side, banks) in expected_side.items():
        if name not in plan:
            errors.append("%s has no pin" % name)
            continue
        pin = pins[plan[name]["ball"]]
        if pin["side"] != side or pin["bank"] not in banks:
            errors.append("%s: ball %s is in bank %d, expected the %s banks %s"
                          % (name, pin["ball"], pin["bank"], side, banks))

    for port in range(4):
        name = "rgmii_rxc[%d]" % port
        if name not in plan:
            continue
        pin = pins[plan[name]["ball"]]
        if not re.fullmatch(r"PCLKT%d_[01]" % pin["bank"], pin["function"]):
            errors.append("%s: ball %s is not a PCLK input of bank %d" % (name, pin["ball"], pin["bank"]))
        rx, tx = port_signals(port)
        for sig in rx + tx:
            if sig["name"] in plan and pins[plan[sig["name"]]["ball"]]["bank"] != pin["bank"]:
                errors.append("%s is not in bank %d with its receive clock" % (sig["name"], pin["bank"]))

    if "osc_25m" not in plan:
        errors.append("osc_25m has no pin")
    else:
        pin = pins[plan["osc_25m"]["ball"]]
        if pin["side"] != "left" or not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", pin["function"]):
            errors.append("osc_25m: ball %s is not a left-side PLL input" % pin["ball"])

    for entry in plan.values():
        if entry["name"].startswith("sram_") and pins[entry["ball"]]["bank"] not in TOP_BANKS:
            errors.append("%s is not on a top bank" % entry["name"])
    sram_count = sum(1 for name in plan if name.startswith("sram_"))
    if sram_count != 98:
        errors.append("the SRAM has %d pins, expected 98" % sram_count)

    bank_vccio = {}
    for entry in plan.values():
        bank = pins[entry["ball"]]["bank"]
        bank_vccio.setdefault(bank, set()).add(VCCIO[entry["io"]])
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            errors.append("bank %d mixes VCCIO %s" % (bank, sorted(levels)))
    for bank in LEFT_BANKS + RIGHT_BANKS:
        if bank_vccio.get(bank, {2.5}) != {2.5}:
            errors.append("bank %d is not 2.5 V" % bank)
    for bank in TOP_BANKS:
        if bank_vccio.get(bank, {3.3}) != {3.3}:
            errors.append("bank %d is not 3.3 V" % bank)

    for side, used in side_use(plan, device).items():
        if side in PLANNED_USE and used != PLANNED_USE[side]:
            errors.append("%s side uses %d pins, the architecture plans %d" % (side, used, PLANNED_USE[side]))
    return errors


def side_use(plan, device):
    used = Counter()
    for entry in plan.values():
        for ball in (entry["ball"], entry["n_ball"]):
            if ball is not None:
                used[device.pins[ball]["side"]] += 1
    return used


def bank_table(plan, device):
    rows = []
    used = Counter()
    for entry in plan.values():
        for ball in (entry["ball"], entry["n_ball"]):
            if ball is not None:
                used[device.pins[ball]["bank"]] += 1
    available = Counter(p["bank"] for p in device.pins.values())
    for side, banks in (("left", LEFT_BANKS), ("right", RIGHT_BANKS), ("top", TOP_BANKS)):
        for bank in banks:
            levels = {VCCIO[e["io"]] for e in plan.values() if device.pins[e["ball"]]["bank"] == bank}
            rows.append((side, bank, "%.1f V" % levels.pop() if levels else "", used[bank], available[bank]))
    return rows


# output

def lpf_block(plan):
    lines = [LPF_BEGIN]
    group = None
    for entry in plan.values():
        if entry["group"] != group:
            group = entry["group"]
            lines.append("")
            lines.append("# %s" % group)
        lines.append('LOCATE COMP "%s" SITE "%s";' % (entry["name"], entry["ball"]))
        attributes = IO_ATTRIBUTES[(entry["io"], entry["dir"])]
        if entry["name"] == "rst_n":
            attributes = "PULLMODE=UP"
        lines.append('IOBUF PORT "%s" IO_TYPE=%s%s;' % (entry["name"], entry["io"],
                                                     " " + attributes if attributes else ""))
    lines.append(LPF_END)
    return "\n".join(lines)


def doc_block(plan, device):
    lines = [DOC_BEGIN, ""]
    lines.append(".. list-table:: Bank use (generated)")
    lines.append("   :header-rows: 1")
    lines.append("")
    for cells in (("Side", "Bank", "VCCIO", "Pins used", "Pins bonded"),) + tuple(bank_table(plan, device)):
        lines.append("   * - %s" % cells[0])
        for cell in cells[1:]:
            lines.append("     - %s" % cell)
    lines.append("")
    lines.append(".. csv-table:: Pin plan (generated)")
    lines.append("   :header: Signal, Ball, Complement, Bank, PIC, Direction, I/O type, Pin function")
    lines.append("   :widths: 22, 8, 10, 6, 10, 9, 10, 17")
    lines.append("")
    for entry in plan.values():
        pin = device.pins[entry["ball"]]
        lines.append("   %s, %s, %s, %d, R%dC%d%s, %s, %s, %s" % (
            entry["name"], entry["ball"], entry["n_ball"] or "", pin["bank"], pin["row"], pin["col"],
            pin["pio"], entry["dir"], entry["io"], pin["function"]))
    lines.append("")
    lines.append(DOC_END)
    return "\n".join(lines)


def splice(text, begin, end, block, path):
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        raise PlanError("%s has no '%s' ... '%s' section" % (path, begin, end))
    return text[:start] + block + text[stop + len(end):]


def render(plan, device):
    out = {}
    for path, begin, end, block in ((LPF_PATH, LPF_BEGIN, LPF_END, lpf_block(plan)),
                                    (DOC_PATH, DOC_BEGIN, DOC_END, doc_block(plan, device))):
        if not os.path.isfile(path):
            raise PlanError("missing %s" % path)
        with open(path) as f:
            text = f.read()
        out[path] = (text, splice(text, begin, end, block, path))
    return out


# planted faults for --selftest

def planted_faults(plan, device):
    faults = []

    bad = copy.deepcopy(plan)
    entry = bad["lvds_credit_p[0]"]
    b_pin = entry["n_ball"]
    entry["ball"], entry["n_ball"] = b_pin, None
    faults.append(("LVDS output moved to the complement PIO", bad))

    bad = copy.deepcopy(plan)
    pin = device.pins[bad["lvds_clk_p[5]"]["ball"]]
    c_ball = device.site(pin["bank"], pin["row"], "C")
    bad["lvds_clk_p[5]"]["ball"] = c_ball
    bad["lvds_clk_p[5]"]["n_ball"] = device.pins[c_ball]["complement"]
    for other in list(bad.values()):
        if other["name"] != "lvds_clk_p[5]" and other["ball"] in (c_ball, device.pins[c_ball]["complement"]):
            del bad[other["name"]]
    faults.append(("LVDS output on a C/D pair", bad))

    bad = copy.deepcopy(plan)
    bad["rgmii_rxc[1]"]["ball"], bad["rgmii_txd[7]"]["ball"] = bad["rgmii_txd[7]"]["ball"], bad["rgmii_rxc[1]"]["ball"]
    faults.append(("receive clock off its PCLK pin", bad))

    bad = copy.deepcopy(plan)
    bad["sram_addr[3]"]["ball"] = bad["sram_addr[4]"]["ball"]
    faults.append(("one ball used twice", bad))

    bad = copy.deepcopy(plan)
    bad["lvds_data_p[6]"]["ball"], bad["lvds_data_p[1]"]["ball"] = bad["lvds_data_p[1]"]["ball"], bad["lvds_data_p[6]"]["ball"]
    bad["lvds_data_p[6]"]["n_ball"], bad["lvds_data_p[1]"]["n_ball"] = bad["lvds_data_p[1]"]["n_ball"], bad["lvds_data_p[6]"]["n_ball"]
    faults.append(("link on the wrong side", bad))

    bad = copy.deepcopy(plan)
    bad["spi_miso"]["io"] = "LVCMOS33"
    faults.append(("3.3 V pin in a 2.5 V bank", bad))

    bad = copy.deepcopy(plan)
    free = [b for b, p in device.pins.items() if p["side"] == "left"
            and b not in {x for e in plan.values() for x in (e["ball"], e["n_ball"])}]
    bad["spare"] = signal("spare", "out", "LVCMOS25", "management")
    bad["spare"].update(ball=free[0], n_ball=None)
    faults.append(("left side pin count differs from the architecture", bad))

    bad = copy.deepcopy(plan)
    osc = device.pins[bad["osc_25m"]["ball"]]
    bad["osc_25m"]["ball"] = device.site(osc["bank"], osc["row"], "C")
    faults.append(("oscillator off the PLL input", bad))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", DEFAULT_DB),
                        help="Trellis database root (default %(default)s)")
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ")
    parser.add_argument("--selftest", action="store_true", help="plant faults and require the checker to catch them")
    args = parser.parse_args()

    try:
        device = Device(args.db)
        plan = build_plan(device)
        errors = check_plan(plan, device)
        if errors:
            for e in errors:
                print("gen_pins: %s" % e, file=sys.stderr)
            return 1

        if args.selftest:
            missed = 0
            for label, bad in planted_faults(plan, device):
                caught = check_plan(bad, device)
                print("gen_pins: planted '%s': %s" % (label, "caught (%s)" % caught[0] if caught else "MISSED"))
                missed += 0 if caught else 1
            if missed:
                print("gen_pins: %d planted faults missed" % missed, file=sys.stderr)
                return 1

        outputs = render(plan, device)
        stale = [path for path, (old, new) in outputs.items() if old != new]
        if args.check:
            for path in stale:
                print("gen_pins: %s is not what the generator writes" % os.path.relpath(path, REPO), file=sys.stderr)
            if stale:
                return 1
        elif not args.selftest:
            for path in stale:
                with open(path, "w") as f:
                    f.write(outputs[path][1])
                print("gen_pins: wrote %s" % os.path.relpath(path, REPO))

        use = side_use(plan, device)
        print("gen_pins: %d signals, pins used left %d, right %d, top %d"
              % (len(plan), use["left"], use["right"], use["top"]))
        return 0
    except PlanError as e:
        print("gen_pins: %s" % e, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
