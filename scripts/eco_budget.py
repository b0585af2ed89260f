"""Cell counts of the functional ECO against its targets.

The functional patch may add at most 100 cells and remove at most 50, and the patch and the hold
buffers together may add at most 200. Sign-off's frozen check counts every added cell; this check
tells the patch apart from the hold buffers, from the ECO stage's patch record and session record.
"""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json of the ECO stage")
    parser.add_argument("--record", required=True, help="record.txt of the ECO stage")
    parser.add_argument("--patch-added", type=int, default=100)
    parser.add_argument("--patch-removed", type=int, default=50)
    parser.add_argument("--total-added", type=int, default=200)
    args = parser.parse_args()

    try:
        patch = json.load(open(args.patch))
        added = len(patch["cells_added"])
        removed = len(patch["cells_removed"])
        record = open(args.record).read()
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    sessions = re.findall(r"^hold: (\w+) corner, (\w+) mode", record, flags=re.M)
    counts = [int(count) for count in re.findall(r"^buffers added (\d+)", record, flags=re.M)]
    if len(sessions) != 4 or len(counts) != len(sessions):
        print(f"FAIL input: the record holds {len(sessions)} hold sessions and {len(counts)} buffer counts, "
              "not 4 of each")
        return 1
    buffers = sum(counts)

    checks = [
        ("patch_added", added, args.patch_added, "cells added by the functional patch"),
        ("patch_removed", removed, args.patch_removed, "cells removed by the functional patch"),
        ("total_added", added + buffers, args.total_added, "cells added by the patch and the hold buffers"),
    ]
    status = 0
    for item, value, limit, text in checks:
        verdict = "PASS" if value <= limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} {item}: {value} {text} (at most {limit})")
    for (corner, mode), count in zip(sessions, counts):
        print(f"     hold buffers, {mode} at {corner}: {count}")
    return status


if __name__ == "__main__":
    sys.exit(main())
