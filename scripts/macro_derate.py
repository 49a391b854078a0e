#!/usr/bin/env python3
"""Measure the standard cells' slow-to-typical delay ratio, the base of the SRAM macros' late derate,
and check that the constraints make every macro setup and hold check, with the uncertainty that
applies at the macros' clock pins, at least as strict as the macros' Liberty with the clock's own
uncertainty."""

import argparse
import fnmatch
import re
import statistics
import sys
from pathlib import Path

TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(')
INDEX = re.compile(r'^\s*index_([12])\s*\(\s*"([^"]*)"')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')


def tables(path, keep):
    """{(cell, n): (index_1, index_2, values)} for the n-th delay table of each kept cell."""
    found = {}
    cell = None
    count = 0
    current = None
    for line in Path(path).read_text().splitlines():
        match = CELL.match(line)
        if match:
            cell = match.group(1) if match.group(1) in keep else None
            count = 0
            continue
        if cell is None:
            continue
        if TABLE.match(line):
            current = {"index": {}, "values": ""}
            continue
        if current is None:
            continue
        match = INDEX.match(line)
        if match:
            current["index"][match.group(1)] = match.group(2)
            continue
        if "values" in line or current["values"]:
            current["values"] += line
            if ");" in line:
                numbers = [float(x) for x in re.findall(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", current["values"])]
                found[(cell, count)] = (current["index"].get("1"), current["index"].get("2"), numbers)
                count += 1
                current = None
    return found


def lookup(index_1, index_2, values, x, y):
    """Bilinear interpolation in a table, at input slew x and load y."""
    def bracket(axis, v):
        for i in range(len(axis) - 2):
            if v <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, x)
    j = bracket(index_2, y)
    width = len(index_2)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    corner = [values[(i + a) * width + j + b] for a in (0, 1) for b in (0, 1)]
    return (corner[0] * (1 - tx) * (1 - ty) + corner[1] * (1 - tx) * ty
            + corner[2] * tx * (1 - ty) + corner[3] * tx * ty)


def axis(text):
    return [float(v) for v in text.split(",")]


def groups(text, name):
    """Bodies of the groups called name in text, nested ones included."""
    found = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % name, text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise ValueError(f"unbalanced group {name}")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found.append(text[match.end():index - 1])
    return found


def macro_checks(path):
    """{cell: [(timing_type, related_pin, value)]} of every setup and hold constraint value."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = groups(text[match.start():], "cell")[0]
        for timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
            if not kind or not re.match(r"(setup|hold)_", kind.group(1)):
                continue
            for table in re.findall(r"values\s*\(([^)]*)\)", timing):
                for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table):
                    found.setdefault(match.group(1), []).append(
                        (kind.group(1), related.group(1) if related else "", float(value)))
    return found


UNCERTAINTY = re.compile(r"^[ \t]*set_clock_uncertainty\b([^\n]*)$", re.M)
UNCERTAINTY_ARGS = re.compile(
    r"\s*((?:-(?:setup|hold)\s+)*)([\d.]+)\s+\[(all_clocks|get_clocks|get_pins)\s*([^\]]*)\]\s*")


class Unparsed(Exception):
    pass


def sdc_settings(path, clock):
    """Check derates by macro and side, and the clock uncertainty commands of one SDC file: the
    values that reach the clock named clock by side, and each pin command's patterns and sides,
    in the file's order. Commands between two clocks (-from, -to) are left out."""
    text = Path(path).read_text()
    derates = {}
    for side, value, cell in re.findall(
            r"set_timing_derate\s+-(early|late)\s+-cell_check\s+([\d.]+)\s+\[get_lib_cells\s+\*/(\w+)\]", text):
        derates[(cell, side)] = float(value)
    clock_sides = {}
    pin_commands = []
    for match in UNCERTAINTY.finditer(text):
        arguments = match.group(1)
        if re.search(r"-(rise_|fall_)?(from|to)\b", arguments):
            continue
        parsed = UNCERTAINTY_ARGS.fullmatch(arguments)
        if not parsed:
            raise Unparsed(f"{path}: unparsed line: {match.group(0).strip()}")
        flags, value, kind, objects = parsed.groups()
        sides = [flag[1:] for flag in flags.split()] or ["setup", "hold"]
        names = objects.strip().strip("{}").split()
        if kind == "get_pins":
            pin_commands.append((names, {side: float(value) for side in sides}))
        elif kind == "all_clocks" or clock in names:
            clock_sides.update({side: float(value) for side in sides})
    return derates, clock_sides, pin_commands


def pin_uncertainty(pin, side, clock_sides, pin_commands):
    """The uncertainty that the timer applies at a clock pin on one side: a pin named by any
    set_clock_uncertainty takes the pin's values in place of the clock's, for both sides, and a
    side that no pin command gives is left without uncertainty (OpenSTA, and OpenROAD with it)."""
    named = False
    value = 0.0
    for patterns, sides in pin_commands:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            named = True
            value = sides.get(side, value)
    return value if named else clock_sides.get(side)


def check_macros(sdc_files, macro_libs, instance, clock):
    """Each macro check as the constraints make it, against the Liberty's figure with the clock's
    own uncertainty: the check value times its derate, plus the uncertainty that applies at the
    macro's clock pin. The uncertainty at the pin must also be at least the clock's own, since the
    requirements set it for every path."""
    failed = False
    checks = {}
    for path in macro_libs:
        checks.update(macro_checks(path))
    if not checks:
        print("FAIL: no setup or hold check in the macros' Liberty")
        return True
    for sdc in sdc_files:
        try:
            derates, clock_sides, pin_commands = sdc_settings(sdc, clock)
        except Unparsed as error:
            print(f"FAIL: {error}")
            failed = True
            continue
        missing = [side for side in ("setup", "hold") if side not in clock_sides]
        if missing:
            print(f"FAIL: {sdc} sets no {' or '.join(missing)} uncertainty on {clock}")
            failed = True
            continue
        for cell, values in sorted(checks.items()):
            worst = {}
            for kind, related, value in values:
                side = kind.split("_")[0]
                derate = derates.get((cell, "early" if side == "hold" else "late"), 1.0)
                at_pin = pin_uncertainty(f"{instance}/{related}", side, clock_sides, pin_commands)
                effective = derate * value + at_pin
                library = value + clock_sides[side]
                slack = min(effective - library, at_pin - clock_sides[side])
                if side not in worst or slack < worst[side][0]:
                    worst[side] = (slack, value, effective, library, at_pin, related, derate)
            for side, (slack, value, effective, library, at_pin, related, derate) in sorted(worst.items()):
                verdict = "ok" if slack >= -1e-9 else "FAIL"
                failed |= slack < -1e-9
                count = sum(1 for kind, _, _ in values if kind.startswith(side))
                print(f"{verdict}: {sdc} {cell}: {count} {side} values, worst library {value:+.4f} ns, "
                      f"{side} requirement {effective:+.4f} ns with {at_pin:.3f} ns uncertainty at {related} "
                      f"(derate {derate:.2f}) against the library's {library:+.4f} ns with "
                      f"{clock}'s {clock_sides[side]:.3f} ns")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--margin", type=float, default=1.10)
    parser.add_argument("--sdc", nargs="*", default=[], help="SDC files whose macro late derate must cover the figure")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="the macros' Liberty, for their setup and hold checks")
    parser.add_argument("--instance", default="u_sram.u_mem", help="a macro instance's name, for pin patterns")
    parser.add_argument("--clock", default="clk", help="the clock of the macros' clock pins")
    args = parser.parse_args()

    keep = set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', Path(args.typical).read_text(), flags=re.M))
    slow = tables(args.slow, keep)
    typical = tables(args.typical, keep)
    ratios = []
    per_cell = {}
    # Compare at the typical table's own slews and loads, interpolating the slow table there
    for key, (index_1, index_2, values) in typical.items():
        if key not in slow or not index_1 or not index_2:
            continue
        slow_1, slow_2, slow_values = slow[key]
        xs, ys = axis(index_1), axis(index_2)
        for i, x in enumerate(xs):
            for j, y in enumerate(ys):
                fast = values[i * len(ys) + j]
                late = lookup(axis(slow_1), axis(slow_2), slow_values, x, y)
                if fast > 0.01:
                    ratios.append(late / fast)
                    per_cell.setdefault(key[0], []).append(late / fast)
    if not ratios:
        sys.exit("error: no delay table matched between the two corners")
    cells = sorted(statistics.median(values) for values in per_cell.values())
    median = statistics.median(ratios)
    print(f"{len(ratios)} table points in {len(per_cell)} cells")
    print(f"slow/typical delay: median {median:.3f}, cell medians {cells[0]:.3f} to {cells[-1]:.3f}, "
          f"90th percentile of points {sorted(ratios)[int(0.9 * len(ratios))]:.3f}")
    need = args.margin * median
    print(f"macro late derate needed: {args.margin:.2f} x {median:.3f} = {need:.3f}")

    failed = False
    for sdc in args.sdc:
        text = Path(sdc).read_text()
        values = [float(v) for v in re.findall(r"set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)\s+\[get_lib_cells\s+\*/sky130_sram", text)]
        if not values:
            print(f"FAIL: {sdc} sets no late cell derate on the SRAM macros")
            failed = True
        for value in values:
            verdict = "ok" if value >= need else "FAIL"
            failed |= value < need
            print(f"{verdict}: {sdc} derates the macros by {value:.3f}")
    if args.macro_lib:
        failed |= check_macros(args.sdc, args.macro_lib, args.instance, args.clock)
    elif args.sdc:
        print("FAIL: no macro Liberty given, so the macros' checks were not compared")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
