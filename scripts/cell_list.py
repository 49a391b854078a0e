#!/usr/bin/env python3
"""Write the restricted cell list: a filtered Liberty per corner and the matching don't-use list."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')


def braces(line):
    text = re.sub(r'"[^"]*"', "", line)
    return text.count("{") - text.count("}")


def split_cells(path):
    """Yield ('text', lines) between cells and ('cell', name, lines) for each cell group."""
    lines = Path(path).read_text().splitlines(keepends=True)
    index = 0
    outside = []
    while index < len(lines):
        match = CELL_START.match(lines[index])
        if not match:
            outside.append(lines[index])
            index += 1
            continue
        if outside:
            yield ("text", outside)
            outside = []
        depth = 0
        start = index
        while True:
            depth += braces(lines[index])
            index += 1
            if depth == 0:
                break
        yield ("cell", match.group(1), lines[start:index])
    if outside:
        yield ("text", outside)


def describe(lines):
    """Inputs, outputs with their functions, and the sequential groups of one cell."""
    cell = {"inputs": [], "outputs": {}, "latch": False, "ff": False, "clock_gate": False}
    pin = None
    depth = 0
    pin_depth = None
    for line in lines[1:]:
        match = PIN_START.match(line)
        if match and pin is None:
            pin = {"name": match.group(1), "direction": None, "function": None}
            pin_depth = depth
        elif pin is not None:
            direction = DIRECTION.match(line)
            function = FUNCTION.match(line)
            if direction and depth == pin_depth + 1:
                pin["direction"] = direction.group(1)
            if function and depth == pin_depth + 1:
                pin["function"] = function.group(1)
        if re.match(r'^\s*latch\s*\(', line):
            cell["latch"] = True
        if re.match(r'^\s*ff\s*\(', line):
            cell["ff"] = True
        if "clock_gating_integrated_cell" in line:
            cell["clock_gate"] = True
        depth += braces(line)
        if pin is not None and depth == pin_depth:
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            pin = None
    return cell


def family_and_drive(name):
    base = name.split("__", 1)[1]
    match = re.match(r"^(.*)_(\d+)$", base)
    return (match.group(1), int(match.group(2))) if match else (base, None)


def excluded_by(name, cell):
    """The rule that removes a cell, or None."""
    family, drive = family_and_drive(name)
    functions = [function for function in cell["outputs"].values() if function]
    logic = bool(functions)

    # Four-input AND-OR-invert and OR-AND-invert cells
    if re.match(r"^[ao]\d[\db]*(oi|ai)$", family) and len(cell["inputs"]) == 4 and logic:
        function = functions[0].replace(" ", "")
        if "&" in function and "|" in function:
            return "aoi_oai_4"

    # Four-input NAND and NOR, with their inverted-input variants
    if re.match(r"^(nand|nor)4b{0,2}$", family) and len(cell["inputs"]) == 4:
        return "nand4_nor4"

    # Four-to-one multiplexers
    if re.match(r"^mux(b)?4", family):
        return "mux4"

    # Plain latches; the integrated clock gates stay
    if cell["latch"] and not cell["clock_gate"]:
        return "latch"

    # High drives of logic cells, buffers and inverters; clock buffers and gates stay
    if drive in (12, 16) and (logic or cell["outputs"]) and "clkbuf" not in family and not cell["clock_gate"]:
        return "drive_12_16"

    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="the kit's Liberty files, one per corner")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    decisions = None
    for lib in args.lib:
        removed = {}
        kept = []
        pieces = []
        for piece in split_cells(lib):
            if piece[0] == "text":
                pieces.append("".join(piece[1]))
                continue
            _, name, lines = piece
            rule = excluded_by(name, describe(lines))
            if rule:
                removed[name] = rule
            else:
                kept.append(name)
                pieces.append("".join(lines))
        if decisions is None:
            decisions = removed
        elif decisions != removed:
            sys.exit(f"error: {lib} removes other cells than {args.lib[0]}")
        target = out / Path(lib).name.replace(".lib", ".kvtr.lib")
        target.write_text("".join(pieces))
        print(f"{target}: {len(kept)} cells kept, {len(removed)} removed")

    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(decisions)))
    for rule, count in sorted(Counter(decisions.values()).items()):
        names = sorted(family_and_drive(name)[0] for name, which in decisions.items() if which == rule)
        print(f"removed {count:3d} by {rule}: {' '.join(sorted(set(names)))}")
    print(f"removed {len(decisions)} cells in all; don't-use list {out / 'dont_use.txt'}")


if __name__ == "__main__":
    main()
