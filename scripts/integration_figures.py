#!/usr/bin/env python3
"""Print the integration notes' figures from one build and its sign-off report."""

import argparse
import json
import re
import sys
from bisect import bisect_left
from pathlib import Path

DESIGN = "kvtr_engine"
CORNERS = (("slow", "ss 1.60 V 100 C"), ("typical", "tt 1.80 V 25 C"), ("fast", "ff 1.95 V -40 C"))
# Grades: frequency (MHz), prefix of the hand-off timing reports and the modes they cover. The 75 MHz
# grade is timed on the signed-off database, and its shift mode is the 90 MHz grade's.
GRADES = ((90, "", ("func", "shift")), (75, "75mhz_", ("func",)))
# Port groups as the notes list them: name, pattern, direction, load on each output (pF)
GROUPS = (
    ("smp_valid, smp_data, smp_first, smp_last", r"smp_(valid|data\[\d+\]|first|last)", "input", None),
    ("smp_ready", r"smp_ready", "output", 0.010),
    ("dec_ready", r"dec_ready", "input", None),
    ("dec_valid, dec_data, dec_first, dec_last", r"dec_(valid|data\[\d+\]|first|last)", "output", 0.020),
    ("AXI4-Lite inputs", r"axi_\w+(\[\d+\])?", "input", None),
    ("AXI4-Lite outputs", r"axi_\w+(\[\d+\])?", "output", 0.010),
    ("scan_in", r"scan_in\[\d+\]", "input", None),
    ("scan_out", r"scan_out\[\d+\]", "output", 0.010),
    ("scan_en, test_mode", r"scan_en|test_mode", "input", None),
    ("rst_n, cfg_rst_n", r"rst_n|cfg_rst_n", "input", None),
)


def fail(message):
    sys.exit(f"integration_figures: error: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing")
    return path.read_text()


# Liberty: a small reader of nested groups and simple attributes
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"Liberty: cannot read at offset {position}")
            return
        position = match.end()
        comment, string, punct, _, word = match.groups()
        if comment or (punct is None and string is None and word is None):
            continue
        yield string[1:-1] if string is not None else punct if punct is not None else word


def parse_group(stream):
    """Attributes {name: value} and subgroups [(kind, args, group)] until the closing brace."""
    group = {"attrs": {}, "groups": []}
    for token in stream:
        if token == "}":
            return group
        if token == ";":
            continue
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            group["attrs"][name] = value
        elif following == "(":
            args = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    args.append(item)
            after = next(stream)
            if after == "{":
                group["groups"].append((name, args, parse_group(stream)))
            else:
                group["attrs"].setdefault(name, args)
        else:
            fail(f"Liberty: unexpected {following!r} after {name!r}")
    return group


def liberty(path):
    stream = tokens(read(path))
    kind = next(stream)
    if kind != "library":
        fail(f"{path}: does not start with a library group")
    while next(stream) != "{":
        pass
    library = parse_group(stream)
    cells = [g for k, a, g in library["groups"] if k == "cell" and a == [DESIGN]]
    if len(cells) != 1:
        fail(f"{path}: no single cell {DESIGN}")
    pins = {}

    def collect(group, bus_direction=None):
        for kind, args, sub in group["groups"]:
            if kind == "pin":
                for name in args:
                    pins[name] = sub
                    if bus_direction and "direction" not in sub["attrs"]:
                        sub["attrs"]["direction"] = bus_direction
            elif kind == "bus":
                collect(sub, sub["attrs"].get("direction"))

    collect(cells[0])
    if not pins:
        fail(f"{path}: no pins")
    return pins


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def table(group):
    """(index_1, index_2, rows) of a Liberty table group; a scalar table has one value."""
    attrs = group["attrs"]
    values = attrs.get("values")
    if values is None:
        fail("Liberty: a table without values")
    rows = [numbers(row) for row in (values if isinstance(values, list) else [values])]
    index_1 = numbers(attrs["index_1"]) if "index_1" in attrs else [0.0]
    index_2 = numbers(attrs["index_2"]) if "index_2" in attrs else None
    return index_1, index_2, rows


