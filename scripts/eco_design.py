"""Write the design file of the ECO's patched copy."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the frozen design file")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project root")
    parser.add_argument("--test", action="append", default=[], help="bench test added by the patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = args.copy.rstrip("/")

    # sources and bench files come from the copy, everything else stays with the project
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} is missing from the patched copy")
    for test in args.test:
        plusarg = f"+test={test}"
        if plusarg not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(plusarg)

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
