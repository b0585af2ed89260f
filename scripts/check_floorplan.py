import argparse
import json
import re
import sys
from fractions import Fraction

from openroad import Design, Tech

UTILIZATION = 0.53
UTILIZATION_BAND = 0.01
PLACED_BAND = (0.50, 0.65)
ASPECT = 1.6
CHANNEL_RANGE = (6.0, 10.0)
STACK_GAP = 0.096
CHAINS = 16
SITE_WIDTH = 0.054
REPEATERS = re.compile(r"^(BUF|INV|HB)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

WEST = re.compile(r"^(adc_data\[\d+\]|adc_valid|record_start|rst_n)$")
EAST = re.compile(r"^(tie_tdata\[\d+\]|tie_tkeep\[\d+\]|tie_tvalid|tie_tlast|tie_tready)$")
APB = re.compile(r"^(apb_\w+(\[\d+\])?|pclk|presetn)$")
TEST = re.compile(r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")

failures = []


def fail(item, detail):
    failures.append(item)
    if failures.count(item) <= 10:
        print(f"FAIL {item}: {detail}")


def passed(item, detail):
    if item not in failures:
        print(f"PASS {item}: {detail}")


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            if "=" in line:
                key, value = line.rstrip("\n").split("=", 1)
                settings[key] = value
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_row(block):
    pairs, ties = {}, {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = plain(inst.getName())
        edge = re.search(r"u_edge_store[./]u_ram_([ab])(\d)[./]u_macro$", name)
        tie = re.search(r"u_tie_store[./]u_ram(\d)[./]u_macro$", name)
        if edge:
            pairs[(edge.group(1), int(edge.group(2)))] = inst
        elif tie:
            ties[int(tie.group(1))] = inst
        else:
            fail("macros", f"{name} is not one of the planned macros")
    return pairs, ties


def check_macros(block, pairs, ties):
    core = box_um(block, block.getCoreArea())
    if len(pairs) != 8 or len(ties) != 4:
        fail("macros", f"found {len(pairs)} edge-store and {len(ties)} TIE macros, planned 8 and 4")
        return
    expected = {}
    for k in range(4):
        expected[pairs[("a", k)]] = "MY"
        expected[pairs[("b", k)]] = "R0"
    for index, inst in ties.items():
        expected[inst] = "MY" if index < 2 else "R0"
    for inst, orient in expected.items():
        if inst.getOrient() != orient:
            fail("macros", f"{plain(inst.getName())} is {inst.getOrient()}, planned {orient}")
    west_to_east = [pairs[(side, k)] for k in range(4) for side in ("a", "b")] + [ties[0], ties[2]]
    boxes = [box_um(block, inst.getBBox()) for inst in west_to_east]
    for inst, box in zip(west_to_east, boxes):
        if abs(box[1] - core[1]) > 1e-3:
            fail("macros", f"{plain(inst.getName())} is not on the south edge of the core")
    for (west, east) in zip(boxes, boxes[1:]):
        if east[0] < west[2]:
            fail("macros", "the macro row is not in order from west to east")
    for low, high in ((ties[0], ties[1]), (ties[2], ties[3])):
        lower, upper = box_um(block, low.getBBox()), box_um(block, high.getBBox())
        if abs(upper[0] - lower[0]) > 1e-3:
            fail("macros", f"{plain(high.getName())} is not above {plain(low.getName())}")
        elif abs(upper[1] - lower[3] - STACK_GAP) > 1e-3:
            fail("macros", f"{plain(high.getName())} stands {upper[1] - lower[3]:.3f} um above "
                 f"{plain(low.getName())}, planned {STACK_GAP} um")
    passed("macros", f"12 macros in one south row, A(k) and the west TIE stack MY, the rest R0, "
           f"{STACK_GAP} um within each TIE stack")


def check_keepouts(block, pairs, ties, halo):
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in list(pairs.values()) + list(ties.values())}
    if not boxes:
        fail("keepouts", "no macro to check")
        return
    kept = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in boxes.values()]
    # Cells are judged only once legalised: global placement still overlaps the macros themselves, and the
    # legaliser can put no cell in a halo, where the rows and placement blockages checked below leave no room.
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = sum(inst.getLocation()[1] in row_origins for inst in cells) >= 0.999 * len(cells)
    if legal:
        for inst in cells:
            if any(overlaps(box_um(block, inst.getBBox()), zone) for zone in kept):
                fail("keepouts", f"{plain(inst.getName())} lies within {halo} um of a macro")
    else:
        print("note keepouts: the placement is not legalised yet, so cells are judged by rows and blockages alone")
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    for name, zone in zip(boxes, kept):
        if not any(b[0] <= zone[0] + 1e-3 and b[1] <= zone[1] + 1e-3 and b[2] >= zone[2] - 1e-3
                   and b[3] >= zone[3] - 1e-3 for b in blockages):
            fail("keepouts", f"no placement blockage covers {plain(name)} and its halo")
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        if any(overlaps(box, zone) for zone in kept):
            fail("keepouts", f"row {row.getName()} enters a macro halo")
    channels = []
    for k in range(4):
        channels.append((f"pair {k}", boxes[pairs[("a", k)].getName()], boxes[pairs[("b", k)].getName()]))
    channels.append(("TIE store", boxes[ties[0].getName()], boxes[ties[2].getName()]))
    for label, west, east in channels:
        width = east[0] - west[2]
        if not CHANNEL_RANGE[0] <= width <= CHANNEL_RANGE[1]:
            fail("keepouts", f"the {label} channel is {width:.2f} um, outside {CHANNEL_RANGE}")
    backs = [(pairs[("b", k)], pairs[("a", k + 1)]) for k in range(3)] + [(pairs[("b", 3)], ties[0])]
    for west, east in backs:
        gap = boxes[east.getName()][0] - boxes[west.getName()][2]
        if not 2 * halo - SITE_WIDTH <= gap <= 2 * halo + 0.2:
            fail("keepouts", f"the backs of {plain(west.getName())} and {plain(east.getName())} are {gap:.2f} um apart")
    judged = "no row, blockage gap or cell" if legal else "no row or blockage gap"
    passed("keepouts", f"{judged} within {halo} um of a macro, channels {CHANNEL_RANGE} um, backs {2 * halo} um")


def check_utilization(block, outline, pairs, ties, halo):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT) > 0.01:
        fail("utilization", f"the outline is {width:.2f} x {height:.2f} um, not {ASPECT}:1 with the long side east-west")
    macros = [box_um(block, inst.getBBox()) for inst in list(pairs.values()) + list(ties.values())]
    row = [min(b[0] for b in macros) - halo, core[1], max(b[2] for b in macros) + halo, max(b[3] for b in macros) + halo]
    free = (core[2] - core[0]) * (core[3] - core[1]) - (row[2] - row[0]) * (row[3] - row[1])
    planned = outline["cell_area_um2"] / free
    if abs(planned - UTILIZATION) > UTILIZATION_BAND:
        fail("utilization", f"synthesized cells fill {planned:.1%} of the free core, outside {UTILIZATION:.0%} +- {UTILIZATION_BAND:.0%}")
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() != "CORE_WELLTAP":
            cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    placed = cells / free
    if not PLACED_BAND[0] <= placed <= PLACED_BAND[1]:
        fail("utilization", f"placed cells fill {placed:.1%} of the free core, outside {PLACED_BAND}")
    passed("utilization", f"synthesized {planned:.1%}, placed {placed:.1%} of the free core {free:.0f} um2, outline {width:.1f} x {height:.1f} um")


