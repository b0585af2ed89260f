import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py SPEF NET_LIST OUT_SPEF")
    with open(sys.argv[2]) as stream:
        dropped = {plain(line.strip()) for line in stream if line.strip()}
    names = {}
    found = set()
    skipping = False
    with open(sys.argv[1]) as spef, open(sys.argv[3], "w") as out:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = plain(names.get(key, key))
                skipping = name in dropped
                if skipping:
                    found.add(name)
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = dropped - found
    print(f"spef_drop_nets: {len(found)} of {len(dropped)} nets dropped")
    if missing:
        sys.exit(f"spef_drop_nets: not in the SPEF: {', '.join(sorted(missing)[:5])}")


if __name__ == "__main__":
    main()
