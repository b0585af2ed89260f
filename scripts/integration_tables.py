"""Insertion table, port-budget tables, the top's duties and the shift hold sentence of the integration manual,
as RST, from the written views and the clock reports of one run (make integration-tables RUN=rNN)."""
import argparse
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CORNERS = (("ss", "slow", "SS"), ("ff", "fast", "FF"))
MODES = ("func", "shift")
CLOCKS = ("clk_in", "pclk")
DIVIDED = ("clk_div2", "clk_div4")
TOLERANCE = 0.001

# port groups as the manual's tables show them
INPUT_GROUPS = (
    ("adc", ("``adc_data``, ``adc_valid``,", "``record_start``"), r"adc_data\[\d+\]|adc_valid|record_start"),
    ("tie_tready", ("``tie_tready``",), r"tie_tready"),
    ("apb", ("``apb_paddr``, ``apb_psel``,", "``apb_penable``,", "``apb_pwrite``, ``apb_pwdata``"),
     r"apb_paddr\[\d+\]|apb_psel|apb_penable|apb_pwrite|apb_pwdata\[\d+\]"),
    ("scan", ("``scan_in``, ``scan_en``,", "``test_mode``"), r"scan_in\[\d+\]|scan_en|test_mode"),
)
OUTPUT_GROUPS = (
    ("tie", ("``tie_tdata``, ``tie_tkeep``,", "``tie_tvalid``, ``tie_tlast``"),
     r"tie_tdata\[\d+\]|tie_tkeep\[\d+\]|tie_tvalid|tie_tlast"),
    ("apb", ("``apb_prdata``,", "``apb_pready``,", "``apb_pslverr``"), r"apb_prdata\[\d+\]|apb_pready|apb_pslverr"),
    ("scan_out", ("``scan_out``",), r"scan_out\[\d+\]"),
)
GROUPS = {"input": INPUT_GROUPS, "output": OUTPUT_GROUPS}


def fail(text):
    raise SystemExit(f"FAIL input: {text}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {what} is not a number ({text})")


# sdc port delays
# write_sdc may continue a line with a backslash, which write_views.tcl joins as well.
def read_delays(path, resolved):
    text = read_text(path).replace("\\\n", "")
    delays = {}
    for line in text.splitlines():
        match = re.match(r"^set_(input|output)_delay (\S+) (.*)$", line)
        if not match:
            continue
        direction, value, rest = match.groups()
        value = number(value, path, f"the delay of '{line}'")
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", rest)
        ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", rest)
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", rest)
        if not clock or not ports:
            fail(f"{path}: cannot read '{line}'")
        if resolved and reference:
            fail(f"{path}: a reference pin is left in '{line}'")
        if not resolved and not reference:
            fail(f"{path}: no reference pin in '{line}'")
        flags = rest
        for part in (clock, ports, reference):
            if part:
                flags = flags.replace(part.group(0), " ")
        flags = flags.split()
        if any(flag not in ("-min", "-max", "-rise", "-fall", "-add_delay") for flag in flags):
            fail(f"{path}: unexpected option in '{line}'")
        sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
        for port in ports.group(1).split():
            entry = delays.setdefault((direction, port), {"clock": clock.group(1)})
            if entry["clock"] != clock.group(1):
                fail(f"{path}: {direction} {port} is delayed against {entry['clock']} and {clock.group(1)}")
            if reference:
                if entry.setdefault("reference", reference.group(1)) != reference.group(1):
                    fail(f"{path}: {direction} {port} has two reference pins")
            for side in sides:
                if side in entry and abs(entry[side] - value) > TOLERANCE:
                    fail(f"{path}: two {side} delays for {direction} {port} disagree ({entry[side]} and {value})")
                entry[side] = value
    for (direction, port), entry in delays.items():
        for side in ("min", "max"):
            if side not in entry:
                fail(f"{path}: {direction} {port} has no {side} delay")
    return delays