def at_load(index, row, load):
    """Linear interpolation of one row at a load, extrapolating beyond the ends."""
    if index is None or len(index) == 1:
        return row[0]
    i = min(max(bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[i - 1], index[i]
    return row[i - 1] + (row[i] - row[i - 1]) * (load - x0) / (x1 - x0)


def arcs(pin, timing_type, related=None):
    found = []
    for kind, _, sub in pin["groups"]:
        if kind != "timing":
            continue
        attrs = sub["attrs"]
        if attrs.get("timing_type", "combinational") != timing_type:
            continue
        if related and attrs.get("related_pin") != related:
            continue
        found.append(sub)
    return found


def arc_values(arc, names, load=None):
    values = []
    for kind, _, sub in arc["groups"]:
        if kind in names:
            index_1, index_2, rows = table(sub)
            if load is None:
                values += [value for row in rows for value in row]
            elif index_2 is None:
                # One-dimensional table over the output load
                values.append(at_load(index_1, rows[0], load))
            else:
                values += [at_load(index_2, row, load) for row in rows]
    return values


def clock_ranges(pins, clock):
    if clock not in pins:
        fail(f"no pin {clock}")
    low = [v for arc in arcs(pins[clock], "min_clock_tree_path") for v in arc_values(arc, ("cell_rise",))]
    high = [v for arc in arcs(pins[clock], "max_clock_tree_path") for v in arc_values(arc, ("cell_rise",))]
    if not low or not high:
        fail(f"{clock}: no rising clock-tree arcs")
    return min(low), max(high)


def port_arcs(pins, pattern, direction, load):
    """Worst figures of a port group: inputs (latest, hold), outputs (max, min clock to output)."""
    names = [name for name, pin in pins.items()
             if re.fullmatch(pattern, name) and pin["attrs"].get("direction") == direction]
    if not names:
        fail(f"no {direction} matches {pattern}")
    if direction == "input":
        setup = [v for n in names for t in ("setup_rising",) for arc in arcs(pins[n], t)
                 for v in arc_values(arc, ("rise_constraint", "fall_constraint"))]
        hold = [v for n in names for arc in arcs(pins[n], "hold_rising")
                for v in arc_values(arc, ("rise_constraint", "fall_constraint"))]
        recovery = [v for n in names for arc in arcs(pins[n], "recovery_rising")
                    for v in arc_values(arc, ("rise_constraint", "fall_constraint"))]
        removal = [v for n in names for arc in arcs(pins[n], "removal_rising")
                   for v in arc_values(arc, ("rise_constraint", "fall_constraint"))]
        return len(names), setup, hold, recovery, removal
    delays = [v for n in names for arc in arcs(pins[n], "rising_edge")
              for v in arc_values(arc, ("cell_rise", "cell_fall"), load)]
    return len(names), delays


def clock_section(libs, report):
    print("== clock insertion: mean arrival (sign-off) and the models' rising clock-tree range from the port")
    means = report_figures(report, r"^figures\.clock_arrival_\w+_func_")
    for corner, label in CORNERS:
        pins = libs[corner]
        line = [label]
        for clock in ("clk", "cfg_clk"):
            low, high = clock_ranges(pins, clock)
            line.append(f"{clock} model {low:.3f} to {high:.3f} ns")
        print("  " + "; ".join(line))
    for key, value in means:
        print(f"  report.json {key} = {value}")


def between_clocks(handoff):
    print("== worst slack, slack between the clocks and into the SRAM macro inputs, each grade (hand-off timing reports)")
    for megahertz, prefix, modes in GRADES:
        for mode in modes:
            for corner, label in CORNERS:
                path = Path(handoff) / "timing" / f"{prefix}{mode}_{corner}.rpt"
                text = read(path)
                period = re.match(rf"{DESIGN}, mode {mode}, corner {corner}, clk period ([\d.]+) ns\n", text)
                if not period:
                    fail(f"{path}: no clk period on the first line")
                if mode == "func" and round(1000.0 / float(period.group(1))) != megahertz:
                    fail(f"{path}: clk period {period.group(1)} ns is not the {megahertz} MHz grade's")
                lines = [line for line in text.split("\n") if re.match(r"(clk to cfg_clk|cfg_clk to clk):", line)]
                if len(lines) != 2:
                    fail(f"{path}: no slack lines between the clocks")
                macros = [line for line in text.split("\n") if line.startswith("SRAM macro inputs ")]
                if len(macros) != 1 or "no path" in macros[0]:
                    fail(f"{path}: no slack into the SRAM macro inputs")
                worst = [line for line in text.split("\n") if line.startswith("worst ")]
                if len(worst) != 2:
                    fail(f"{path}: no worst setup and hold slack")
                print(f"  {megahertz} MHz {mode:5s} {label:16s} clk {period.group(1)} ns | " + " | ".join(worst + lines + macros))


def ports_section(libs):
    print("== port arcs (models): inputs latest = -worst setup and worst hold; outputs clock to output at the load")
    for name, pattern, direction, load in GROUPS:
        out = [f"{name} ({direction})"]
        for corner in ("slow", "fast"):
            figures = port_arcs(libs[corner], pattern, direction, load)
            if direction == "input":
                count, setup, hold, recovery, removal = figures
                parts = []
                if setup:
                    parts.append(f"latest {-max(setup):.3f}")
                if hold:
                    parts.append(f"hold {max(hold):.3f}")
                if recovery:
                    parts.append(f"recovery latest {-max(recovery):.3f} removal {max(removal):.3f}")
                out.append(f"{corner}: {count} pins, " + (", ".join(parts) or "no arcs to a clock"))
            else:
                count, delays = figures
                if not delays:
                    fail(f"{name}: no clock-to-output arcs at {corner}")
                out.append(f"{corner}: {count} pins, max {max(delays):.3f} min {min(delays):.3f} at {load * 1000:.0f} fF")
        print("  " + "; ".join(out))
    caps = sorted(((float(pin["attrs"].get("capacitance", 0)), name) for name, pin in libs["slow"].items()
                   if pin["attrs"].get("direction") == "input"), reverse=True)
    print("  largest input capacitance (slow model): " + ", ".join(f"{n} {c * 1000:.1f} fF" for c, n in caps[:10]))


def report_figures(report, pattern):
    found = []

    def walk(node, path):
        if isinstance(node, dict):
            for key, value in node.items():
                walk(value, f"{path}.{key}" if path else key)
        elif isinstance(node, list):
            for i, value in enumerate(node):
                label = value.get("name") if isinstance(value, dict) and "name" in value else str(i)
                walk(value, f"{path}[{label}]")
        elif re.search(pattern, path):
            found.append((path, node))

    walk(report, "")
    if not found:
        fail(f"report.json: no figure matching {pattern}")
    return found


def sign_off_section(report):
    print("== sign-off report figures")
    print(f"  verdict {report.get('verdict')}")
    for pattern in (r"^figures\.(power_mw|macro_power|ir_|die_area|cell_area)",):
        for key, value in report_figures(report, pattern):
            print(f"  {key} = {value}")
    ir = report.get("checks", {}).get("ir", {}).get("items", [])
    if not ir:
        fail("report.json: no items of the ir check")
    for item in ir:
        print(f"  ir {item['name']}: {item['status']}, {item['text']}")


def power_section(handoff):
    print("== power (hand-off power report)")
    text = read(Path(handoff) / f"{DESIGN}_power.txt")
    if "POWER PASS" not in text:
        fail("power report: no pass line")
    for line in text.rstrip().split("\n"):
        print("  " + line)


def abstract_section(work):
    print("== abstract check (outline, pins, straps)")
    text = read(Path(work) / "reports" / "abstract_check.txt")
    if "ABSTRACT PASS" not in text:
        fail("abstract check: no pass line")
    for line in text.rstrip().split("\n"):
        print("  " + line)


def scan_section(work):
    print("== scan chains")
    text = read(Path(work) / "reports" / "scan_chains.txt")
    for line in text.rstrip().split("\n")[:20]:
        print("  " + line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/kvtr_engine")
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--report", default=f"build/signoff/{DESIGN}/report.json")
    args = parser.parse_args()
    handoff = Path(args.build) / "handoff"
    libs = {corner: liberty(handoff / f"{DESIGN}_{corner}.lib") for corner, _ in CORNERS}
    try:
        report = json.loads(read(args.report))
    except json.JSONDecodeError as error:
        fail(f"{args.report}: {error}")
    sign_off_section(report)
    clock_section(libs, report)
    between_clocks(handoff)
    ports_section(libs)
    power_section(handoff)
    abstract_section(args.work)
    scan_section(args.work)


if __name__ == "__main__":
    main()
