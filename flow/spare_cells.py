import math
import os
import sys

import odb
from openroad import Design, Tech

# Every cell of the logic must lie within this distance (x plus y) of a complete cluster. Free sites are
# held to half a micron less, because a cell's centre may sit a little off a sampled point.
SPREAD = 15.0
LATTICE_START = 15.0
LATTICE_STEP = 0.5
CLUSTER_WIDTH = 2.4
SAMPLE_STEP = 0.5

# Cluster mix in placement order, all LVT like the logic around them, so that a spare gate times like the
# gate that it stands in for. A metal-only change cannot swap the flavor. HB4xp67 gives about 30 ps at FF
# (28 to 38 ps into a light load) and HB2xp67 another 15 to 20, enough for a hold miss of some 20 ps.
# Inputs rest at the level that turns a series stack off, so low for NAND-like gates and high for NOR-like
# ones; the flop's clock and data are low.
MIX = [
    ("dff", "DFFHQNx1", "lo"),
    ("xor2", "XOR2x1", "lo"),
    ("aoi22", "AOI22x1", "lo"),
    ("aoi21", "AOI21x1", "lo"),
    ("oai21", "OAI21x1", "hi"),
    ("nand2", "NAND2x1", "lo"),
    ("nor2", "NOR2x1", "hi"),
    ("and2", "AND2x2", "lo"),
    ("or2", "OR2x2", "hi"),
    ("ao21", "AO21x1", "lo"),
    ("tielo", "TIELOx1", None),
    ("tiehi", "TIEHIx1", None),
    ("inv1", "INVx1", "lo"),
    ("inv3", "INVx3", "lo"),
    ("buf2", "BUFx2", "lo"),
    ("buf4", "BUFx4", "lo"),
    ("hb2", "HB2xp67", "lo"),
    ("hb4", "HB4xp67", "lo"),
]
VT = "L"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def subtract(intervals, cut):
    result = []
    for low, high in intervals:
        if cut[1] <= low or cut[0] >= high:
            result.append((low, high))
            continue
        if cut[0] > low:
            result.append((low, cut[0]))
        if cut[1] < high:
            result.append((cut[1], high))
    return result


class Row:
    def __init__(self, row):
        box = row.getBBox()
        self.row = row
        self.x0, self.x1 = box.xMin(), box.xMax()
        self.y0, self.y1 = box.yMin(), box.yMax()
        self.site = row.getSite().getWidth()
        self.origin = row.getOrigin()[0]
        self.free = [(self.x0, self.x1)]
        self.used = []

    def block_out(self, box):
        if box.yMax() <= self.y0 or box.yMin() >= self.y1:
            return
        self.free = subtract(self.free, (box.xMin(), box.xMax()))

    def occupy(self, low, high):
        self.used.append((low, high))

    def fits(self, low, high):
        if not any(low >= a and high <= b for a, b in self.free):
            return False
        return not any(low < b and high > a for a, b in self.used)

    def longest_gap(self, low, high):
        edges = sorted((max(a, low), min(b, high)) for a, b in self.used if b > low and a < high)
        gap, start = 0, low
        for a, b in edges:
            gap = max(gap, a - start)
            start = max(start, b)
        return max(gap, high - start)

    def snap(self, x):
        return self.origin + int(round((x - self.origin) / self.site)) * self.site


def load_rows(block):
    rows = [Row(row) for row in block.getRows()]
    blocked = [blockage.getBBox() for blockage in block.getBlockages()]
    blocked += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = inst.getBBox()
        placed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    for row in rows:
        for box in blocked:
            row.block_out(box)
        for low, high in placed.get(row.y0, []):
            row.occupy(low, high)
    return rows, blocked