def read_view_sdc(views, mode, corner, tag):
    path = Path(views) / f"dragontail_cdr_{mode}_{corner}.sdc"
    text = read_text(path)
    lines = text.splitlines()
    head = re.match(r"^# (\w+) mode at (\w+), written by make views from (\S+) ", lines[0] if lines else "")
    if not head:
        fail(f"{path}: the header line '# {mode} mode at {tag}, written by make views ...' is missing")
    if head.group(1) != mode or head.group(2) != tag:
        fail(f"{path}: the header names {head.group(1)} mode at {head.group(2)}, not {mode} at {tag}")
    references = {}
    for line in lines:
        match = re.match(r"^# port delays count from the clock at (.+): (\S+) early, (\S+) late$", line)
        if match:
            early = number(match.group(2), path, "an early arrival")
            late = number(match.group(3), path, "a late arrival")
            if match.group(1) in references and references[match.group(1)] != (early, late):
                fail(f"{path}: two header lines for {match.group(1)} disagree")
            references[match.group(1)] = (early, late)
    if not references:
        fail(f"{path}: no header line '# port delays count from the clock at ...'")
    periods = {}
    for match in re.finditer(r"^create_clock -name (\S+) -period (\S+) ", text, re.MULTILINE):
        periods[match.group(1)] = number(match.group(2), path, f"the period of {match.group(1)}")
    return {"path": path, "database": head.group(3), "references": references, "periods": periods,
            "delays": read_delays(path, True)}


# The written SDC names each reference register only in its header, so each port's register and budget
# come from the copy that write_views.tcl keeps in work/ as write_sdc wrote it, before resolving.
def read_raw_sdc(views, mode, side):
    return read_delays(Path(views) / "work" / f"{mode}_{side}.raw.sdc", False)


def port_groups(view, raw, mode, tag):
    path = view["path"]
    found = {}
    for (direction, port), entry in view["delays"].items():
        group = next((key for key, _, pattern in GROUPS[direction] if re.fullmatch(pattern, port)), None)
        if group is None:
            fail(f"{path}: {direction} {port} belongs to no port group of the manual")
        found.setdefault((direction, group), []).append(port)

    # the written lines of a group must agree before their raw copies are compared
    groups = {}
    for direction, entries in GROUPS.items():
        for key, _, _ in entries:
            ports = sorted(found.get((direction, key), []))
            if not ports:
                fail(f"{path}: no delay line for the {direction} group {key} in {mode} at {tag}")
            first = view["delays"][(direction, ports[0])]
            for port in ports[1:]:
                entry = view["delays"][(direction, port)]
                if entry["clock"] != first["clock"]:
                    fail(f"{path}: the lines of group {key} disagree on the clock:"
                         f" {ports[0]} {first['clock']}, {port} {entry['clock']}")
                for side in ("min", "max"):
                    if abs(entry[side] - first[side]) > TOLERANCE:
                        fail(f"{path}: the lines of group {key} disagree on the {side} delay:"
                             f" {ports[0]} {first[side]:.4f}, {port} {entry[side]:.4f}")
            if first["clock"] not in view["periods"]:
                fail(f"{path}: no create_clock for {first['clock']}")
            groups[(direction, key)] = {"ports": ports, "clock": first["clock"], "max": first["max"],
                                        "min": first["min"], "period": view["periods"][first["clock"]]}

    # budgets and reference registers
    if set(view["delays"]) != set(raw):
        only = sorted(set(view["delays"]) ^ set(raw))
        fail(f"{path}: {len(only)} port delays differ from its raw copy in work/, first {' '.join(only[0])}")
    for (direction, key), group in groups.items():
        nominal = {(name, raw[(direction, port)][name]) for port in group["ports"]
                   for name in ("clock", "reference", "min", "max")}
        for name in ("clock", "reference", "min", "max"):
            values = {value for field, value in nominal if field == name}
            if len(values) != 1:
                fail(f"{path}: the raw copy of group {key} has {len(values)} values of its {name}")
            group[f"raw {name}"] = values.pop()
        if group["raw clock"] != group["clock"]:
            fail(f"{path}: group {key} is delayed against {group['clock']}, its raw copy against {group['raw clock']}")
        if group["raw reference"] not in view["references"]:
            fail(f"{path}: no header line for {group['raw reference']}, the reference register of group {key}")
        early, late = view["references"][group["raw reference"]]
        sign = 1 if direction == "input" else -1
        for side, arrival in (("min", early), ("max", late)):
            if abs(group[f"raw {side}"] + sign * arrival - group[side]) > TOLERANCE:
                fail(f"{path}: the {side} delay of group {key} is not its budget with the header's arrival")
        group["reference"] = group["raw reference"]
        group["budget max"], group["budget min"] = group["raw max"], group["raw min"]
    return groups


