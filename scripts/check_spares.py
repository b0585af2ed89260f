import argparse
import re
import sys

import odb

NAME = re.compile(r"^spare_c(\d+)_(\w+)$")
SPREAD_UM = 15.0
SHARE_PCT = 3.0

# what a complete cluster must hold, by master name
NEEDED = [
    ("two inverter strengths", r"INVx\d", 2),
    ("two buffer strengths", r"BUFx\d", 2),
    ("NAND2", r"NAND2x", 1),
    ("NOR2", r"NOR2x", 1),
    ("AOI21", r"AOI21x", 1),
    ("OAI21", r"OAI21x", 1),
    ("AOI22 or AO22", r"AO(I)?22x", 1),
    ("XOR2 or XNOR2", r"X(N)?OR2x", 1),
    ("non-scan flop", r"DFFHQNx", 1),
    ("a delay cell of 20 ps or more at FF", r"HB[34]xp67", 1),
    ("TIELO", r"TIELOx", 1),
    ("TIEHI", r"TIEHIx", 1),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")

failures = 0


def report(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise OSError(f"cannot read {path}")
    return db, None, db.getChip().getBlock()


def spares_of(block):
    clusters = {}
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    return clusters


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_count(block, clusters):
    spares = sum(len(cells) for cells in clusters.values())
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
    share = 100.0 * spares / len(cells) if cells else 100.0
    kinds = {}
    for members in clusters.values():
        for kind, inst in members.items():
            kinds.setdefault(f"{kind} ({inst.getMaster().getName()})", 0)
            kinds[f"{kind} ({inst.getMaster().getName()})"] += 1
    print("spare cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    sizes = sorted({len(members) for members in clusters.values()})
    print(f"spare cells by cluster: {len(clusters)} clusters of {', '.join(map(str, sizes))} cells")
    report("count", bool(clusters) and share < SHARE_PCT,
           f"{spares} spare cells in {len(clusters)} clusters, {share:.2f}% of {len(cells)} standard cells "
           f"(limit {SHARE_PCT}%)")


def complete(members):
    masters = [inst.getMaster().getName() for inst in members.values()]
    missing = []
    for label, pattern, distinct in NEEDED:
        found = {name for name in masters if re.match(pattern, name)}
        if len(found) < distinct:
            missing.append(label)
    return missing


def check_mix(block, clusters):
    incomplete = {index: complete(members) for index, members in clusters.items()}
    incomplete = {index: missing for index, missing in incomplete.items() if missing}
    for index, missing in sorted(incomplete.items())[:5]:
        print(f"  cluster {index:02d} lacks {', '.join(missing)}")
    report("mix", not incomplete and bool(clusters),
           f"{len(clusters) - len(incomplete)} of {len(clusters)} clusters complete")
    return [index for index in clusters if index not in incomplete]


def check_ties(block, clusters):
    faults = []
    for index, members in clusters.items():
        ties = {}
        for kind in ("tielo", "tiehi"):
            inst = members.get(kind)
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()] if inst else []
            ties[kind] = outputs[0].getNet() if outputs else None
        for kind, inst in members.items():
            if not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} is not dont_touch")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            for term in inst.getITerms():
                net = term.getNet()
                name = f"{inst.getName()}/{term.getMTerm().getName()}"
                if term.getSigType() in ("POWER", "GROUND"):
                    continue
                if term.isOutputSignal():
                    if kind in ("tielo", "tiehi"):
                        loads = [other for other in net.getITerms() if other.isInputSignal()] if net else []
                        if any(not NAME.match(other.getInst().getName()) or
                               int(NAME.match(other.getInst().getName()).group(1)) != index for other in loads):
                            faults.append(f"{name} drives a cell outside its cluster")
                        if net is not None and net.getBTerms():
                            faults.append(f"{name} drives a port")
                    elif net is not None:
                        faults.append(f"{name} drives net {net.getName()}")
                    continue
                if net is None:
                    faults.append(f"{name} is open")
                elif net not in (ties["tielo"], ties["tiehi"]):
                    faults.append(f"{name} is on {net.getName()}, not a tie of its cluster")
    for fault in faults[:10]:
        print(f"  {fault}")
    report("ties", not faults, f"{len(faults)} faults; every input on a tie cell of its cluster, outputs open, "
           "dont_touch and fixed" if not faults else f"{len(faults)} faults, first: {faults[0]}")


def check_scan(block, clusters):
    faults = []
    for members in clusters.values():
        for inst in members.values():
            for term in inst.getITerms():
                if term.getMTerm().getName() in ("SI", "SE"):
                    faults.append(f"{inst.getName()} has a scan pin")
            if inst.getMaster().getName().startswith("SDF"):
                faults.append(f"{inst.getName()} is a scan flop")
    flops = sum(1 for members in clusters.values() for inst in members.values()
                if inst.getMaster().getName().startswith("DFF"))
    report("scan", not faults, f"{flops} spare flops, none a scan flop and none on a chain (outputs open, "
           "inputs on ties)" if not faults else faults[0])


def check_spread(block, clusters, indices):
    boxes = []
    for index in indices:
        members = clusters[index].values()
        boxes.append((index, min(i.getBBox().xMin() for i in members), min(i.getBBox().yMin() for i in members),
                      max(i.getBBox().xMax() for i in members), max(i.getBBox().yMax() for i in members)))
    if not boxes:
        report("spread", False, "no complete cluster")
        return
    worst = (-1, None, None)
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()) or NAME.match(inst.getName()):
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        best = None
        for index, x0, y0, x1, y1 in boxes:
            distance = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
            if best is None or distance < best[0]:
                best = (distance, index)
        counts[best[1]] = counts.get(best[1], 0) + 1
        if best[0] > worst[0]:
            worst = (best[0], inst.getName(), best[1])
    if not counts:
        report("spread", False, "no placed logic cell")
        return
    distance = microns(block, worst[0])
    print(f"logic cells nearest each cluster: {min(counts.values())} to {max(counts.values())}")
    report("spread", distance <= SPREAD_UM,
           f"farthest logic cell {worst[1]} lies {distance:.2f} um from cluster {worst[2]:02d} (limit {SPREAD_UM} um)")


