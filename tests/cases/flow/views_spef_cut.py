import sys

# drops the parasitics of the first net with a driver and a load
source, target = sys.argv[1], sys.argv[2]
dropped = False
skipping = False
with open(source) as inside, open(target, "w") as outside:
    block = []
    for line in inside:
        if line.startswith("*D_NET") and not dropped:
            block = [line]
            skipping = True
            continue
        if skipping:
            block.append(line)
            if line.startswith("*END"):
                connections = [entry for entry in block if entry.startswith(("*I ", "*P "))]
                if len(connections) >= 2:
                    dropped = True
                    print(f"dropped {block[0].split()[1]}")
                else:
                    outside.writelines(block)
                skipping = False
            continue
        outside.write(line)
if not dropped:
    sys.exit("no net dropped")