def check_pins(block):
    die = box_um(block, block.getDieArea())
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            fail("pins", f"{name} has no pin")
            continue
        box = box_um(block, pins[0].getBBox())
        if box[0] <= die[0] + 1e-3:
            side = "west"
        elif box[2] >= die[2] - 1e-3:
            side = "east"
        elif box[3] >= die[3] - 1e-3:
            side = "north"
        else:
            side = "south"
        sides[name] = (side, box)
        if name == "clk_in":
            expected = "north"
            if box[0] < die[2] - 10.0:
                fail("pins", f"clk_in is {die[2] - box[0]:.1f} um from the north-east corner")
        elif WEST.match(name):
            expected = "west"
        elif EAST.match(name):
            expected = "east"
        elif APB.match(name) or TEST.match(name):
            expected = "north"
        else:
            fail("pins", f"{name} is not in the plan of pins")
            continue
        if side != expected:
            fail("pins", f"{name} is on the {side} edge, planned {expected}")
    test = [box[2] for name, (side, box) in sides.items() if TEST.match(name)]
    apb = [box[0] for name, (side, box) in sides.items() if APB.match(name)]
    if not test or not apb or max(test) > min(apb):
        fail("pins", "the scan and test pins are not all west of the APB pins")
    passed("pins", f"{len(sides)} signal pins on their planned edges")


