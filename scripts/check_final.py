import argparse
import json
import re
import sys
import tomllib

from openroad import Design, Tech

SLVT_SHARE = 0.28
PLANNED_INSTANCES = 48000
MACROS = 12
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

failures = []


def fail(item, detail):
    failures.append(item)
    if failures.count(item) <= 10:
        print(f"FAIL {item}: {detail}")


def passed(item, detail):
    if item not in failures:
        print(f"PASS {item}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def physical_only(master):
    return master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP") \
        or PHYSICAL_NAMES.match(master.getName()) is not None


def sort_instances(block):
    macros, cells, physical = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif physical_only(master):
            physical.append(inst)
        else:
            cells.append(inst)
    return macros, cells, physical


def check_slvt(cells):
    if not cells:
        fail("slvt", "the database has no standard cell")
        return
    slvt = 0
    for inst in cells:
        name = inst.getMaster().getName()
        flavour = FLAVOUR.search(name)
        if flavour is None:
            fail("slvt", f"{name} is not an ASAP7 cell of a known threshold voltage")
        elif flavour.group(1) == "SL":
            slvt += 1
    share = slvt / len(cells)
    detail = (f"{slvt:,} of {len(cells):,} standard cells are SLVT ({share:.1%}), limit {SLVT_SHARE:.0%} by the "
              f"specification's Other targets, tap, filler and decap cells and the macros not counted")
    if share > SLVT_SHARE:
        fail("slvt", detail)
    passed("slvt", detail)


def check_utilization(block, outline, limit, macros, cells, physical):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    for label, actual, planned in (("die", die, outline["die_um"]), ("core", core, outline["core_um"])):
        if any(abs(a - p) > 1e-3 for a, p in zip(actual, planned)):
            fail("utilization", f"the {label} is {[round(v, 3) for v in actual]} um, the outline's {planned}")

    if len(macros) != MACROS:
        fail("utilization", f"found {len(macros)} macros, planned {MACROS}, so the free core is unknown")
        return
    halo = outline["halo_um"]
    boxes = [box_um(block, inst.getBBox()) for inst in macros]
    row = [min(b[0] for b in boxes) - halo, core[1], max(b[2] for b in boxes) + halo, max(b[3] for b in boxes) + halo]
    free = (core[2] - core[0]) * (core[3] - core[1]) - (row[2] - row[0]) * (row[3] - row[1])
    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in cells)
    synthesized = outline["cell_area_um2"] / free

    logic = len(cells) + len(macros)
    everything = logic + len(physical)
    unplaced = sum(not inst.isPlaced() for inst in macros + cells + physical)
    if logic > limit:
        fail("utilization", f"{logic:,} instances without physical-only cells, above the limit of {limit:,}")
    placement = "all placed" if not unplaced else f"{unplaced:,} of them not placed"
    passed("utilization", f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um as the outline, standard cells "
           f"other than tap, filler and decap cells {area:,.0f} um2 in {area / free:.1%} of the free core of "
           f"{free:,.0f} um2 ({synthesized:.1%} synthesized), {everything:,} instances with the macros, {placement}, "
           f"{logic:,} without the {len(physical):,} tap, filler and decap cells ({logic / PLANNED_INSTANCES:.0%} "
           f"of the planned {PLANNED_INSTANCES:,}, limit {limit:,})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    try:
        with open(args.outline) as stream:
            outline = json.load(stream)
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        open(args.odb).close()
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
    missing = [key for key in ("die_um", "core_um", "halo_um", "cell_area_um2") if key not in outline]
    if missing:
        print(f"FAIL input: {args.outline} has no {', '.join(missing)}")
        sys.exit(1)
    if not isinstance(limits.get("cells"), int):
        print(f"FAIL input: {args.limits} gives no cell count")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(args.odb)
    except Exception as error:
        print(f"FAIL input: {args.odb} cannot be read: {error!r}")
        sys.exit(1)
    block = design.getBlock()
    if block is None:
        print(f"FAIL input: {args.odb} holds no design")
        sys.exit(1)

    macros, cells, physical = sort_instances(block)
    checks = [
        ("slvt", lambda: check_slvt(cells)),
        ("utilization", lambda: check_utilization(block, outline, limits["cells"], macros, cells, physical)),
    ]
    for item, check in checks:
        try:
            check()
        except Exception as error:
            fail(item, f"the check stopped: {error!r}")
    print(f"check_final: {len(set(failures))} items failed")
    sys.exit(1 if failures else 0)


main()
