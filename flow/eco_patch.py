"""Functional patch of a routed database from a new synthesized netlist."""
import argparse
import fnmatch
import functools
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

# four batches of 1,024 patterns, each leaf set to 1 with a different probability, so that a function
# that differs only on a rare input combination still shows in its signature
BATCHES = (0.5, 0.2, 0.8, 0.05)
BATCH_BITS = 1024
WIDTH = BATCH_BITS * len(BATCHES)
MASK = (1 << WIDTH) - 1
# a net whose signature has fewer ones or zeros than this is not taken as a match, because such rare
# functions are too alike to tell apart by simulation
MIN_MINORITY = 24
# a match is proved by exhaustive simulation over at most this many leaves, from at most this many
# candidates of the same signature
MAX_SUPPORT = 18
MAX_CANDIDATES = 8

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FLOP = re.compile(r"^(DFF|SDF)")
MACRO_OUTPUT = re.compile(r"^rd_out(\[\d+\])?$")


# cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
    functions = {}
    for name, cell in cells.items():
        compiled = {}
        for pin, text in cell["outputs"].items():
            if text is None or cell["sequential"]:
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if not re.fullmatch(r"[\w\s~&|^()]*", expression):
                raise SystemExit(f"eco_patch: unparsed function of {name}/{pin}: {text}")
            expression = re.sub(r"\b1\b", "MASK", expression)
            compiled[pin] = compile(expression, f"{name}/{pin}", "eval")
        cells[name]["compiled"] = compiled
        functions[name] = cells[name]
    return functions


def is_sequential(master, functions):
    cell = functions.get(master)
    if cell is None:
        return True
    return cell["sequential"] or bool(SEQUENTIAL.match(master))


# leaf values
def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, probability in enumerate(BATCHES):
        bits = 0
        for bit in range(BATCH_BITS):
            if generator.random() < probability:
                bits |= 1 << bit
        value |= bits << (index * BATCH_BITS)
    return value


def register_key(name):
    # the database escapes brackets in instance names, the netlist escapes the whole name
    return name.lstrip("\\").strip().replace("\\[", "[").replace("\\]", "]")


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", register_key(name))


def output_value(master, pin, state):
    # flops of this kit have Q or QN; both show the stored state
    if pin.startswith("QN"):
        return state ^ MASK
    return state