def find_regions(block, rows, blocked):
    """The northern strip above the macro row and each channel of rows beside the macros, as
    (name, x0, x1, rows)."""
    barrier = max(box.yMax() for box in blocked)
    north = sorted((row for row in rows if row.y1 > barrier), key=lambda r: r.y0)
    regions = [("north", min(r.x0 for r in north), max(r.x1 for r in north), north)]
    channels = {}
    for row in rows:
        if row.y1 > barrier:
            continue
        for low, high in row.free:
            channels.setdefault((low, high), []).append(row)
    for (low, high), members in sorted(channels.items()):
        members.sort(key=lambda r: r.y0)
        name = f"channel at x {microns(block, low):.2f} to {microns(block, high):.2f}"
        regions.append((name, low, high, members))
    return regions


def lines_of(block, masters, width):
    lines = [[]]
    used = 0
    for kind, master in masters:
        if lines[-1] and used + master.getWidth() > width:
            lines.append([])
            used = 0
        lines[-1].append((kind, master))
        used += master.getWidth()
    return lines


def centres(block, region, pitch):
    """Cluster centres on a regular grid: staggered rows over the strip, from edge to edge, and a column
    along each channel."""
    _, x0, x1, rows = region
    y0, y1 = rows[0].y0, rows[-1].y1
    width, height = x1 - x0, y1 - y0
    pitch = dbu(block, pitch)
    if width < pitch:
        count = max(1, math.ceil(height / (2 * pitch - width)))
        return [((x0 + x1) // 2, y0 + int((k + 0.5) * height / count)) for k in range(count)]
    row_count = max(1, math.ceil(height / pitch))
    column_count = max(1, math.ceil(width / (2 * pitch)))
    step = width / column_count
    points = []
    for j in range(row_count + 1):
        y = y0 + int(j * height / row_count)
        if j % 2 == 0:
            xs = [x0 + i * step for i in range(column_count + 1)]
        else:
            xs = [x0 + (i + 0.5) * step for i in range(column_count)]
        points += [(int(x), y) for x in xs]
    return points


def place_cluster(block, region, centre, lines):
    """Site positions for each line of the cluster on consecutive rows around the centre, or None."""
    _, x0, x1, rows = region
    cx, cy = centre
    levels = {}
    for row in rows:
        levels.setdefault(row.y0, []).append(row)
    heights = sorted(levels)
    nearest = min(range(len(heights)), key=lambda k: abs(heights[k] - cy))
    first = min(max(nearest - len(lines) // 2, 0), len(heights) - len(lines))
    if first < 0:
        return None
    spots = []
    for line, height in zip(lines, heights[first:first + len(lines)]):
        width = sum(master.getWidth() for _, master in line)
        found = None
        for shift in range(0, 400):
            for sign in (1, -1):
                for row in levels[height]:
                    x = row.snap(min(max(cx - width // 2, x0), x1 - width)) + sign * shift * row.site
                    if x >= x0 and x + width <= x1 and row.fits(x, x + width):
                        found = (row, x)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            return None
        spots.append((found[0], found[1], line, width))
    return spots


def distance_to(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return dx + dy


def spread(block, regions, boxes):
    """The largest distance from a point on any free row to its nearest cluster, in um."""
    worst = 0.0
    step = dbu(block, SAMPLE_STEP)
    for _, _, _, rows in regions:
        for row in rows:
            y = (row.y0 + row.y1) // 2
            for low, high in row.free:
                for x in range(low, high + 1, step):
                    worst = max(worst, min(distance_to(box, x, y) for box in boxes))
    return microns(block, worst)


def layout(block, rows, regions, masters):
    for pitch in [LATTICE_START - k * LATTICE_STEP for k in range(10)]:
        for row in rows:
            row.saved = list(row.used)
        plan = []
        for region in regions:
            room = min(row.longest_gap(region[1], region[2]) for row in region[3])
            width = min(dbu(block, CLUSTER_WIDTH), room)
            lines = lines_of(block, masters, width)
            for centre in centres(block, region, pitch):
                spots = place_cluster(block, region, centre, lines)
                if spots is None:
                    sys.exit(f"spare_cells: no room for a cluster at {centre} in the {region[0]}")
                for row, x, _, width in spots:
                    row.occupy(x, x + width)
                plan.append((region[0], spots))
        boxes = []
        for _, spots in plan:
            boxes.append((min(x for _, x, _, _ in spots), min(row.y0 for row, _, _, _ in spots),
                          max(x + w for _, x, _, w in spots), max(row.y1 for row, _, _, _ in spots)))
        worst = spread(block, regions, boxes)
        print(f"spare_cells: lattice pitch {pitch:.1f} um, {len(plan)} clusters, farthest free site {worst:.2f} um")
        if worst <= SPREAD - 0.5:
            return plan, worst
        for row in rows:
            row.used = row.saved
    sys.exit("spare_cells: no lattice brings every free site within reach of a cluster")


def create(block, plan, masters):
    power = block.findNet("VDD")
    ground = block.findNet("VSS")
    if power is None or ground is None:
        sys.exit("spare_cells: the floorplan has no VDD or VSS net")
    ties = {kind: level for kind, _, level in MIX}
    for index, (region, spots) in enumerate(plan):
        prefix = f"spare_c{index:02d}"
        cells = {}
        for row, x, line, _ in spots:
            for kind, master in line:
                inst = odb.dbInst_create(block, master, f"{prefix}_{kind}")
                inst.setOrient(row.row.getOrient())
                inst.setLocation(x, row.y0)
                inst.setPlacementStatus("FIRM")
                cells[kind] = inst
                x += master.getWidth()
        nets = {}
        for level, kind in (("lo", "tielo"), ("hi", "tiehi")):
            net = odb.dbNet_create(block, f"{prefix}_{level}")
            output = [term for term in cells[kind].getITerms() if term.isOutputSignal()]
            output[0].connect(net)
            nets[level] = net
        for kind, inst in cells.items():
            for term in inst.getITerms():
                kind_of_pin = term.getSigType()
                if kind_of_pin == "POWER":
                    term.connect(power)
                elif kind_of_pin == "GROUND":
                    term.connect(ground)
                elif term.isInputSignal():
                    term.connect(nets[ties[kind]])

        # dont_touch last, since odb refuses to connect a pin of a dont_touch cell
        for inst in cells.values():
            inst.setDoNotTouch(True)
        for net in nets.values():
            net.setDoNotTouch(True)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_cells.py FLOORPLAN_ODB OUT_ODB REPORT_DIR")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    db = block.getDb()
    masters = []
    for kind, name, _ in MIX:
        master = db.findMaster(f"{name}_ASAP7_75t_{VT}")
        if master is None:
            sys.exit(f"spare_cells: no master {name}_ASAP7_75t_{VT}")
        masters.append((kind, master))

    rows, blocked = load_rows(block)
    regions = find_regions(block, rows, blocked)
    for name, x0, x1, members in regions:
        print(f"spare_cells: {name}, {microns(block, x1 - x0):.2f} um wide, {len(members)} rows")
    plan, worst = layout(block, rows, regions, masters)
    create(block, plan, masters)

    cells = len(plan) * len(MIX)
    os.makedirs(sys.argv[3], exist_ok=True)
    with open(os.path.join(sys.argv[3], "spare_cells.txt"), "w") as report:
        report.write(f"clusters {len(plan)}\ncells {cells}\nfarthest free site {worst:.2f} um\n")
        for index, (region, spots) in enumerate(plan):
            x = min(x for _, x, _, _ in spots)
            y = min(row.y0 for row, _, _, _ in spots)
            report.write(f"spare_c{index:02d} {region} at {microns(block, x):.3f} {microns(block, y):.3f}\n")
    print(f"spare_cells: {len(plan)} clusters of {len(MIX)} cells, {cells} in all")
    design.writeDb(sys.argv[2])


if __name__ == "__main__":
    main()