def check_layers(block, settings):
    for key, allowed in (("MAX_ROUTING_LAYER", ["M7"]), ("MIN_ROUTING_LAYER", LAYERS[:7]),
                         ("MIN_CLK_ROUTING_LAYER", LAYERS[:7])):
        if settings.get(key) not in allowed:
            fail("layers", f"{key} is {settings.get(key)!r}, allowed {allowed}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if supply and layer != "M9":
                    fail("layers", f"supply pin {bterm.getName()} is on {layer}, planned M9")
                if not supply and layer in ("M8", "M9"):
                    fail("layers", f"signal pin {bterm.getName()} is on {layer}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        supply_layers.add(box.getTechLayer().getName())
    if not {"M8", "M9"} <= supply_layers:
        fail("layers", f"the supply grid has no mesh on M8 and M9 (layers {sorted(supply_layers)})")
    passed("layers", f"signals M1 to {settings.get('MAX_ROUTING_LAYER')}, supply pins on M9, mesh on M8 and M9")


def sync_first_stages(block, rtlil):
    paths = []
    with open(rtlil) as stream:
        for line in stream:
            match = re.match(r"^module \\cdr_sync\$[^.]+\.(\S+)$", line)
            if match:
                paths.append(match.group(1) + ".")
    if not paths:
        fail("chains", f"no cdr_sync instance in {rtlil}")
    firsts = set()
    for path in paths:
        stages = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(path)
                  and inst.getMaster().getName().startswith("SDFH")]
        fed = set()
        for inst in stages:
            net = inst.findITerm("QN").getNet()
            for hop in range(3):
                if net is None:
                    break
                following = None
                for iterm in net.getITerms():
                    if iterm.isInputSignal() and iterm.getMTerm().getName() == "D":
                        fed.add(iterm.getInst().getName())
                    elif iterm.isInputSignal() and re.match(r"^(BUF|INV)", iterm.getInst().getMaster().getName()):
                        following = iterm.getInst().findITerm("Y").getNet()
                net = following
        firsts |= {inst.getName() for inst in stages if inst.getName() not in fed}
    return firsts


def through_buffer(net, downstream):
    """The net on the other side of the single buffer hanging on net, or net itself."""
    if downstream:
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            return loads[0].getInst().findITerm("Y").getNet()
    else:
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return drivers[0].getInst().findITerm("A").getNet()
    return net


def scan_inputs(net, flops, end_name):
    """Scan flops whose SI the net reaches through repeaters, or "end" where it reaches the chain's end."""
    found = []
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current.getName() == end_name:
            return "end"
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in flops:
                found.append(inst)
            elif REPEATERS.match(inst.getMaster().getName()) and inst.getName() not in flops:
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    frontier.append(output)
    return found


def clock_source(flop):
    """The port or cell pin that a flop's clock comes from, through buffers and inverters."""
    net = flop.findITerm("CLK").getNet()
    for hop in range(100):
        if net is None:
            return "nothing"
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"net {net.getName()}"
        inst = drivers[0].getInst()
        if not REPEATERS.match(inst.getMaster().getName()):
            return f"{plain(inst.getName()).replace('/', '.')}/{drivers[0].getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return "a loop"


def check_lengths(chains, sources):
    """Chain lengths against the split of the chains among the clock domains.

    Within a domain the lengths differ by at most one flop. A domain has a further chain only if taking it
    away would leave that domain with at least as many flops per chain as any other domain has, which makes
    the longest chain the least that any split of CHAINS chains allows (the least L for which the sum over
    the domains of ceil(flops / L) is at most CHAINS)."""
    flops = {}
    for source in sources.values():
        flops[source] = flops.get(source, 0) + 1
    lengths = {}
    for source, length in chains:
        lengths.setdefault(source, []).append(length)
    for source, count in sorted(flops.items()):
        if source not in lengths:
            fail("chains", f"no chain holds the {count} flops clocked from {source}")
    for source, found in sorted(lengths.items()):
        if max(found) - min(found) > 1:
            fail("chains", f"the chains clocked from {source} run from {min(found)} to {max(found)} flops")
    densest = max(Fraction(flops[source], len(found)) for source, found in lengths.items())
    for source, found in sorted(lengths.items()):
        if len(found) > 1 and Fraction(flops[source], len(found) - 1) < densest:
            fail("chains", f"{source} has {len(found)} chains for {flops[source]} flops, one more than its share")
    bound = 1
    while sum(-(-count // bound) for count in flops.values()) > CHAINS:
        bound += 1
    every = [length for _, length in chains]
    if max(every) > bound:
        fail("chains", f"the longest chain has {max(every)} flops, and the domains allow {bound}")
    split = ", ".join(f"{source} {flops[source]} flops in {len(found)}" for source, found in sorted(lengths.items()))
    return f"longest allowed {bound}; {split}"


def check_chains(block, rtlil):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    if not flops:
        fail("chains", "the design has no scan flop")
        return
    scan_enable = block.findBTerm("scan_en")
    enable_net = scan_enable.getNet() if scan_enable else None
    enable_nets = {enable_net.getName()} if enable_net else set()
    if enable_net:
        buffered = through_buffer(enable_net, True)
        frontier = [buffered] if buffered is not None else []
        while frontier:
            net = frontier.pop()
            enable_nets.add(net.getName())
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                    frontier.append(iterm.getInst().findITerm("Y").getNet())
    firsts = sync_first_stages(block, rtlil)
    sources = {name: clock_source(inst) for name, inst in flops.items()}
    seen = set()
    chains = []
    for chain in range(CHAINS):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if port_in is None or port_out is None or port_in.getNet() is None or port_out.getNet() is None:
            fail("chains", f"chain {chain} has no connected scan_in or scan_out port")
            continue
        end_net = through_buffer(port_out.getNet(), False)
        net = through_buffer(port_in.getNet(), True)
        length = 0
        last = None
        clocks = set()
        while net is not None and length <= len(flops):
            reached = scan_inputs(net, flops, end_net.getName())
            if last is not None and reached == "end":
                break
            if not isinstance(reached, list) or len(reached) != 1:
                fail("chains", f"chain {chain} breaks after {length} flops at net {net.getName()}")
                last = None
                break
            last = reached[0]
            if last.getName() in seen:
                fail("chains", f"{plain(last.getName())} is on two chains or twice on one")
                last = None
                break
            seen.add(last.getName())
            clocks.add(sources[last.getName()])
            length += 1
            net = last.findITerm("QN").getNet()
        if last is None:
            continue
        if len(clocks) > 1:
            fail("chains", f"chain {chain} holds flops clocked from {', '.join(sorted(clocks))}")
            continue
        chains.append((clocks.pop(), length))
        if last.getName() in firsts:
            fail("chains", f"chain {chain} ends on the synchroniser's first stage {plain(last.getName())}")
    missing = len(flops) - len(seen)
    if missing:
        fail("chains", f"{missing} scan flops are on no chain")
    for inst in flops.values():
        net = inst.findITerm("SE").getNet()
        if net is None or net.getName() not in enable_nets:
            fail("chains", f"{plain(inst.getName())} has SE off scan_en")
    if len(chains) < CHAINS:
        fail("chains", f"only {len(chains)} of {CHAINS} chains are whole and on one clock")
        return
    split = check_lengths(chains, sources)
    lengths = [length for _, length in chains]
    passed("chains", f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, each on one clock, "
           f"{len(seen)} flops; {split}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--rtlil", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        with open(args.outline) as stream:
            outline = json.load(stream)
        open(args.rtlil).close()
        open(args.odb).close()
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
    for key in ("MACRO_ROWS_HALO_X", "MAX_ROUTING_LAYER"):
        if key not in settings:
            print(f"FAIL input: {args.settings} has no {key}")
            sys.exit(1)
    if "cell_area_um2" not in outline:
        print(f"FAIL input: {args.outline} has no cell_area_um2")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    halo = float(settings["MACRO_ROWS_HALO_X"])

    pairs, ties = macro_row(block)
    checks = [
        ("macros", lambda: check_macros(block, pairs, ties)),
        ("keepouts", lambda: check_keepouts(block, pairs, ties, halo)),
        ("utilization", lambda: check_utilization(block, outline, pairs, ties, halo)),
        ("pins", lambda: check_pins(block)),
        ("layers", lambda: check_layers(block, settings)),
        ("chains", lambda: check_chains(block, args.rtlil)),
    ]
    for item, check in checks:
        try:
            check()
        except Exception as error:
            fail(item, f"the check stopped: {error!r}")
    print(f"check_floorplan: {len(set(failures))} items failed")
    sys.exit(1 if failures else 0)


main()
