import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.53
ASPECT = 1.6
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 2.16

# A pair's channel carries both macros' pin edges (2 x 267 pins on M4), their read mux and about five hold
# buffers on each macro input, some 150 um2 of cells. 9 um less two halos leaves 6 um of rows, 500 um2.
CHANNEL = 9.0
HALO = 1.5
BACK_GAP = 2 * HALO

# The lower macro of a TIE stack obstructs M4 over its whole box, and rd_out[0] of the macro above lies 48 nm
# over its own bottom edge, short of the 72 nm that M4 wants from wide metal. Two M4 pitches between them clear
# every M4 shape of the upper macro and keep its pins on the tracks.
STACK_GAP = 0.096

FROZEN_CORE = (228.906, 141.480)

EDGE_MACRO = "fakeram_256x128"
TIE_MACRO = "fakeram_256x64"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def load(path):
    # the Tech object must outlive the design
    global tech
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return design, design.getBlock()


def find_macros(block):
    """Edge-store pairs A(k)/B(k) and TIE macros by index, from their instance paths."""
    pairs = {}
    ties = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName().replace("\\", "")
        edge = re.search(r"u_edge_store[./]u_ram_([ab])(\d)[./]u_macro$", name)
        tie = re.search(r"u_tie_store[./]u_ram(\d)[./]u_macro$", name)
        if edge and master.getName() == EDGE_MACRO:
            pairs.setdefault(int(edge.group(2)), {})[edge.group(1)] = inst
        elif tie and master.getName() == TIE_MACRO:
            ties[int(tie.group(1))] = inst
        else:
            sys.exit(f"floorplan: macro {name} ({master.getName()}) is not part of the plan")
    if sorted(pairs) != [0, 1, 2, 3] or any(sorted(p) != ["a", "b"] for p in pairs.values()):
        sys.exit(f"floorplan: expected edge-store pairs 0 to 3 with A and B, found {sorted(pairs)}")
    if sorted(ties) != [0, 1, 2, 3]:
        sys.exit(f"floorplan: expected TIE macros 0 to 3, found {sorted(ties)}")
    return pairs, ties


def row_layout(block, pairs, ties):
    """Offsets of every macro from the west end of the row, as (inst, x, y, orient)."""
    edge_width = microns(block, pairs[0]["a"].getMaster().getWidth())
    tie_width = microns(block, ties[0].getMaster().getWidth())
    tie_height = microns(block, ties[0].getMaster().getHeight())
    places = []
    x = HALO
    for k in range(4):
        places.append((pairs[k]["a"], x, 0.0, "MY"))
        x += edge_width + CHANNEL
        places.append((pairs[k]["b"], x, 0.0, "R0"))
        x += edge_width + BACK_GAP
    places.append((ties[0], x, 0.0, "MY"))
    places.append((ties[1], x, tie_height + STACK_GAP, "MY"))
    x += tie_width + CHANNEL
    places.append((ties[2], x, 0.0, "R0"))
    places.append((ties[3], x, tie_height + STACK_GAP, "R0"))
    x += tie_width + HALO
    return places, x


def scan_area_growth(block):
    """Area that the scan swap adds to every DFFHQN flop."""
    growth = 0.0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if not match:
            continue
        scan = block.getDb().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan is None:
            sys.exit(f"floorplan: no scan twin for {name}")
        growth += scan.getWidth() * scan.getHeight() - inst.getMaster().getWidth() * inst.getMaster().getHeight()
    return growth / block.getDbUnitsPerMicron() ** 2


