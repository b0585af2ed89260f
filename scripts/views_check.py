#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SDC_TOLERANCE_PS = 1.0
LIBERTY_TOLERANCE_PS = 5.0
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]


def top_ports(netlist):
    text = Path(netlist).read_text()
    module = re.search(r"^module dragontail_cdr\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{netlist}: no module dragontail_cdr")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in names.replace("\n", " ").split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def wrapper(netlist, path):
    ports = top_ports(netlist)
    lines = [f"module dragontail_cdr_wrapper ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += ["  dragontail_cdr u_block (", connections, "  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def slacks(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        port, setup, hold = line.split("\t")
        table[port] = tuple(float(value) if re.match(r"^-?[0-9.e+-]+$", value) else math.inf
                            for value in (setup, hold))
    return table


def compare(reference, other, tolerance, label):
    """Ports whose slack differs by more than the tolerance, or is timed in only one of the two."""
    problems = []
    compared = 0
    worst = 0.0
    for port, figures in sorted(reference.items()):
        if all(math.isinf(figure) for figure in figures):
            continue
        if port not in other:
            problems.append(f"{port} missing in {label}")
            continue
        for side, mine, theirs in zip(("setup", "hold"), figures, other[port]):
            if math.isinf(mine) and math.isinf(theirs):
                continue
            if math.isinf(mine) != math.isinf(theirs):
                problems.append(f"{port} {side} timed in only one ({mine} against {theirs})")
                continue
            compared += 1
            worst = max(worst, abs(mine - theirs))
            if abs(mine - theirs) > tolerance:
                problems.append(f"{port} {side} {theirs:.1f} ps in {label} against {mine:.1f} ps")
    return compared, worst, problems


def log_lines(path):
    return Path(path).read_text(errors="replace").splitlines() if Path(path).exists() else []


def check_lef(views, check, netlist_ports):
    rows = [line.split("\t") for line in log_lines(check / "lef.tsv")]
    if not rows:
        return ["no findings from the LEF session"]
    problems = []
    size = next((row for row in rows if row[0] == "size"), None)
    outline = (views / "work" / "outline.txt").read_text().split()
    if size is None or abs(float(size[1]) - float(outline[0])) > 1e-3 or abs(float(size[2]) - float(outline[1])) > 1e-3:
        problems.append(f"size {size[1:3] if size else None} against the die {outline}")
    pins = {}
    for row in rows:
        if row[0] == "pin":
            pins.setdefault(row[1], []).append(row[2:])
    expected = set()
    for name, (direction, width) in netlist_ports.items():
        if width:
            high, low = map(int, width.strip("[]").split(":"))
            expected |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            expected.add(name)
    signals = {name for name, shapes in pins.items() if shapes[0][1] not in ("POWER", "GROUND")}
    for name in sorted(expected - signals):
        problems.append(f"port {name} has no pin")
    for name in sorted(signals - expected):
        problems.append(f"pin {name} is no port of the netlist")
    for name in sorted(signals):
        if not any(shape[5] for shape in pins[name]):
            problems.append(f"pin {name} lies on no edge")
        if any(shape[2] not in SIGNAL_LAYERS for shape in pins[name]):
            problems.append(f"pin {name} on {sorted({shape[2] for shape in pins[name]})}")
    for supply in ("VDD", "VSS"):
        layers = {shape[2] for shape in pins.get(supply, [])}
        if layers != {"M9"}:
            problems.append(f"supply {supply} on {sorted(layers) or 'no layer'}, not M9")
    blocked = {row[1] for row in rows if row[0] == "obstruction"}
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            problems.append(f"no obstruction on {layer}")
    return problems


def check_netlist(views, check, item):
    mode, corner_tag = item.split("_")
    corner = {"ss": "slow", "ff": "fast"}[corner_tag]
    lines = log_lines(check / f"{item}.log")
    problems = []
    link = [line for line in lines if line.startswith("views-check: link ")]
    match = re.match(r"views-check: link (\d+) instances, (\d+) without", link[0]) if link else None
    if not match or int(match.group(1)) == 0 or int(match.group(2)) != 0:
        problems.append(f"link: {link[0] if link else 'no link line'}")
    for kind in ("unannotated", "partially unannotated"):
        found = [re.search(rf"Found (\d+) {kind} drivers", line) for line in lines
                 if line.startswith("views-check: annotation")]
        if len([hit for hit in found if hit]) != 1:
            problems.append(f"parasitics: no count of {kind} drivers")
    loaded = [re.match(r"views-check: loaded unannotated (\d+) of (\d+)", line) for line in lines]
    loaded = [hit for hit in loaded if hit]
    if len(loaded) != 1 or int(loaded[0].group(1)) != 0:
        problems.append(f"parasitics: {loaded[0].group(1) + ' unannotated drivers with a load' if loaded else 'no count of loaded drivers'}")
    else:
        print(f"  {item}: {loaded[0].group(2)} unannotated drivers, none with a load")
    if "views-check: sdc end" not in lines:
        problems.append("sdc: the session did not finish reading the SDC")
    else:
        start = next(index for index, line in enumerate(lines) if line.startswith("views-check: sdc begin"))
        end = lines.index("views-check: sdc end")
        for line in lines[start + 1:end]:
            if re.search(r"WARNING|ERROR|Error|sdc error", line) and "STA-1010" not in line:
                problems.append(f"sdc: {line.strip()}")
    table = check / f"netlist_{item}.tsv"
    source = views / "work" / f"{mode}_{corner}.source.tsv"
    if not table.exists() or not source.exists():
        problems.append(f"slack: missing {table.name if not table.exists() else source}")
    else:
        compared, worst, differences = compare(slacks(source), slacks(table), SDC_TOLERANCE_PS, "the netlist")
        if compared == 0:
            problems.append("slack: no port compared")
        problems += [f"slack: {text}" for text in differences]
        print(f"  {item}: {compared} port slacks against the mode's own SDC, largest difference {worst:.2f} ps")
    return problems


def data_ports(sdc):
    """Ports with an input or output delay and no case analysis in the model's constraints."""
    text = Path(sdc).read_text()
    delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]$", text, re.M))
    held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]$", text, re.M))
    return delayed - held


# In func the scan ports reach chains of the divided clocks and pclk, which the model relates to clk_in,
# and they carry no data there, so they are judged in shift only.
def check_liberty(views, check, item):
    corner_tag = item.split("_")[1]
    corner = {"ss": "slow", "ff": "fast"}[corner_tag]
    table = check / f"liberty_{corner_tag}.tsv"
    nominal = views / "work" / f"func_{corner}.nominal.tsv"
    derated = views / "work" / f"func_{corner}.block.tsv"
    for path in (table, nominal, derated):
        if not path.exists():
            return [f"missing {path.name}"]
    ports = {port for port in data_ports(views / "work" / f"func_{corner}.model.sdc")
             if not port.startswith("scan_")}
    model = slacks(table)
    problems = []
    for label, path in (("without derates", nominal), ("with derates", derated)):
        block = {port: figures for port, figures in slacks(path).items() if port in ports}
        compared, worst, differences = compare(block, model, LIBERTY_TOLERANCE_PS, "the Liberty model")
        optimistic = {"setup": 0.0, "hold": 0.0}
        for port, figures in block.items():
            for index, side in enumerate(("setup", "hold")):
                if port in model and not math.isinf(figures[index]) and not math.isinf(model[port][index]):
                    optimistic[side] = max(optimistic[side], model[port][index] - figures[index])
        print(f"  {item}: {compared} slacks of {len(block)} ports, model against the block {label}: largest"
              f" difference {worst:.1f} ps, model up to {optimistic['setup']:.1f} ps (setup) and"
              f" {optimistic['hold']:.1f} ps (hold) above the block, {len(differences)} outside {LIBERTY_TOLERANCE_PS} ps")
        if compared == 0:
            problems.append(f"no port compared {label}")
        if path == derated:
            problems += differences
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper")
    make_wrapper.add_argument("netlist")
    make_wrapper.add_argument("path")
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--views", type=Path, required=True)
    verdict.add_argument("--check", type=Path, required=True)
    verdict.add_argument("items", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "wrapper":
        wrapper(arguments.netlist, arguments.path)
        return 0

    failed = 0
    for item in arguments.items:
        try:
            if item == "lef":
                problems = check_lef(arguments.views, arguments.check, top_ports(arguments.views / "dragontail_cdr.v"))
            elif item.startswith("liberty_"):
                problems = check_liberty(arguments.views, arguments.check, item)
            else:
                problems = check_netlist(arguments.views, arguments.check, item)
        except (OSError, ValueError, IndexError, StopIteration) as error:
            problems = [f"could not be judged: {error}"]
        if problems:
            failed += 1
            print(f"FAIL {item}: {len(problems)} problem(s): " + "; ".join(problems[:8]))
        else:
            print(f"PASS {item}")
    print(f"views-check: {len(arguments.items) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
