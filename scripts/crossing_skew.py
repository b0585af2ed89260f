import argparse
import re
import statistics
import sys

LIMIT = 80.0
CORNERS = {"slow": "SS", "fast": "FF"}
COLUMNS = ["launch_clock", "launch_register", "launch_arrival_ps", "capture_clock", "capture_register",
           "capture_arrival_ps", "difference_ps", "unit", "capture_pins"]
VERDICTS = ("insertion", "skew", "crossings", "groups", "ports")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL input: cannot read {path} ({error.strerror})")
    stopped = [line for line in lines if line.startswith("stopped at ")]
    if stopped:
        raise SystemExit(f"FAIL input: {path} {stopped[0]}")
    found = {match.group(1) for line in lines if (match := re.match(r"^(?:PASS|FAIL) (\w+): ", line))}
    if lines[:1] != ["clock report"] or found != set(VERDICTS) or len(lines) < 5:
        raise SystemExit(f"FAIL input: {path} is not a complete clock report")
    if any(re.match(r"^FAIL crossings: not computed", line) for line in lines):
        raise SystemExit(f"FAIL input: {path} has no crossing pairs")
    return lines[1:5]


def read_pairs(path):
    pairs = {}
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL input: cannot read {path} ({error.strerror})")
    if not rows or rows[0].split("\t") != COLUMNS:
        raise SystemExit(f"FAIL input: {path} does not start with the clock report's pair columns")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            launch_time, capture_time, difference = (float(fields[index]) for index in (2, 5, 6))
        except ValueError:
            raise SystemExit(f"FAIL input: {path} line {number} cannot be read: {row}")
        key = (fields[0], fields[1], fields[3], fields[4])
        if key in pairs:
            raise SystemExit(f"FAIL input: {path} line {number} repeats a pair")
        pairs[key] = {"launch": launch_time, "capture": capture_time, "difference": difference,
                      "unit": fields[7], "pins": fields[8]}
    if not pairs:
        raise SystemExit(f"FAIL input: {path} has no pair")
    return pairs


def pair_name(key, pins=""):
    launch_clock, launch, capture_clock, capture = key
    return f"{launch_clock} {launch} > {capture_clock} {capture}" + (f" ({pins})" if pins else "")


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-report", required=True)
        parser.add_argument(f"--{corner}-pairs", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    # inputs
    headers = {}
    corners = {}
    for corner in CORNERS:
        headers[corner] = read_report(getattr(arguments, f"{corner}_report"))
        corners[corner] = read_pairs(getattr(arguments, f"{corner}_pairs"))
    databases = {corner: headers[corner][0].split(" at the ")[0] for corner in CORNERS}
    if len(set(databases.values())) != 1:
        raise SystemExit(f"FAIL input: the corners read different databases {sorted(databases.values())}")
    keys = set(corners["slow"])
    if keys != set(corners["fast"]):
        only = sorted(keys.symmetric_difference(corners["fast"]))
        raise SystemExit(f"FAIL input: {len(only)} pairs are found at one corner only, first {pair_name(only[0])}")
    for key in keys:
        if corners["slow"][key]["unit"] != corners["fast"][key]["unit"]:
            raise SystemExit(f"FAIL input: the corners disagree on the unit of {pair_name(key)}")

    def worst(key):
        return max(abs(corners[corner][key]["difference"]) for corner in CORNERS)

    ranked = sorted(keys, key=lambda key: (-worst(key), key))

    # full table
    with open(arguments.table, "w") as table:
        table.write("\t".join(["launch_clock", "launch_register", "capture_clock", "capture_register", "unit",
                               "capture_pins"] + [f"{name}_{tag}_ps" for tag in CORNERS.values()
                                                  for name in ("launch", "capture", "difference")]
                              + ["over_limit"]) + "\n")
        for key in ranked:
            slow = corners["slow"][key]
            times = [f"{corners[corner][key][name]:.1f}" for corner in CORNERS
                     for name in ("launch", "capture", "difference")]
            table.write("\t".join(list(key) + [slow["unit"], slow["pins"]] + times
                                  + ["yes" if worst(key) > LIMIT else "no"]) + "\n")

    # groups
    groups = {}
    for key in keys:
        groups.setdefault((key[0], key[2], corners["slow"][key]["unit"]), []).append(key)
    lines = ["crossing skew"]
    lines.append(f"{databases['slow']} at SS and FF, {headers['slow'][0].split(', ', 1)[1]}, one clock report a corner")
    lines += headers["slow"][1:3]
    lines.append("a pair is a register of one clock of the clk_in family whose data reaches a register of another")
    lines.append(f"difference = capture - launch, limit {LIMIT:.0f} ps on its size (block specification, Clock tree)")
    scan_only = sum(1 for key in keys if corners["slow"][key]["pins"] == "SI")
    lines.append(f"{len(keys)} pairs in {len(groups)} groups, {scan_only} of them only through the scan input,"
                 f" every pair in {arguments.table.rsplit('/', 1)[-1]}")
    lines += ["", "groups (ps, the worst pair is the one with the largest difference at either corner)",
              f"{'launch':8} {'capture':8} {'unit':28} {'pairs':>5} {'mean SS':>8} {'mean FF':>8}"
              f" {'worst SS':>9} {'worst FF':>9}"]
    for group in sorted(groups):
        members = groups[group]
        means = [statistics.mean(corners[corner][key]["difference"] for key in members) for corner in CORNERS]
        top = min(members, key=lambda key: (-worst(key), key))
        over = "  over" if worst(top) > LIMIT else ""
        lines.append(f"{group[0]:8} {group[1]:8} {group[2]:28} {len(members):5d} {means[0]:8.1f} {means[1]:8.1f}"
                     f" {corners['slow'][top]['difference']:9.1f} {corners['fast'][top]['difference']:9.1f}{over}")
        lines.append(f"{'':18}{top[1]} > {top[3]}")

    lines += ["", "worst pairs (ps)"]
    verdict = []
    for corner, tag in CORNERS.items():
        order = sorted(keys, key=lambda key: (-abs(corners[corner][key]["difference"]), key))
        lines.append(f"{tag}, difference, launch arrival > capture arrival")
        for key in order[:10]:
            pair = corners[corner][key]
            lines.append(f"  {pair['difference']:7.1f}  {pair['launch']:6.1f} {key[0]:8} {key[1]}")
            lines.append(f"  {'':7}  {pair['capture']:6.1f} {key[2]:8} {key[3]} ({pair['pins']})")
        first = corners[corner][order[0]]
        verdict.append(f"{first['difference']:.1f} ps at {tag} ({order[0][1]} to {order[0][3]})")
    over = [key for key in keys if worst(key) > LIMIT]
    state = "FAIL" if over else "PASS"
    lines += ["", f"{state} crossings: {len(over)} of {len(keys)} pairs over, largest differences "
              + " and ".join(verdict) + f", limit {LIMIT:.0f} ps"]
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