class Logic:
    """A flat gate netlist: cells with pin-to-net maps, and the ports."""

    def __init__(self):
        self.cells = {}
        self.inputs = set()
        self.outputs = {}
        self.driver = {}
        self.values = {}
        self.port_of_net = {}
        self.functions = {}

    def index(self, functions):
        self.functions = functions
        for name, (master, pins) in self.cells.items():
            cell = functions.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                output = pin in cell["outputs"] if cell else MACRO_OUTPUT.match(pin)
                if output:
                    self.driver[net] = (name, pin)

    def leaf_key(self, net):
        """The key of a leaf net (port, register or macro output), or None for a gate output."""
        if net in self.port_of_net:
            return ("port", self.port_of_net[net]), False
        if net in self.inputs:
            return ("port", net), False
        source = self.driver.get(net)
        if source is None:
            return None
        name, pin = source
        master = self.cells[name][0]
        if master not in self.functions:
            return ("macro", name, pin), False
        if is_sequential(master, self.functions):
            return ("reg", register_base(name)), pin.startswith("QN")
        return None

    def support(self, net, limit):
        """The leaf keys of a net's cone, or None when there are more than limit of them."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current is None or current.startswith("1'"):
                continue
            seen.add(current)
            leaf = self.leaf_key(current)
            if leaf is not None:
                leaves.add(leaf[0])
                if len(leaves) > limit:
                    return None
                continue
            source = self.driver.get(current)
            if source is None:
                raise SystemExit(f"eco_patch: net {current} has no driver")
            master, pins = self.cells[source[0]]
            stack.extend(pins.get(pin) for pin in self.functions[master]["inputs"])
        return leaves

    def exhaustive(self, net, variables, mask):
        """The truth table of a net over the given leaf variables."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = mask
                stack.pop()
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                key, inverted = leaf
                values[current] = variables[key] ^ mask if inverted else variables[key]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            cell = self.functions[master]
            pending = [pins.get(input_pin) for input_pin in cell["inputs"]
                       if pins.get(input_pin) is not None and pins.get(input_pin) not in values]
            if pending:
                stack.extend(pending)
                continue
            scope = {"MASK": mask}
            for input_pin in cell["inputs"]:
                scope[input_pin] = values[pins[input_pin]] if pins.get(input_pin) is not None else 0
            values[current] = eval(cell["compiled"][pin], scope) & mask
            stack.pop()
        return values[net]

    def evaluate(self, net, functions):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.inputs:
                self.values[current] = leaf_value(("port", current))
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise SystemExit(f"eco_patch: net {current} has no driver")
            name, pin = source
            master, pins = self.cells[name]
            cell = functions.get(master)
            if cell is None:
                self.values[current] = leaf_value(("macro", name, pin))
                stack.pop()
                continue
            if is_sequential(master, functions):
                self.values[current] = output_value(master, pin, leaf_value(("reg", register_base(name))))
                stack.pop()
                continue
            pending = [pins.get(input_pin) for input_pin in cell["inputs"]
                       if pins.get(input_pin) is not None and pins.get(input_pin) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {"MASK": MASK}
            for input_pin in cell["inputs"]:
                scope[input_pin] = self.values[pins[input_pin]] if pins.get(input_pin) is not None else 0
            self.values[current] = eval(cell["compiled"][pin], scope) & MASK
            stack.pop()
        return self.values[net]


# netlist
def read_verilog(path):
    logic = Logic()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    def net_name(expression):
        expression = expression.strip()
        if not expression:
            return None
        match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", expression)
        if match:
            return match.group(1) + (match.group(2) or "")
        return re.sub(r"\s+", "", expression)

    buses = set()
    for kind, width, names in re.findall(r"\b(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = net_name(name)
            if width:
                buses.add(name)
            if kind == "wire":
                continue
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if kind == "input":
                    logic.inputs.add(bit)
                else:
                    logic.outputs[bit] = bit
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise SystemExit("eco_patch: the netlist has assign statements, which this reader does not take")
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [net_name(bit) for bit in expression.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            net = net_name(expression)
            if net in buses:
                raise SystemExit(f"eco_patch: {name}/{pin} takes the whole bus {net}")
            pins[pin] = net
        logic.cells[register_key(name)] = (master, pins)
    return logic


# database
def read_database(block, functions):
    logic = Logic()
    objects = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            logic.inputs.add(net.getName())
            logic.port_of_net[net.getName()] = bterm.getName()
            logic.values[net.getName()] = leaf_value(("port", bterm.getName()))
        else:
            logic.outputs[bterm.getName()] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in ("CORE", "BLOCK") and not master.getType().startswith("CORE"):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net is not None else None
        if not pins:
            continue
        logic.cells[inst.getName()] = (master.getName(), pins)
        objects[inst.getName()] = inst
    return logic, objects


def endpoints(logic, functions):
    """Every compared input, as (kind, register or cell or port, pin) -> (cell, net)."""
    points = {}
    for name, (master, pins) in logic.cells.items():
        cell = functions.get(master)
        if cell is not None and not is_sequential(master, functions):
            continue
        key = register_base(name) if FLOP.match(master) else name
        for pin, net in pins.items():
            if pin in ("CLK", "clk", "SI", "SE") or net is None:
                continue
            if cell is not None and pin not in cell["inputs"]:
                continue
            if cell is None and MACRO_OUTPUT.match(pin):
                continue
            points[("input", key, pin)] = (name, net)
    for port, net in logic.outputs.items():
        points[("port", port, "")] = (None, net)
    return points


@functools.lru_cache(maxsize=None)
def truth_patterns(count):
    """Truth-table patterns of count variables over every assignment, and the mask of all ones."""
    width = 1 << count
    mask = (1 << width) - 1
    patterns = []
    for index in range(count):
        block = 1 << index
        # ones in the upper half of every period of 2 * block bits
        unit = ((1 << block) - 1) << block
        patterns.append(unit * (mask // ((1 << (2 * block)) - 1)))
    return patterns, mask


def truth_variables(leaves):
    patterns, mask = truth_patterns(len(leaves))
    return dict(zip(sorted(leaves), patterns)), mask


def exactly_equal(netlist, net, layout, candidate, limit):
    """True when the two nets compute the same function of their leaves, over every assignment."""
    leaves = netlist.support(net, limit)
    if leaves is None:
        return False
    other = layout.support(candidate, limit)
    if other is None:
        return False
    leaves |= other
    if len(leaves) > limit:
        return False
    variables, mask = truth_variables(leaves)
    return netlist.exhaustive(net, variables, mask) == layout.exhaustive(candidate, variables, mask)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", help="patched database")
    parser.add_argument("--nets", help="file of the nets whose pins changed")
    parser.add_argument("--record", required=True, help="JSON record of the patch or of the comparison")
    parser.add_argument("--macros", default="fakeram_*", help="masters that are macros (pattern)")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewires (patterns)")
    parser.add_argument("--verify", action="store_true", help="compare only, and fail on any difference")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths += sorted(glob.glob(pattern))
    if not paths:
        raise SystemExit(f"eco_patch: no Liberty file matches {args.liberty}")
    functions = read_liberty(paths)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    db = block.getDataBase()

    netlist = read_verilog(args.netlist)
    netlist.index(functions)
    layout, objects = read_database(block, functions)
    layout.index(functions)

    # a cell without a Liberty function must be a macro, or the simulation would take it for a leaf
    for logic, where in ((netlist, "netlist"), (layout, "database")):
        for name, (master, pins) in logic.cells.items():
            if master not in functions and not fnmatch.fnmatchcase(master, args.macros):
                raise SystemExit(f"eco_patch: {where} cell {name} of {master} has no Liberty function")

    netlist_points = endpoints(netlist, functions)
    layout_points = endpoints(layout, functions)
    for points in (netlist_points, layout_points):
        for point in [point for point in points
                      if point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in args.inserted)]:
            del points[point]
    missing = sorted(set(netlist_points) - set(layout_points))
    extra = sorted(set(layout_points) - set(netlist_points))
    differing = []
    for point in sorted(set(netlist_points) & set(layout_points)):
        new = netlist.evaluate(netlist_points[point][1], functions)
        old = layout.evaluate(layout_points[point][1], functions)
        if new != old:
            differing.append(point)
    record = {
        "database": os.path.abspath(args.odb),
        "netlist": os.path.abspath(args.netlist),
        "patterns": WIDTH,
        "points_compared": len(set(netlist_points) & set(layout_points)),
        "points_only_in_netlist": [list(point) for point in missing],
        "points_only_in_database": [list(point) for point in extra],
        "points_differing": [list(point) for point in differing],
    }
    print(f"eco_patch: {record['points_compared']} points compared, {len(differing)} differ, "
          f"{len(missing)} only in the netlist, {len(extra)} only in the database")
    for point in differing:
        print(f"eco_patch: differs: {point}")

    if args.verify:
        with open(args.record, "w") as handle:
            json.dump(record, handle, indent=1)
        if differing or missing or extra:
            print("eco_patch: FAIL the database differs from the netlist")
            sys.exit(1)
        print("eco_patch: PASS the database matches the netlist")
        return

    if missing or extra:
        raise SystemExit("eco_patch: the register sets differ, which this patch does not handle")

    # database nets by signature
    # Every signal net of the database is simulated, so a cone can stop at any net with its function.
    by_signature = {}
    for name in list(layout.driver) + sorted(layout.inputs):
        value = layout.evaluate(name, functions)
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < MIN_MINORITY:
            continue
        by_signature.setdefault(value, []).append(name)
    checked = {"proved": 0, "refuted": 0, "too_wide": 0}

    added = []
    connected = []
    created_nets = {}
    counter = [0]

    def realize(net):
        """The database net that carries the netlist net's function, copying gates where needed."""
        if net in created_nets:
            return created_nets[net]
        # A net of the database is reused only when it is proved equal over every assignment of the
        # leaves of both cones, because random patterns miss a difference on rare inputs (r15: a reset
        # AND a condition that was 1 in all 4,096 patterns matched the reset alone).
        value = netlist.evaluate(net, functions)
        for match in by_signature.get(value, [])[:MAX_CANDIDATES]:
            if exactly_equal(netlist, net, layout, match, MAX_SUPPORT):
                checked["proved"] += 1
                created_nets[net] = block.findNet(match)
                return created_nets[net]
            checked["refuted" if netlist.support(net, MAX_SUPPORT) is not None else "too_wide"] += 1
        source = netlist.driver.get(net)
        if source is None or is_sequential(netlist.cells[source[0]][0], functions):
            raise SystemExit(f"eco_patch: no database net carries the leaf {net}")
        name, pin = source
        master_name, pins = netlist.cells[name]
        master = db.findMaster(master_name)
        if master is None:
            raise SystemExit(f"eco_patch: no master {master_name}")
        inputs = {input_pin: realize(pins[input_pin]) for input_pin in functions[master_name]["inputs"]
                  if pins.get(input_pin) is not None}
        cell_name = f"{args.prefix}_cell_{counter[0]}"
        net_name = f"{args.prefix}_net_{counter[0]}"
        counter[0] += 1
        inst = odb.dbInst_create(block, master, cell_name)
        output = odb.dbNet_create(block, net_name)
        inst.findITerm(pin).connect(output)
        for input_pin, input_net in inputs.items():
            inst.findITerm(input_pin).connect(input_net)
        added.append({"cell": cell_name, "master": master_name, "from": name,
                      "inputs": {p: n.getName() for p, n in inputs.items()}, "output": net_name})
        created_nets[net] = output
        return output

    old_nets = []
    for kind, key, pin in differing:
        if kind != "input":
            raise SystemExit(f"eco_patch: output port {key} differs, which this patch does not handle")
        new_net = realize(netlist_points[(kind, key, pin)][1])
        cell = layout_points[(kind, key, pin)][0]
        iterm = objects[cell].findITerm(pin)
        old_nets.append(iterm.getNet())
        iterm.disconnect()
        iterm.connect(new_net)
        connected.append({"cell": cell, "pin": pin, "old_net": old_nets[-1].getName(), "new_net": new_net.getName()})

    # sweep the gates left without a load
    removed = []
    work = list(old_nets)
    while work:
        net = work.pop()
        if net is None:
            continue
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if sinks or net.getBTerms():
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        for iterm in drivers:
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if is_sequential(master, functions) or inst.getMaster().isBlock():
                continue
            if any(other.isOutputSignal() and other.getNet() is not None and other.getNet() != net
                   for other in inst.getITerms()):
                continue
            inputs = [other.getNet() for other in inst.getITerms()
                      if other.isInputSignal() and other.getNet() is not None]
            removed.append({"cell": inst.getName(), "master": master, "output": net.getName(),
                            "inputs": sorted({other.getName() for other in inputs})})
            odb.dbInst_destroy(inst)
            work.extend(inputs)
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)

    # nets whose pins changed, for the route
    touched = set()
    for cell in added:
        touched.update(cell["inputs"].values())
        touched.add(cell["output"])
    for pin in connected:
        touched.add(pin["new_net"])
    for cell in removed:
        touched.update(cell["inputs"])
    touched = sorted(name for name in touched if block.findNet(name) is not None)
    with open(args.nets, "w") as handle:
        handle.write("\n".join(touched) + "\n")

    record["matches"] = checked
    record.update({"cells_added": added, "cells_removed": removed, "pins_connected": connected,
                   "nets_touched": touched})
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"eco_patch: {len(added)} cells added, {len(removed)} removed, {len(connected)} pins connected; "
          f"{checked['proved']} nets reused, each proved over all assignments of its leaves")
    design.writeDb(args.out)


if __name__ == "__main__":
    main()
