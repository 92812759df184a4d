#!/usr/bin/env python3
"""Check the triplicated flip-flops of a synthesized netlist.

Reads a yosys JSON netlist (written after synth_ecp5, with the copies kept as
modules or flattened with hierarchical names). A protected flip-flop is one
whose output net is named inside an instance called copy_a, copy_b or copy_c.
Each protected bit must have exactly one flip-flop in each of the three
copies, and the combinational input cones of the three must share no cell.
Cones stop at flip-flops, memories, I/O and clock cells, ports and constants.
A shared cell that lies inside one copy of another triplicated instance is
accepted when every one of the three cones also reaches the other two copies
of that instance, because each copy then votes the three legs.

Exit status: 0 when every bit passes, 1 on any failure or an empty result,
2 when the netlist cannot be read.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

COPY = re.compile(r"(?:^|\.)(copy_([abc]))(?=\.|$)")

# names that synthesis made up from cell and pin names, used only when a register has no other
GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DPR16X4C|DP16KD)(_|\[|$)")

COMBINATIONAL = {
    "LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C", "INV", "TRELLIS_COMB", "VHI", "VLO",
    "$lut", "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux", "$bmux",
    "$demux", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or",
    "$concat", "$slice", "$alu", "$lcu", "$fa", "$tribuf",
}

SEQUENTIAL = {
    "TRELLIS_FF", "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
    "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
}
FLIP_FLOP_PREFIXES = ("$_DFF", "$_SDFF", "$_DFFE", "$_DFFSR", "$_ALDFF", "$_DLATCH", "$_SR_", "$_FF_")

STOP = {
    "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "DPR16X4C", "TRELLIS_RAM16X2", "$mem", "$mem_v2",
    "TRELLIS_IO", "IB", "IBPU", "IBPD", "OB", "OBZ", "OBZPU", "OBZPD", "BB", "BBPU", "BBPD", "OBCO",
    "ILVDS", "OLVDS", "IDDRX1F", "IDDRX2F", "IDDR71B", "IDDRX2DQA", "ODDRX1F", "ODDRX2F", "ODDR71B",
    "ODDRX2DQA", "ODDRX2DQSB", "OSHX2A", "TSHX2DQA", "TSHX2DQSA", "DELAYF", "DELAYG", "DQSBUFM",
    "DDRDLLA", "DLLDELD", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "PCSCLKDIV",
    "EHXPLLL", "OSCG", "GSR", "SGSR", "PUR", "JTAGG", "USRMCLK", "SEDGA", "EXTREFB", "DCUA", "DTR",
    "MULT18X18D", "ALU54B", "IFS1P3BX", "IFS1P3DX", "IFS1P3IX", "IFS1P3JX", "OFS1P3BX", "OFS1P3DX",
    "OFS1P3IX", "OFS1P3JX", "$scopeinfo",
}


class NetlistError(Exception):
    pass


def is_flip_flop(cell_type):
    return cell_type in SEQUENTIAL or cell_type.startswith(FLIP_FLOP_PREFIXES) or cell_type.startswith("FD1")


def is_combinational(cell_type):
    if cell_type in COMBINATIONAL:
        return True
    return cell_type.startswith("$_") and not cell_type.startswith(FLIP_FLOP_PREFIXES)


def attribute_set(module, name):
    value = str(module.get("attributes", {}).get(name, "0"))
    if set(value) <= {"0", "1"}:
        return int(value or "0", 2) != 0
    return value.strip() not in ("", "0")


def base_type(cell_type):
    # parametrised copies of library cells come out as $paramod$<hash>\NAME
    if cell_type.startswith("$paramod"):
        return cell_type.rsplit("\\", 1)[-1]
    return cell_type


class Flat:
    """The netlist flattened into hierarchical cell names and global net bits."""

    def __init__(self, data, top):
        self.modules = data["modules"]
        self.cells = []            # (name, type, {port: [bits]}, {port: direction})
        self.scopes = []           # instance path of each cell, empty in a flat netlist
        self.sources = []          # source attribute of each cell
        self.paired_by_source = 0
        self.names = defaultdict(set)   # (label, scope, input port of its scope)
        self.next_bit = 0
        self.ports = set()
        top_module = self.modules[top]
        bits = {}
        for port in top_module.get("ports", {}).values():
            for bit in port["bits"]:
                if isinstance(bit, int) and bit not in bits:
                    bits[bit] = self.new_bit()
                    self.ports.add(bits[bit])
        self.expand(top, "", bits)

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def is_hierarchy(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and not attribute_set(module, "blackbox")

    def expand(self, module_name, prefix, bits):
        module = self.modules[module_name]

        def global_bit(bit):
            if isinstance(bit, str):
                return None
            if bit not in bits:
                bits[bit] = self.new_bit()
            return bits[bit]

        inputs = {name for name, port in module.get("ports", {}).items() if port.get("direction") == "input"}
        for net_name, net in module.get("netnames", {}).items():
            if net_name.startswith("$"):
                continue
            for index, bit in enumerate(net["bits"]):
                handle = global_bit(bit)
                if handle is not None:
                    label = f"{prefix}{net_name}" if len(net["bits"]) == 1 else f"{prefix}{net_name}[{index}]"
                    self.names[handle].add((label, prefix, net_name in inputs))

        for cell_name, cell in module.get("cells", {}).items():
            cell_type = cell["type"]
            connections = {port: [global_bit(bit) for bit in value] for port, value in cell["connections"].items()}
            if self.is_hierarchy(cell_type):
                child = self.modules[cell_type]
                child_bits = {}
                for port_name, port in child.get("ports", {}).items():
                    outer = connections.get(port_name, [])
                    for index, bit in enumerate(port["bits"]):
                        if isinstance(bit, int) and index < len(outer) and outer[index] is not None:
                            child_bits[bit] = outer[index]
                self.expand(cell_type, f"{prefix}{cell_name}.", child_bits)
            else:
                directions = cell.get("port_directions")
                if directions is None:
                    definition = self.modules.get(cell_type, {})
                    directions = {name: port["direction"] for name, port in definition.get("ports", {}).items()}
                self.cells.append((f"{prefix}{cell_name}", base_type(cell_type), connections, directions))
                self.scopes.append(prefix)
                self.sources.append(str(cell.get("attributes", {}).get("src", "")))


def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("modules"), dict) or not data["modules"]:
        raise NetlistError(f"{path} holds no yosys modules")
    return data


def find_top(data, requested):
    if requested:
        if requested not in data["modules"]:
            raise NetlistError(f"top module {requested} is not in the netlist")
        return requested
    tops = [name for name, module in data["modules"].items() if attribute_set(module, "top")]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module (candidates: {', '.join(tops) or 'none'}), use --top")
    return tops[0]


def copy_key(name):
    """Split a hierarchical name at its innermost copy instance: (key with copy_*, letter)."""
    matches = list(COPY.finditer(name))
    if not matches:
        return None
    last = matches[-1]
    key = name[:last.start(1)] + "copy_*" + name[last.end(1):]
    return key, last.group(2)


def check(flat, verbose):
    driver = {}
    unknown = set()
    for index, (name, cell_type, connections, directions) in enumerate(flat.cells):
        if not (is_combinational(cell_type) or is_flip_flop(cell_type) or cell_type in STOP):
            unknown.add(cell_type)
        for port, bits in connections.items():
            if directions.get(port) == "output":
                for bit in bits:
                    if bit is not None:
                        driver[bit] = index
    if unknown:
        raise NetlistError(f"cell types of unknown kind: {', '.join(sorted(unknown))}")

    # protected flip-flops by the names of their outputs
    failures = []
    bits = defaultdict(lambda: defaultdict(list))
    for index, (name, cell_type, connections, directions) in enumerate(flat.cells):
        if not is_flip_flop(cell_type):
            continue
        outputs = [bit for port, value in connections.items() if directions.get(port) == "output"
                   for bit in value if bit is not None]
        entries = set()
        for bit in outputs:
            entries |= flat.names.get(bit, set())
        home = copy_key(flat.scopes[index].rstrip(".")) if flat.scopes[index] else None
        if home:
            # kept hierarchy: the copy is the instance that holds the cell, the name is its own register
            scope = flat.scopes[index]
            own = sorted(label for label, label_scope, is_input in entries if label_scope == scope and not is_input)
            own = own or sorted(label for label, label_scope, _ in entries if label_scope == scope)
            own = [label for label in own if not GENERATED.search(label)] or own
            if not own:
                failures.append(f"flip-flop {name} in copy {home[1]} has no register name")
                continue
            key = min(copy_key(label)[0] for label in own)
            bits[key][home[1]].append(index)
            continue
        # a single register that feeds the copies carries names from inside them; only the names of its
        # own scope say whether it is a merged copy (a flattened netlist keeps every name in one scope)
        scope = flat.scopes[index]
        keyed = [copy_key(label) for label, label_scope, is_input in entries if label_scope == scope and not is_input]
        keyed = [item for item in keyed if item]
        if not keyed:
            continue
        letters = sorted({letter for _, letter in keyed})
        if len(letters) > 1:
            shown = ", ".join(sorted(label for label, _, _ in entries)[:3])
            failures.append(f"one flip-flop carries names of copies {', '.join(letters)}: {shown}")
            continue
        plain = [key for key, _ in keyed if not GENERATED.search(key)]
        key = min(plain or [key for key, _ in keyed])
        bits[key][letters[0]].append(index)

    if not bits:
        if not failures:
            failures.append("no protected flip-flops found (no copy_a, copy_b or copy_c instances)")
        return 0, 0, failures

    cone_cache = {}

    def cone(index):
        if index in cone_cache:
            return cone_cache[index]
        seen = set()
        _, _, connections, directions = flat.cells[index]
        work = [bit for port, value in connections.items() if directions.get(port) != "output"
                for bit in value if bit is not None]
        visited_bits = set()
        while work:
            bit = work.pop()
            if bit in visited_bits:
                continue
            visited_bits.add(bit)
            source = driver.get(bit)
            if source is None or source in seen:
                continue
            _, source_type, source_connections, source_directions = flat.cells[source]
            if not is_combinational(source_type):
                continue
            seen.add(source)
            for port, value in source_connections.items():
                if source_directions.get(port) != "output":
                    work.extend(bit for bit in value if bit is not None)
        cone_cache[index] = seen
        return seen

    # a cell inside one copy of another triplicated instance may reach all three copies of a bit when each of
    # them also reads the other two copies of that instance, which is the vote of three legs: one upset there
    # is outvoted in every copy
    leg_cache = {}
    legs_cache = {}

    def leg_of(index):
        if index not in leg_cache:
            scope = flat.scopes[index]
            leg_cache[index] = copy_key(scope.rstrip(".")) if scope else None
        return leg_cache[index]

    def legs(cone_cells):
        key = id(cone_cells)
        if key not in legs_cache:
            legs_cache[key] = {leg_of(cell) for cell in cone_cells} - {None}
        return legs_cache[key]

    def voted_leg(cell, cones):
        home = leg_of(cell)
        if home is None:
            return False
        instance, letter = home
        others = [(instance, other) for other in "abc" if other != letter]
        return all(all(leg in legs(cone_cells) for leg in others) for cone_cells in cones)

    def shared_cells(cones):
        problems = []
        for (first, second) in ((0, 1), (0, 2), (1, 2)):
            shared = {cell for cell in cones[first] & cones[second] if not voted_leg(cell, cones)}
            if shared:
                example = sorted(flat.cells[index][0] for index in shared)[0]
                problems.append(f"copies {'abc'[first]} and {'abc'[second]} share {len(shared)} cells, such as {example}")
        return problems

    # Copies that synthesis mapped differently can name a register after different cells, so a bit whose
    # name is found in only some copies is paired again by its source line within its copy instance:
    # the line must hold as many such flip-flops in every copy, and their cones are checked as a group.
    pooled = defaultdict(lambda: defaultdict(list))
    checked = 0
    passing = 0
    for key in sorted(bits):
        copies = bits[key]
        counts = [len(copies.get(letter, [])) for letter in "abc"]
        if max(counts) == 1 and min(counts) == 0:
            for letter in "abc":
                for index in copies.get(letter, []):
                    instance = copy_key(flat.scopes[index].rstrip("."))
                    if instance is None:
                        break
                    pooled[(instance[0], flat.sources[index])][letter].append(index)
                else:
                    continue
                break
            else:
                continue
        checked += 1
        problems = []
        for letter in "abc":
            count = len(copies.get(letter, []))
            if count == 0:
                problems.append(f"copy {letter} missing")
            elif count > 1:
                problems.append(f"copy {letter} has {count} flip-flops")
        if not problems:
            flip_flops = [copies[letter][0] for letter in "abc"]
            if len(set(flip_flops)) < 3:
                problems.append("copies share a flip-flop")
            else:
                problems += shared_cells([cone(index) for index in flip_flops])
        if problems:
            failures.append(f"{key}: {'; '.join(problems)}")
        else:
            passing += 1
            if verbose:
                print(f"pass {key}")

    for (instance, source) in sorted(pooled):
        copies = pooled[(instance, source)]
        counts = [len(copies.get(letter, [])) for letter in "abc"]
        checked += max(counts)
        where = f"{instance} flip-flops of {source.split('|')[0] or 'no source line'}"
        if len(set(counts)) > 1:
            failures.append(f"{where}: {counts[0]}, {counts[1]} and {counts[2]} in copies a, b and c")
            continue
        cones = [set().union(*(cone(index) for index in copies[letter])) for letter in "abc"]
        problems = shared_cells(cones)
        if problems:
            failures.append(f"{where}: {'; '.join(problems)}")
        else:
            passing += counts[0]
            flat.paired_by_source += counts[0]
            if verbose:
                print(f"pass {where} ({counts[0]} paired by source line)")
    return checked, passing, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--verbose", action="store_true", help="list every passing bit")
    parser.add_argument("--max-failures", type=int, default=40, help="failures to print")
    args = parser.parse_args()

    try:
        data = load(args.netlist)
        top = find_top(data, args.top)
        flat = Flat(data, top)
        checked, passing, failures = check(flat, args.verbose)
    except NetlistError as error:
        print(f"tmr_check: error: {error}")
        return 2
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        print(f"tmr_check: error: netlist not understood: {error!r}")
        return 2

    flip_flops = sum(1 for cell in flat.cells if is_flip_flop(cell[1]))
    print(f"tmr_check: {args.netlist} (top {top})")
    print(f"  flip-flops in netlist : {flip_flops}")
    print(f"  protected bits checked: {checked}")
    print(f"  protected bits passing: {passing}")
    print(f"  paired by source line : {flat.paired_by_source}")
    print(f"  failures              : {len(failures)}")
    for failure in failures[:args.max_failures]:
        print(f"  FAIL {failure}")
    if len(failures) > args.max_failures:
        print(f"  ... {len(failures) - args.max_failures} more")
    if checked == 0 or failures or passing != checked:
        print("tmr_check: FAIL")
        return 1
    print("tmr_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