# liberty clock tree paths
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return None


def groups_of(text, head):
    for match in re.finditer(head + r"\s*\{", text):
        body = group_body(text, match.end() - 1)
        if body is not None:
            yield body


def read_liberty(views, corner, tag, side):
    path = Path(views) / f"dragontail_cdr_func_{corner}_{side}.lib"
    text = read_text(path)
    if not re.search(rf'^\s*comment\s*:\s*"func mode at {tag},', text, re.MULTILINE):
        fail(f"{path}: no comment 'func mode at {tag}, ...'")
    if not re.search(r'^\s*time_unit\s*:\s*"1ps"\s*;', text, re.MULTILINE):
        fail(f"{path}: the time unit is not 1ps")
    paths = {}
    for clock in CLOCKS:
        pins = list(groups_of(text, rf'\bpin\s*\(\s*"?{clock}"?\s*\)'))
        if len(pins) != 1:
            fail(f"{path}: {len(pins)} pin groups for {clock}")
        for kind in ("min", "max"):
            values = []
            for timing in groups_of(pins[0], r"\btiming\s*\(\s*\)"):
                if not re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;", timing):
                    continue
                for table in groups_of(timing, r"\bcell_rise\s*\([^)]*\)"):
                    found = re.search(r"values\s*\((.*?)\)\s*;", table, re.DOTALL)
                    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][+-]?\d+)?", found.group(1)) if found else []
                    if len(numbers) != 1:
                        fail(f"{path}: the rise {kind}_clock_tree_path of {clock} is not one value")
                    values.append(float(numbers[0]))
            if len(values) != 1:
                fail(f"{path}: {len(values)} rise {kind}_clock_tree_path arcs on {clock}")
            paths[(clock, kind)] = values[0]
    return paths


