#!/usr/bin/env python3
"""List every leaf instance of a netlist by cell, and fail on any cell outside the restricted list."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Kinds of cell, by the kit's family name (the cell name less its library prefix and drive)
KINDS = (
    ("clock buffers and inverters", r"clkbuf|clkinv|clkinvlp"),
    ("clock gates", r"s?dlclkp"),
    ("delay cells (hold and clock balance)", r"dlygate\w+|dlymetal\w+|clkdlybuf\w+"),
    ("buffers and inverters", r"buf|inv|bufbuf|bufinv"),
    ("flip-flops", r"s?e?df\w+"),
    ("antenna diodes", r"diode"),
    ("fill, taps and decaps", r"fill|tap\w*|decap"),
)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "endspecify", "function", "task"}


def modules(path):
    """{module: Counter(cell: count)} of a structural Verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        counts = Counter()
        for statement in match.group(2).split(";"):
            head = re.match(r"\s*(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", statement, flags=re.S)
            if head and head.group(1) not in KEYWORDS:
                counts[head.group(1)] += 1
        found[match.group(1)] = counts
    return found


def flatten(found, top):
    leaves = Counter()
    for cell, count in found[top].items():
        if cell in found:
            for leaf, inner in flatten(found, cell).items():
                leaves[leaf] += count * inner
        else:
            leaves[cell] += count
    return leaves


def kind(cell, macros):
    if cell in macros:
        return "SRAM macros"
    family = re.sub(r"_\d+$", "", re.sub(r"^sky130_\w+?_sc_\w+?__", "", cell))
    for name, pattern in KINDS:
        if re.fullmatch(pattern, family):
            return name
    return "other logic"


def liberty_cells(path):
    return set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', Path(path).read_text(), flags=re.M))


def physical_cells(path):
    """Tap, fill and other cells of the LEF that need no Liberty."""
    text = Path(path).read_text()
    return {name for name, kind in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*CLASS\s+([^;]+);", text, flags=re.M | re.S)
            if kind.split()[-1] in ("WELLTAP", "SPACER", "ENDCAP")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kvtr_engine")
    parser.add_argument("--lib", required=True, help="a filtered Liberty file of the cell list")
    parser.add_argument("--dont-use", required=True, help="the cell list's don't-use file")
    parser.add_argument("--lef", required=True, help="the kit's cell LEF, for physical-only cells")
    parser.add_argument("--macro", nargs="*", default=[], help="macros that the design may hold")
    args = parser.parse_args()

    found = modules(args.netlist)
    if args.top not in found:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    leaves = flatten(found, args.top)
    excluded = set(Path(args.dont_use).read_text().split())
    allowed = (liberty_cells(args.lib) | physical_cells(args.lef) | set(args.macro)) - excluded

    width = max([len(cell) for cell in leaves] + [len(name) for name, _ in KINDS])
    print(f"{'cell':<{width}}  instances  status")
    bad = 0
    for cell, count in sorted(leaves.items()):
        status = "excluded" if cell in excluded else "ok" if cell in allowed else "unknown"
        if status != "ok":
            bad += count
        print(f"{cell:<{width}}  {count:9d}  {status}")
    print(f"{sum(leaves.values())} instances of {len(leaves)} cells, {bad} outside the list")

    # The same instances by kind, the tools' buffers, clock and hold cells among them
    kinds = Counter()
    for cell, count in leaves.items():
        kinds[kind(cell, set(args.macro))] += count
    print()
    print(f"{'kind':<{width}}  instances")
    for name, _ in KINDS + (("other logic", None), ("SRAM macros", None)):
        print(f"{name:<{width}}  {kinds[name]:9d}")

    if bad or not leaves:
        print("FAIL: cells outside the restricted list" if bad else "FAIL: no instance found")
        sys.exit(1)
    print(f"PASS: {bad} of {sum(leaves.values())} instances outside the restricted list")


if __name__ == "__main__":
    main()
