#!/usr/bin/env python3
"""List every leaf instance of a netlist by cell, and fail on any cell outside the restricted list or on
a clock cell of drive 12 or 16 that drives a data net."""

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


def groups(text, name):
    """(argument, body) of each top-level group called name in text."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{" % name, text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise ValueError(f"unbalanced group {name} ({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def cell_pins(paths):
    """{cell: (kind, {pin: (direction, clock)})} from Liberty files, kind being "gate" for a clock
    gate, "sequential" or "logic"; a bus counts as its name."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for cell, body in groups(text, "cell"):
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body):
                kind = "sequential"
            else:
                kind = "logic"
            pins = {}
            for group in ("bus", "pin"):
                for pin, pin_body in groups(body, group):
                    top = pin_body
                    while re.search(r"\{[^{}]*\}", top):
                        top = re.sub(r"\{[^{}]*\}", " ", top)
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
                    clock = re.search(r"\b(clock|clock_gate_clock_pin)\s*:\s*\"?true", top)
                    # A scan flop's test_cell repeats its pins, with fewer attributes
                    before = pins.get(pin, ("", False))
                    pins[pin] = (before[0] or (direction.group(1) if direction else ""), before[1] or bool(clock))
            cells[cell] = (kind, pins)
    return cells


def instances(path, top):
    """[(cell, name, {pin: net})] of the top module of a flat netlist, and its net aliases."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if match is None:
        raise ValueError(f"no module {top}")
    found, aliases = [], []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        assign = re.fullmatch(r"assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)", statement)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        head = re.match(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not head or head.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", head.group(4)):
            if net and not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ]+", net):
                pins[pin] = net_name(net)
        found.append((head.group(1), net_name(head.group(3)), pins))
    return found, aliases


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def clock_trace(found, aliases, cells, clocks):
    """Clock nets, clock pins reached and not, and the clock buffers, inverters and delay buffers
    whose output is not a clock net, from the clock ports through buffers, inverters and gates."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    loads = {}
    for cell, name, pins in found:
        for pin, net in pins.items():
            loads.setdefault(root(net), []).append((cell, name, pin))
    by_name = {name: pins for cell, name, pins in found}

    # Forward from the ports
    # A clock pin ends the trace except at a clock gate. Any other input passes the clock on
    # only through a cell of one input (buffer, inverter or delay cell).
    clock_nets, reached, data_pins = set(), set(), []
    missing = [port for port in clocks if root(port) not in loads]
    queue = [root(port) for port in clocks]
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for cell, name, pin in loads.get(net, []):
            kind, info = cells.get(cell, ("logic", {}))
            direction, clock = info.get(pin, ("", False))
            if direction != "input":
                continue
            inputs = [other for other, (way, _) in info.items() if way == "input"]
            if clock:
                reached.add((name, pin))
                if kind != "gate":
                    continue
            elif kind != "logic" or len(inputs) != 1:
                data_pins.append((name, pin, cell))
                continue
            for output, (way, _) in info.items():
                if way == "output" and output in by_name[name]:
                    queue.append(root(by_name[name][output]))

    all_clock_pins = set()
    for cell, name, pins in found:
        for pin, (direction, clock) in cells.get(cell, ("logic", {}))[1].items():
            if clock and direction == "input" and pin in pins:
                all_clock_pins.add((name, pin))

    on_data, open_loads = [], []
    for cell, name, pins in found:
        if not re.search(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*)_\d+$", cell):
            continue
        info = cells.get(cell, ("logic", {}))[1]
        outputs = [pin for pin, (way, _) in info.items() if way == "output"]
        if not outputs:
            raise ValueError(f"{cell}: no output pin in the Liberty")
        output_nets = [root(pins[pin]) for pin in outputs if pin in pins]
        if output_nets and all(net in clock_nets for net in output_nets):
            continue
        driven = [net for net in output_nets if len(loads.get(net, [])) > 1]
        input_nets = [root(net) for pin, net in pins.items() if info.get(pin, ("",))[0] == "input"]
        if not driven and input_nets and all(net in clock_nets for net in input_nets):
            open_loads.append((cell, name))
        else:
            on_data.append((cell, name))
    return {"clock_nets": clock_nets, "reached": reached, "unreached": all_clock_pins - reached,
            "data_pins": data_pins, "on_data": on_data, "open_loads": open_loads, "missing": missing}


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
    parser.add_argument("--macro-lib", nargs="*", default=[], help="the macros' Liberty, for their clock pins")
    parser.add_argument("--clock", nargs="*", default=["clk", "cfg_clk"], help="clock ports")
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

    # Clock cells off the clock network
    # Clock buffers and clock gates of every drive stay in the list for the clock network only.
    # The clock nets are traced from the clock ports through buffers, inverters and clock gates
    # to the registers' and macros' clock pins, and every clock pin must be reached, or the trace
    # itself is wrong. A clock cell whose output is open and whose input is a clock net is a
    # balancing load of the tree builder, listed apart.
    failures = []
    if bad or not leaves:
        failures.append("cells outside the restricted list" if bad else "no instance found")
    pins = cell_pins([args.lib] + args.macro_lib)
    found, aliases = instances(args.netlist, args.top)
    trace = clock_trace(found, aliases, pins, args.clock)
    reached, unreached = len(trace["reached"]), len(trace["unreached"])
    print()
    print(f"clock nets: {len(trace['clock_nets'])}, clock pins reached: {reached} of {reached + unreached}")
    for port in trace["missing"]:
        failures.append(f"clock port {port} drives nothing")
    if unreached:
        failures.append(f"{unreached} clock pins not reached")
        for name, pin in sorted(trace["unreached"])[:20]:
            print(f"  not reached: {name}/{pin}")
    if trace["data_pins"]:
        print(f"clock nets at data pins: {len(trace['data_pins'])}")
        for name, pin, cell in sorted(trace["data_pins"])[:20]:
            print(f"  {name}/{pin} ({cell})")
    strong = [(cell, name) for cell, name in trace["on_data"] if drive(cell) in (12, 16)]
    for title, members in (("clock cells on data nets", trace["on_data"]),
                           ("clock cells with an open output on a clock net (balancing loads)", trace["open_loads"])):
        counts = Counter(cell for cell, _ in members)
        print()
        print(f"{title}: {len(members)}")
        for cell, count in sorted(counts.items(), key=lambda item: (drive(item[0]), item[0])):
            print(f"{cell:<{width}}  {count:9d}  drive {drive(cell)}")
        if members is trace["on_data"]:
            for cell, name in sorted(strong)[:20]:
                print(f"  drive {drive(cell)} on a data net: {name}")
    if strong:
        failures.append(f"{len(strong)} clock cells of drive 12 or 16 on data nets")
    unknown = {cell for cell, _, _ in found} - set(pins) - physical_cells(args.lef) - excluded
    if unknown:
        failures.append(f"{len(unknown)} cells with no Liberty pins: {' '.join(sorted(unknown)[:5])}")

    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print(f"PASS: {bad} of {sum(leaves.values())} instances outside the restricted list, "
          "no clock cell of drive 12 or 16 on a data net")


if __name__ == "__main__":
    main()
