#!/usr/bin/env python3
"""Resource, Fmax, setup and hold summary of nextpnr-ecp5 runs."""

import argparse
import heapq
import json
import os
import re
import sys
from collections import defaultdict

RESOURCES = (("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"), ("PLL", "EHXPLLL"),
             ("IO", "TRELLIS_IO"), ("global", "DCCA"))
CLOCK_PINS = {"CLK", "SCLK", "ECLK", "CLKA", "CLKB", "WCK"}


class SummaryError(Exception):
    pass


# sdf reading

def tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)


def parse_sexpr(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SummaryError("unbalanced SDF")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise SummaryError("unbalanced SDF")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    path = unescape(path)
    cell, _, pin = path.rpartition("/")
    if not cell:
        raise SummaryError("SDF pin without cell: %s" % path)
    return cell, pin


def triple(value, pick):
    if isinstance(value, str) or not value:
        raise SummaryError("SDF value without a triple")
    numbers = [float(x) for x in value[0].split(":")]
    if len(numbers) != 3:
        raise SummaryError("SDF value %s is not min:typ:max" % value[0])
    return pick(numbers)


def edge_pin(item):
    # pin or (posedge pin)
    if isinstance(item, list):
        return item[1], item[0]
    return item, None


def read_sdf(path):
    with open(path) as f:
        root = parse_sexpr(f.read())
    if not root or root[0] != "DELAYFILE":
        raise SummaryError("%s is not an SDF file" % path)
    scale = 1.0
    arcs = []        # (from node, to node, min delay ps)
    launches = []    # (clock node, output node, min delay ps)
    holds = []       # (data node, clock node, hold ps)
    for entry in root[1:]:
        if isinstance(entry, list) and entry and entry[0] == "TIMESCALE":
            if entry[1] != "1ps":
                raise SummaryError("unexpected SDF time scale %s" % entry[1])
        if not (isinstance(entry, list) and entry and entry[0] == "CELL"):
            continue
        instance = None
        for item in entry[1:]:
            if item[0] == "INSTANCE":
                instance = unescape(item[1]) if len(item) > 1 else ""
        for item in entry[1:]:
            if item[0] == "DELAY":
                for block in item[1:]:
                    for arc in block[1:]:
                        if arc[0] == "INTERCONNECT":
                            delay = min(triple(arc[3], min), triple(arc[4], min))
                            arcs.append((split_pin(arc[1]), split_pin(arc[2]), delay * scale))
                        elif arc[0] == "IOPATH":
                            source, _ = edge_pin(arc[1])
                            delay = min(triple(arc[3], min), triple(arc[4], min))
                            node_in, node_out = (instance, source), (instance, arc[2])
                            if source in CLOCK_PINS:
                                launches.append((node_in, node_out, delay))
                            else:
                                arcs.append((node_in, node_out, delay))
                        else:
                            raise SummaryError("unread SDF delay entry %s" % arc[0])
            elif item[0] == "TIMINGCHECK":
                for check in item[1:]:
                    if check[0] != "SETUPHOLD":
                        raise SummaryError("unread SDF timing check %s" % check[0])
                    data, _ = edge_pin(check[1])
                    clock, _ = edge_pin(check[2])
                    holds.append(((instance, data), (instance, clock), triple(check[4], max)))
    return arcs, launches, holds


def clock_nets(routed_path, clocks):
    # (cell, clock pin) -> clock name, from the routed netlist
    with open(routed_path) as f:
        design = json.load(f)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise SummaryError("%s holds %d modules, expected one" % (routed_path, len(modules)))
    module = next(iter(modules.values()))
    bit_names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names[bit].append(name)
    pins = {}
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if pin in CLOCK_PINS and bits:
                names = [clock_name(n) for n in bit_names.get(bits[0], [])]
                known = [n for n in names if n in clocks]
                if known:
                    pins[(cell_name, pin)] = known[0]
    return pins


def hold_slacks(sdf_path, routed_path, clocks):
    arcs, launches, holds = read_sdf(sdf_path)
    if not launches or not holds:
        raise SummaryError("%s holds no register timing" % sdf_path)
    clock_pins = clock_nets(routed_path, clocks)

    fanout = defaultdict(list)
    for source, sink, delay in arcs:
        fanout[source].append((sink, delay))

    # clock nets are modelled without delay, so a register's clock is just the net on its clock pin
    def clock_of(node):
        return clock_pins.get(node)

    # earliest arrival per clock, multi-source shortest path
    arrival = {}
    queue = []
    for clock_node, out_node, delay in launches:
        clock = clock_of(clock_node)
        if clock is None:
            continue
        key = (out_node, clock)
        if delay < arrival.get(key, float("inf")):
            arrival[key] = delay
            heapq.heappush(queue, (delay, out_node, clock))
    while queue:
        time, node, clock = heapq.heappop(queue)
        if time > arrival.get((node, clock), float("inf")):
            continue
        for sink, delay in fanout.get(node, ()):
            key = (sink, clock)
            if time + delay < arrival.get(key, float("inf")):
                arrival[key] = time + delay
                heapq.heappush(queue, (time + delay, sink, clock))

    worst = {}
    for data_node, clock_node, hold in holds:
        clock = clock_of(clock_node)
        if clock is None or (data_node, clock) not in arrival:
            continue
        slack = arrival[(data_node, clock)] - hold
        count, best = worst.get(clock, (0, float("inf")))
        worst[clock] = (count + 1, min(best, slack))
    return worst


# nextpnr log and report

def final_fmax(log_path):
    with open(log_path) as f:
        lines = f.readlines()
    if not any("Program finished normally" in line for line in lines):
        raise SummaryError("%s does not end normally" % log_path)
    routed = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not routed:
        raise SummaryError("%s has no routing" % log_path)
    fmax = {}
    pattern = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
    for line in lines[routed[-1]:]:
        match = pattern.search(line)
        if match:
            fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if not fmax:
        raise SummaryError("%s reports no clock after routing" % log_path)
    return fmax


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def summarize(run_dir, top):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "pnr.log")
    sdf_path = os.path.join(run_dir, "%s.sdf" % top)
    routed_path = os.path.join(run_dir, "routed.json")
    for path in (report_path, log_path, sdf_path, routed_path):
        if not os.path.isfile(path):
            raise SummaryError("missing %s" % path)
    with open(report_path) as f:
        report = json.load(f)
    if "utilization" not in report or "fmax" not in report:
        raise SummaryError("%s lacks utilization or fmax" % report_path)

    resources = []
    for label, cell_type in RESOURCES:
        entry = report["utilization"].get(cell_type)
        if entry is None:
            raise SummaryError("%s has no %s count" % (report_path, cell_type))
        resources.append((label, entry["used"], entry["available"]))

    fmax = final_fmax(log_path)
    holds = hold_slacks(sdf_path, routed_path, {clock_name(net) for net in fmax})

    clocks = []
    for net, (achieved, target, verdict) in sorted(fmax.items(), key=lambda kv: clock_name(kv[0])):
        name = clock_name(net)
        setup_slack = 1000.0 / target - 1000.0 / achieved
        endpoints, hold = holds.get(name, (0, None))
        clocks.append({"clock": name, "target": target, "achieved": achieved, "setup_ok": verdict == "PASS",
                       "setup_slack": setup_slack, "hold_endpoints": endpoints,
                       "hold_slack": None if hold is None else hold / 1000.0})
    return resources, clocks


