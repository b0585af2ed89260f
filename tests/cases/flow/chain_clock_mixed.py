import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^(BUF|INV|HB)", drivers[0].getInst().getMaster().getName()):
            return net.getName()
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def follower(flop):
    scan_inputs = [iterm.getInst() for iterm in flop.findITerm("QN").getNet().getITerms()
                   if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
    return scan_inputs[0] if len(scan_inputs) == 1 else None


flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: inst.getName())
roots = {flop.getName(): clock_root(flop) for flop in flops}
counts = {}
for root in roots.values():
    counts[root] = counts.get(root, 0) + 1
main_clock = max(counts, key=counts.get)

# a flop from the middle of a chain on another clock, moved into the middle of a chain on the main clock
moved = next(flop for flop in flops if roots[flop.getName()] != main_clock and follower(flop))
before = moved.findITerm("SI").getNet()
host = next(flop for flop in flops if roots[flop.getName()] == main_clock and follower(flop)
            and flop.findITerm("QN").getNet().getName() != before.getName()
            and follower(flop).getName() != moved.getName())
after = follower(moved)
after.findITerm("SI").disconnect()
after.findITerm("SI").connect(before)

host_next = follower(host)
host_next.findITerm("SI").disconnect()
host_next.findITerm("SI").connect(moved.findITerm("QN").getNet())
moved.findITerm("SI").disconnect()
moved.findITerm("SI").connect(host.findITerm("QN").getNet())
print(f"moved {moved.getName()} ({roots[moved.getName()]}) after {host.getName()} ({main_clock})")
design.writeDb(sys.argv[2])
