#!/usr/bin/env python3
"""Measure the standard cells' slow-to-typical delay ratio, the base of the SRAM macros' late derate."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--margin", type=float, default=1.10)
    parser.add_argument("--sdc", nargs="*", default=[], help="SDC files whose macro late derate must cover the figure")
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
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