# clock report means
def read_clock_report(path, side):
    lines = read_text(path).splitlines()
    if lines[:1] != ["clock report"] or len(lines) < 5:
        fail(f"{path} is not a clock report")
    stopped = [line for line in lines if line.startswith("stopped at ")]
    if stopped:
        fail(f"{path} {stopped[0]}")
    head = re.match(r"^(\S+) at the (\w+) corner, constraints (\S+),", lines[1])
    if not head:
        fail(f"{path}: cannot read the header line '{lines[1]}'")
    if head.group(2) != side:
        fail(f"{path} is the report of the {head.group(2)} corner, not the {side} one")
    if head.group(3) != "func.sdc":
        fail(f"{path} is timed with {head.group(3)}, not func.sdc")
    if "insertion and skew (ps)" not in lines:
        fail(f"{path} has no table 'insertion and skew (ps)'")
    means = {}
    for line in lines[lines.index("insertion and skew (ps)") + 2:]:
        if not line.strip():
            break
        match = re.match(r"^(\S+)\s+\d+\s+\d+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if not match:
            continue
        if match.group(1) in means:
            fail(f"{path}: two insertion rows for {match.group(1)}")
        means[match.group(1)] = float(match.group(3))
    for clock in CLOCKS + DIVIDED:
        if clock not in means:
            fail(f"{path}: no mean arrival of {clock} in the insertion table")
    return head.group(1), means


# rst
def resolved(value):
    text = f"{value:,.1f}"
    return "0.0" if text == "-0.0" else text


def budget(value):
    value = round(value, 1)
    return f"{int(value):,}" if value == int(value) else f"{value:,.1f}"


def whole(value):
    return f"{round(value):,}"


def table(header, rows, widths):
    widths = [max([width] + [len(line) for row in header + rows for line in row[column]])
              for column, width in enumerate(widths)]
    rule = "  ".join("=" * width for width in widths)

    def render(row):
        height = max(len(cell) for cell in row)
        cells = [list(cell) + [""] * (height - len(cell)) for cell in row]
        return ["  ".join(cell[line].ljust(width) for cell, width in zip(cells, widths)).rstrip()
                for line in range(height)]

    lines = [rule]
    for row in header:
        lines += render(row)
    lines.append(rule)
    for row in rows:
        lines += render(row)
    lines.append(rule)
    return lines


def both(ss, ff):
    return f"{resolved(ss['max'])} / {resolved(ss['min'])} and {resolved(ff['max'])} / {resolved(ff['min'])}"


def budgets(group):
    return f"{budget(group['budget max'])} / {budget(group['budget min'])}"


def after(value):
    return "that arrival" if value == 0 else f"{budget(value)} ps after that arrival"


def main():
    parser = argparse.ArgumentParser(description="Clock and port budget figures of doc/integration.rst, as RST,"
                                                 " from the written views and the clock reports of one run.")
    parser.add_argument("--views", default=str(PROJECT / "build/views"))
    parser.add_argument("--clock-slow", default=str(PROJECT / "build/flow/dragontail_cdr/clock_report_slow.txt"))
    parser.add_argument("--clock-fast", default=str(PROJECT / "build/flow/dragontail_cdr/clock_report_fast.txt"))
    parser.add_argument("--run", required=True, help="name of the run in the manual, e.g. r25")
    arguments = parser.parse_args()
    run = arguments.run

    # inputs
    views = {}
    groups = {}
    for mode in MODES:
        for corner, side, tag in CORNERS:
            view = read_view_sdc(arguments.views, mode, corner, tag)
            views[(mode, corner)] = view
            groups[(mode, corner)] = port_groups(view, read_raw_sdc(arguments.views, mode, side), mode, tag)
    liberty = {}
    for corner, _, tag in CORNERS:
        late = read_liberty(arguments.views, corner, tag, "max")
        early = read_liberty(arguments.views, corner, tag, "min")
        for key, value in late.items():
            if abs(early[key] - value) > TOLERANCE:
                fail(f"the {key[1]}_clock_tree_path of {key[0]} differs between the max and min models at {tag}")
        liberty[corner] = late
    reports = {}
    for corner, side, _ in CORNERS:
        reports[corner] = read_clock_report(getattr(arguments, f"clock_{side}"), side)
    databases = {views[key]["database"] for key in views} | {reports[corner][0] for corner in reports}
    if len(databases) != 1:
        fail(f"the views and clock reports come from different databases {sorted(databases)}")

    # The clock, the budgets and the period of each group hold at both corners, so the tables give them once.
    for mode in MODES:
        for key, ss in groups[(mode, "ss")].items():
            ff = groups[(mode, "ff")][key]
            for name in ("clock", "period", "budget max", "budget min"):
                if ss[name] != ff[name]:
                    fail(f"the {name} of the {key[0]} group {key[1]} in {mode} differs between SS and FF")

    # reference register of each clock in func
    arrivals = {}
    for corner, _, _ in CORNERS:
        view = views[("func", corner)]
        for clock in CLOCKS:
            pins = {group["reference"] for group in groups[("func", corner)].values() if group["clock"] == clock}
            if len(pins) != 1:
                fail(f"{view['path']}: {len(pins)} reference registers for {clock}")
            arrivals[(clock, corner)] = view["references"][pins.pop()]

    out = [f".. generated by scripts/integration_tables.py from the views of {run}", ""]

    # insertion
    out += [".. Clocks, Insertion delay", "", f"All figures in the table are from {run}.", ""]
    rows = []
    for clock in CLOCKS:
        for corner, _, tag in CORNERS:
            early, late = arrivals[(clock, corner)]
            rows.append([[clock], [tag],
                         [f"{liberty[corner][(clock, 'min')]:.1f} to {liberty[corner][(clock, 'max')]:.1f}"],
                         [f"{early:.1f} early, {late:.1f} late"], [f"{reports[corner][1][clock]:.1f}"]])
    out += table([[["clock"], ["corner"], ["Liberty, rise min to max (ps)"], ["reference register (ps)"],
                   ["sign-off mean (ps)"]]], rows, [9, 6, 32, 25, 21])
    slow, fast = reports["ss"][1], reports["ff"][1]
    out += ["", f"The divided clocks arrive at {slow['clk_div2']:.1f} ps (clk_div2) and {slow['clk_div4']:.1f} ps"
                f" (clk_div4) at SS and {fast['clk_div2']:.1f} and {fast['clk_div4']:.1f} ps at FF, all {run}.", ""]

    # port budgets
    func_ss, func_ff = groups[("func", "ss")], groups[("func", "ff")]
    out += [".. Port budgets", "", f"The resolved figures are those of the written SDC of {run}.", ""]
    rows = []
    for key, label, _ in INPUT_GROUPS:
        ss, ff = func_ss[("input", key)], func_ff[("input", key)]
        rows.append([list(label), [ss["clock"]], [budget(ss["period"] - ss["budget max"])], [budgets(ss)],
                     [both(ss, ff)]])
    header = [[["ports"], ["clock"], ["block's"], ["input, max / min"], ["resolved at SS / FF, from the edge at"]],
              [[""], [""], ["share"], ["(ps)"], ["the clock pin (ps)"]]]
    out += table(header, rows, [32, 6, 8, 18, 40])
    out.append("")
    rows = []
    for key, label, _ in OUTPUT_GROUPS:
        ss, ff = func_ss[("output", key)], func_ff[("output", key)]
        rows.append([list(label), [ss["clock"]], [budgets(ss)], [both(ss, ff)]])
    out += table([[["ports"], ["clock"], ["output, max / min"], ["resolved at SS / FF (ps)"]],
                  [[""], [""], ["(ps)"], [""]]], rows, [32, 6, 18, 40])

    # what the top must do, from the SS figures
    adc, ready = func_ss[("input", "adc")], func_ss[("input", "tie_tready")]
    stream = func_ss[("output", "tie")]
    apb_in, apb_out = func_ss[("input", "apb")], func_ss[("output", "apb")]
    if apb_in["budget max"] == apb_out["budget max"]:
        apb_share = f"{apb_in['budget max'] / 1000:.1f} ns on each side of the block"
    else:
        apb_share = (f"{apb_in['budget max'] / 1000:.1f} ns at its inputs and {apb_out['budget max'] / 1000:.1f} ns"
                     f" at its outputs")
    shift = list(groups[("shift", "ss")].values())
    shift_budgets = {(group["clock"], group["budget max"], group["period"]) for group in shift}
    if len(shift_budgets) != 1:
        fail(f"the data ports of shift have {len(shift_budgets)} different budgets, clocks or periods")
    shift_clock, shift_budget, shift_period = shift_budgets.pop()
    out += ["", ".. Port budgets, The top must therefore", "", "The top must therefore:", ""]
    bullets = [
        f"bring the ADC word and ``record_start`` to the pins no later than {budget(adc['budget max'])} ps after the"
        f" engine's mean {adc['clock']} arrival, and change them no earlier than {after(adc['budget min'])},"
        f" so with SS numbers between {whole(adc['min'])} and {whole(adc['max'])} ps after the {adc['clock']} edge at"
        f" the engine's pin,",
        f"drive ``tie_tready`` within {budget(ready['budget max'])} ps of that arrival, so with SS numbers between"
        f" {whole(ready['min'])} and {whole(ready['max'])} ps after the {ready['clock']} edge at the engine's pin,"
        f" and capture the stream within {budget(stream['budget max'])} ps of the pins,",
        f"give the APB {apb_share}, against {apb_in['clock']}, so with SS numbers its inputs arrive between"
        f" {whole(apb_in['min'])} and {whole(apb_in['max'])} ps after the {apb_in['clock']} edge at the engine's pin,",
        f"in ``shift``, give every data port {shift_budget / 1000:.1f} ns of the {budget(shift_period / 1000)} ns"
        f" shift period, from {shift_clock}.",
    ]
    out += [f"- {bullet}" for bullet in bullets]

    # hold in shift
    scan = {corner: groups[("shift", corner)][("input", "scan")] for corner, _, _ in CORNERS}
    inputs = {group["budget min"] for key, group in groups[("shift", "ss")].items() if key[0] == "input"}
    if len(inputs) != 1:
        fail("the inputs of shift have different minimum input delays")
    least = inputs.pop()
    out += ["", ".. Test mode and scan", "",
            f"In ``shift`` every input has a minimum input delay of {budget(least)} from the mean"
            f" {scan['ss']['clock']} arrival at the block's port registers, so the top must keep ``scan_in``"
            f" and ``scan_en`` stable until {after(least)}, which the written SDC of {run} resolves"
            f" to {resolved(scan['ff']['min'])} ps after the {scan['ff']['clock']} edge at the block's pin at FF"
            f" and {resolved(scan['ss']['min'])} ps at SS."]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
