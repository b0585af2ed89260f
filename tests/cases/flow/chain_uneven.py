import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def follower(flop):
    scan_inputs = [iterm.getInst() for iterm in flop.findITerm("QN").getNet().getITerms()
                   if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
    return scan_inputs[0] if len(scan_inputs) == 1 else None


flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: inst.getName())
following = {flop.getName(): follower(flop) for flop in flops}
led = {after.getName() for after in following.values() if after is not None}
chains = []
for flop in flops:
    if flop.getName() not in led:
        chain = [flop]
        while following[chain[-1].getName()] is not None:
            chain.append(following[chain[-1].getName()])
        chains.append(chain)

# a flop taken from the middle of one chain into the middle of another on the same clock net
def clock(flop):
    return flop.findITerm("CLK").getNet().getName()


long_chains = [chain for chain in chains if len(chain) > 10]
clocks = [clock(chain[len(chain) // 2]) for chain in long_chains]
shared = max(clocks, key=clocks.count)
source, target = [chain for chain, net in zip(long_chains, clocks) if net == shared][:2]
middle = len(source) // 2
moved = source[middle]
source[middle + 1].findITerm("SI").disconnect()
source[middle + 1].findITerm("SI").connect(moved.findITerm("SI").getNet())

host = target[len(target) // 2]
target[len(target) // 2 + 1].findITerm("SI").disconnect()
target[len(target) // 2 + 1].findITerm("SI").connect(moved.findITerm("QN").getNet())
moved.findITerm("SI").disconnect()
moved.findITerm("SI").connect(host.findITerm("QN").getNet())
print(f"moved {moved.getName()} after {host.getName()}")
design.writeDb(sys.argv[2])
