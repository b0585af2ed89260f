"""Worst path of each mode, corner and check from a sign-off run's timing reports."""
import re
import sys

timing, commit, run = sys.argv[1:4]
lines = [f"# worst path of each mode, corner and check in {run}'s sign-off (commit {commit}), written by",
         "# scripts/worst_paths.py from the sign-off command's timing reports; slack in ns"]
for mode in ["func", "shift"]:
    for corner in ["SS", "TT", "FF"]:
        for check in ["setup", "hold"]:
            text = open(f"{timing}/{mode}/{corner}/{check}.rpt").read()
            worst = None
            for path in re.split(r"\n(?=Startpoint:)", text):
                start = re.search(r"Startpoint: (\S+)", path)
                end = re.search(r"Endpoint: (\S+)", path)
                slack = re.search(r"(-?[\d.]+)\s+slack", path)
                if start and end and slack:
                    value = float(slack.group(1))
                    if worst is None or value < worst[0]:
                        worst = (value, start.group(1), end.group(1))
            if worst is None:
                sys.exit(f"no path in {mode}/{corner}/{check}.rpt")
            lines.append(f"{mode:5} {corner} {check:5} {worst[0]:9.4f}  {worst[1]}  ->  {worst[2]}")
print("\n".join(lines))