def outline(synth_odb, out_dir):
    design, block = load(synth_odb)
    pairs, ties = find_macros(block)
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    scan_growth = scan_area_growth(block)
    cells = cell_area + scan_growth

    _, row_width = row_layout(block, pairs, ties)
    macro_height = microns(block, pairs[0]["a"].getMaster().getHeight())
    blocked = row_width * (macro_height + HALO)

    # core area = cells / 53% + blocked, with the die at 1.6:1
    core_area = cells / UTILIZATION + blocked
    margin = 2 * CORE_MARGIN
    a, b, c = ASPECT, -margin * (ASPECT + 1), margin * margin - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap(ASPECT * die_height - margin, SITE_WIDTH)
    core_height = snap(die_height - margin, ROW_HEIGHT)
    widened = core_width < row_width
    if widened:
        core_width = snap(row_width, SITE_WIDTH)
        core_height = snap((core_width + margin) / ASPECT - margin, ROW_HEIGHT)

    # The outline was frozen with the RTL (228.906 x 141.480 um of core). A later netlist of slightly
    # less area must not shrink it, since the die area is a goal of the layout.
    rule_core = [core_width, core_height]
    core_width, core_height = FROZEN_CORE

    die = [0.0, 0.0, core_width + margin, core_height + margin]
    core = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height]
    free = core_width * core_height - blocked
    report = {
        "synth_cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "cell_area_um2": round(cells, 1),
        "macro_area_um2": round(macro_area, 1),
        "macro_row_width_um": round(row_width, 3),
        "macro_row_blocked_um2": round(blocked, 1),
        "halo_um": HALO,
        "channel_um": CHANNEL,
        "back_gap_um": BACK_GAP,
        "target_utilization": UTILIZATION,
        "rule_core_um": [round(v, 3) for v in rule_core],
        "die_um": [round(v, 3) for v in die],
        "core_um": [round(v, 3) for v in core],
        "core_area_um2": round(core_width * core_height, 1),
        "free_area_um2": round(free, 1),
        "utilization": round(cells / free, 4),
        "aspect": round(die[2] / die[3], 4),
        "widened_to_macro_row": widened,
    }
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "floorplan.json"), "w") as stream:
        json.dump(report, stream, indent=2)
    with open(os.path.join(out_dir, "outline.mk"), "w") as stream:
        stream.write(f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n")
        stream.write(f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
        stream.write(f"export MACRO_ROWS_HALO_X = {HALO}\n")
        stream.write(f"export MACRO_ROWS_HALO_Y = {HALO}\n")
    for key, value in report.items():
        print(f"floorplan: {key} = {value}")


def place_macros(block, pairs, ties):
    core = block.getCoreArea()
    x0 = microns(block, core.xMin())
    y0 = microns(block, core.yMin())
    places, row_width = row_layout(block, pairs, ties)
    if row_width > microns(block, core.dx()) + 1e-6:
        sys.exit(f"floorplan: the macro row ({row_width:.2f} um) is wider than the core")
    placed = []
    for inst, x, y, orient in places:
        inst.setOrient(orient)
        inst.setLocation(dbu(block, snap(x0 + x, SITE_WIDTH)), dbu(block, y0 + y))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()

        # The halo is a placement blockage too, so that global placement keeps cells out of it, and not
        # only the legaliser, which finds no rows there.
        halo = dbu(block, HALO)
        odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        placed.append({"name": inst.getName(), "orient": orient,
                       "box_um": [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]})
    return placed


def place_pins(design, block, band_bottom):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    top = height - 2.0

    def constrain(side, low, high, ports):
        design.evalTclString(f"set_io_pin_constraint -region {side}:{low:.3f}-{high:.3f} -group -order "
                             f"-pin_names [get_ports {{{ports}}}]")

    # west: adc word, trigger and reset over the front end
    constrain("left", band_bottom, top, "rst_n record_start adc_valid adc_data[*]")
    # east: the stream over the serialiser
    constrain("right", band_bottom, top, "tie_tready tie_tvalid tie_tlast tie_tkeep[*] tie_tdata[*]")
    # north: scan and test west of the APB, the APB in the middle, clk_in at the north-east corner
    constrain("top", 0.10 * width, 0.30 * width, "test_mode scan_en scan_in[*] scan_out[*]")
    constrain("top", 0.32 * width, 0.68 * width,
              "pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr[*] "
              "apb_pwdata[*] apb_prdata[*]")
    constrain("top", width - 6.0, width - 2.0, "clk_in")
    design.evalTclString("place_pins -hor_layers M4 -ver_layers M5")


def place(floorplan_odb, out_odb):
    design, block = load(floorplan_odb)
    pairs, ties = find_macros(block)
    placed = place_macros(block, pairs, ties)
    tallest = max(box["box_um"][3] for box in placed)
    place_pins(design, block, tallest + HALO)
    design.writeDb(out_odb)

    report_path = os.path.join(os.path.dirname(os.path.abspath(out_odb)), "2_2_floorplan_macro.json")
    with open(report_path, "w") as stream:
        json.dump({"macros": placed}, stream, indent=2)
    for macro in placed:
        print(f"floorplan: {macro['name']} {macro['orient']} {macro['box_um']}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("outline", "place"):
        sys.exit("usage: floorplan.py outline SYNTH_ODB OUT_DIR | place FLOORPLAN_ODB OUT_ODB")
    if sys.argv[1] == "outline":
        outline(sys.argv[2], sys.argv[3])
    else:
        place(sys.argv[2], sys.argv[3])