def check_sites(block, clusters, indices):
    """Every free site of the rows, that is, every place where legalization can put a cell."""
    boxes = []
    for index in indices:
        members = clusters[index].values()
        boxes.append((min(i.getBBox().xMin() for i in members), min(i.getBBox().yMin() for i in members),
                      max(i.getBBox().xMax() for i in members), max(i.getBBox().yMax() for i in members)))
    blocked = [b.getBBox() for b in block.getBlockages()]
    blocked += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    step = int(0.5 * block.getDbUnitsPerMicron())
    worst, where, sites = -1, None, 0
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        cuts = sorted((b.xMin(), b.xMax()) for b in blocked if b.yMin() < box.yMax() and b.yMax() > box.yMin())
        for x in range(box.xMin(), box.xMax() + 1, step):
            if any(low <= x <= high for low, high in cuts):
                continue
            sites += 1
            distance = min(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x0, y0, x1, y1 in boxes) \
                if boxes else None
            if distance is None or distance > worst:
                worst, where = (distance if distance is not None else 10 ** 9), (x, y)
    if not sites or not boxes:
        report("sites", False, "no free site or no complete cluster")
        return
    report("sites", microns(block, worst) <= SPREAD_UM,
           f"{sites} sampled free sites, the farthest at ({microns(block, where[0]):.2f}, "
           f"{microns(block, where[1]):.2f}) lies {microns(block, worst):.2f} um from a complete cluster "
           f"(limit {SPREAD_UM} um)")


def check_frozen(block, clusters, reference_path):
    _, _, reference = load(reference_path)
    before = spares_of(reference)
    faults = []
    for index, members in before.items():
        for kind, old in members.items():
            new = clusters.get(index, {}).get(kind)
            if new is None:
                faults.append(f"{old.getName()} was removed")
                continue
            if new.getMaster().getName() != old.getMaster().getName():
                faults.append(f"{old.getName()} changed from {old.getMaster().getName()} to {new.getMaster().getName()}")
            if new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
                faults.append(f"{old.getName()} moved from {old.getLocation()} to {new.getLocation()}")
    added = sum(len(m) for m in clusters.values()) - sum(len(m) for m in before.values())
    if added > 0:
        faults.append(f"{added} spare cells more than at placement")
    report("frozen", bool(before) and not faults,
           f"{sum(len(m) for m in before.values())} spare cells of {reference_path} kept in name, master and place"
           if not faults else f"{len(faults)} changes, first: {faults[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reference", help="the database where the spare cells were placed")
    parser.add_argument("--legalized", action="store_true", help="judge the logic cells' own places as well")
    args = parser.parse_args()
    try:
        _, _, block = load(args.odb)
    except Exception as error:
        report("input", False, str(error))
        sys.exit(1)
    clusters = spares_of(block)
    check_count(block, clusters)
    indices = check_mix(block, clusters)
    check_ties(block, clusters)
    check_scan(block, clusters)
    check_sites(block, clusters, indices)
    if args.legalized:
        check_spread(block, clusters, indices)
    else:
        print("spread of the logic cells not judged: the cells are not legalized yet (sites judged instead)")
    if args.reference:
        check_frozen(block, clusters, args.reference)
    print(f"spare cells: {'FAIL' if failures else 'PASS'}, {failures} items failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
