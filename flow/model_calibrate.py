#!/usr/bin/env python3
"""Late and early timing models of the block from the one that write_timing_model writes.

usage: model_calibrate.py RAW_LIB BLOCK_TSV MODEL_TSV LATE_LIB EARLY_LIB NOTE

write_timing_model leaves the derates out of its arcs and writes one clock-to-output arc, which serves
setup and hold alike, so its model reads the block's port slacks up to some 20 ps high for setup and
50 ps high for output hold. Each port's arcs are shifted here by the difference between the block's
slack with its derates (BLOCK_TSV) and the raw model's slack under the same port constraints
(MODEL_TSV):
- an input's setup and hold constraints, in both models, by the setup and the hold difference;
- an output's clock-to-output delays by the setup difference in the late model, and by the hold
  difference in the early one.
The shift is exact at the constraints of the model's SDC and is carried unchanged to the other load
points of an output's table. Clock ports keep their clock-tree arcs, and the scan ports, which carry no data in func and which the
model relates to clk_in though their chains run on every clock, keep their raw arcs.
The late model serves max (setup) analysis and the early one min (hold)
analysis: read_liberty -max and -min in OpenSTA. Either alone is optimistic on the other side.
"""
import math
import re
import sys
from pathlib import Path


def slacks(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: unparsed line {line!r}")
        port, setup, hold = fields
        table[port] = tuple(float(value) if re.match(r"^-?[0-9.]+(e[+-]?[0-9]+)?$", value) else math.inf
                            for value in (setup, hold))
    return table


def offsets(block, model, clocks):
    """Per port: (setup shift, hold shift), each None where either side is not timed."""
    shifts = {}
    for port, (block_setup, block_hold) in block.items():
        if port not in model or port in clocks or port.startswith("scan_"):
            continue
        model_setup, model_hold = model[port]
        setup = None if math.isinf(block_setup) or math.isinf(model_setup) else model_setup - block_setup
        hold = None if math.isinf(block_hold) or math.isinf(model_hold) else model_hold - block_hold
        shifts[port] = (setup, hold)
    return shifts


def shift_values(line, delta):
    match = re.match(r'^(\s*values\(")([^"]*)("\);\s*)$', line)
    if not match:
        raise ValueError(f"unparsed values line {line!r}")
    numbers = [float(value) for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value + delta:.5f}" for value in numbers) + match.group(3)


def calibrate(text, shifts, late, library, comment):
    """The model text with each port's arcs shifted; late picks the output side."""
    lines = text.splitlines()
    result = []
    pin = None
    direction = None
    timing_type = None
    table = None
    applied = set()
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("library ("):
            line = re.sub(r"library \([^)]*\)", f"library ({library})", line)
        elif re.match(r"comment\s*:", stripped) and comment is not None:
            line = re.sub(r'comment\s*:\s*".*";', f'comment : "{comment}";', line)
            comment = None
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            direction = None
            timing_type = None
        match = re.match(r"^\s*direction\s*:\s*(\w+)", line)
        if match and pin is not None:
            direction = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if match:
            table = match.group(1)
        if stripped.startswith("values(") and pin in shifts and table is not None:
            setup, hold = shifts[pin]
            delta = None
            if direction == "input" and table.endswith("_constraint"):
                if timing_type in ("setup_rising", "setup_falling"):
                    delta = setup
                elif timing_type in ("hold_rising", "hold_falling"):
                    delta = hold
            elif direction == "output" and table in ("cell_rise", "cell_fall") and timing_type in ("rising_edge", "falling_edge"):
                delta = setup if late else (-hold if hold is not None else None)
            if delta is not None:
                line = shift_values(line, delta)
                applied.add(pin)
        if stripped == "}" and table is not None and stripped.startswith("}"):
            table = None
        result.append(line)
    return "\n".join(result) + "\n", applied


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    raw, block_path, model_path, late_path, early_path, note = sys.argv[1:]
    text = Path(raw).read_text()
    match = re.search(r"library \(([^)]*)\)", text)
    if not match:
        sys.exit(f"{raw}: no library group")
    name = match.group(1)
    clocks = set(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;', text))
    if not clocks:
        sys.exit(f"{raw}: no clock pin")
    shifts = offsets(slacks(block_path), slacks(model_path), clocks)
    if not shifts:
        sys.exit("model_calibrate: no port in both slack tables")
    for late, path, suffix in ((True, late_path, "max"), (False, early_path, "min")):
        side = "late (max) arcs for setup" if late else "early (min) arcs for hold"
        body, applied = calibrate(text, shifts, late, f"{name}_{suffix}", f"{note}; {side}")
        if not applied:
            sys.exit(f"model_calibrate: no arc shifted in {path}")
        Path(path).write_text(body)
        largest = max((abs(value) for port in applied for value in shifts[port] if value is not None), default=0.0)
        print(f"model_calibrate: {path}: arcs of {len(applied)} ports shifted (clock ports {', '.join(sorted(clocks))} and scan ports left), largest shift {largest:.1f} ps")


if __name__ == "__main__":
    main()