def format_run(run_dir, resources, clocks):
    lines = ["run %s" % run_dir]
    lines.append("  " + "  ".join("%s %d/%d" % r for r in resources))
    lines.append("  %-26s %8s %9s %9s %9s %8s" % ("clock", "MHz", "Fmax", "setup ns", "hold ns", "ends"))
    for c in clocks:
        lines.append("  %-26s %8.2f %9.2f %9.3f %9s %8d" % (
            c["clock"], c["target"], c["achieved"], c["setup_slack"],
            "-" if c["hold_slack"] is None else "%.3f" % c["hold_slack"], c["hold_endpoints"]))
    return lines


def verdict(clocks):
    problems = []
    for c in clocks:
        if not c["setup_ok"] or c["setup_slack"] < 0:
            problems.append("%s misses setup" % c["clock"])
        if c["hold_slack"] is not None and c["hold_slack"] < 0:
            problems.append("%s misses hold" % c["clock"])
    if not any(c["hold_endpoints"] for c in clocks):
        problems.append("no hold endpoint was checked")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+",
                        help="nextpnr run folders holding report.json, pnr.log, routed.json and <top>.sdf")
    parser.add_argument("--top", default="nic_top")
    args = parser.parse_args()

    failed = False
    table = {}
    for run_dir in args.runs:
        try:
            resources, clocks = summarize(run_dir, args.top)
        except (SummaryError, OSError, ValueError, KeyError, IndexError) as e:
            print("pnr_summary: %s: %s" % (run_dir, e), file=sys.stderr)
            failed = True
            continue
        for line in format_run(run_dir, resources, clocks):
            print(line)
        problems = verdict(clocks)
        print("  result: %s" % ("; ".join(problems) if problems else "every clock meets setup and hold"))
        failed |= bool(problems)
        table[run_dir] = {c["clock"]: c for c in clocks}

    if len(table) > 1:
        names = sorted({name for clocks in table.values() for name in clocks})
        print("seeds side by side, Fmax MHz / worst hold ns")
        print("  %-26s " % "clock" + " ".join("%18s" % os.path.basename(r.rstrip("/")) for r in table))
        for name in names:
            cells = []
            for run_dir in table:
                c = table[run_dir].get(name)
                cells.append("%18s" % ("-" if c is None else "%.1f / %s" % (
                    c["achieved"], "-" if c["hold_slack"] is None else "%.3f" % c["hold_slack"])))
            print("  %-26s " % name + " ".join(cells))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
