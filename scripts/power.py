#!/usr/bin/env python3
"""Idle against full-load standard-cell power, and each SRAM macro's power, from the netlist's workload run."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tb/kvtr_tb.sv", "tb/kvtr_power_top.sv"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')

# The specification's limits
IDLE_LIMIT_PCT = 15.0
MACRO_LIMIT_MW = 4.0


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def design_period():
    """The core clock period (ns) of the signed-off grade, design.json's first clock."""
    path = ROOT / "design.json"
    try:
        period = float(json.loads(path.read_text())["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"{path} gives no core clock period: {error}")
    return period


# Liberty reading

def cell_texts(path, names):
    """{cell: text of its group} for the named cells of a Liberty file."""
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, flags=re.M):
        if match.group(1) not in names:
            continue
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                found[match.group(1)] = text[match.end():match.end() - 1 + brace.start()]
                break
    return found


def parse_group(text):
    """{'attrs': {name: value}, 'groups': [(kind, args, group)]} of a Liberty group body."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    group, _ = parse_tokens(tokens, 0)
    return group


def parse_tokens(tokens, index):
    group = {"attrs": {}, "groups": []}
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            value = []
            index += 1
            while tokens[index] != ";":
                value.append(tokens[index].strip('"'))
                index += 1
            group["attrs"][name] = " ".join(value)
            index += 1
            continue
        if tokens[index] != "(":
            raise ValueError(f"unexpected '{tokens[index]}' after '{name}'")
        args = []
        index += 1
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(tokens[index].strip('"'))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            inner, index = parse_tokens(tokens, index + 1)
            group["groups"].append((name, args, inner))
            index += 1
        elif index < len(tokens) and tokens[index] == ";":
            index += 1
    return group, index


def subgroups(group, kind):
    return [(args, inner) for name, args, inner in group["groups"] if name == kind]


# Liberty boolean functions to Verilog

def verilog_expression(function, names):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'&*|+^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"cannot read function '{function}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Inversion binds first, then exclusive or, then and, then or.
    def either():
        terms = [product()]
        while peek() in ("|", "+"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [factor()]
        while peek() == "^":
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def factor():
        token = take()
        if token == "!":
            result = "~" + factor()
        elif token == "(":
            result = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{function}'")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token in names:
            result = names[token]
        else:
            raise ValueError(f"unknown name '{token}' in function '{function}'")
        while peek() == "'":
            take()
            result = "~" + result
        return result

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{function}'")
    return result


def edge_of(signal, names):
    """('posedge' or 'negedge', pin) of a single, possibly inverted, pin."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*('?)\s*", signal)
    if not match or match.group(2) not in names:
        raise ValueError(f"'{signal}' is not a single pin")
    inverted = bool(match.group(1)) != bool(match.group(3))
    return ("negedge" if inverted else "posedge"), match.group(2)


# Cell models

def cell_model(name, cell):
    pins = {args[0]: inner["attrs"] for args, inner in subgroups(cell, "pin")}
    inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
    if any(attrs.get("direction") == "inout" for attrs in pins.values()):
        raise ValueError("inout pins")
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]
    names = {pin: pin for pin in inputs}

    # Integrated clock gate
    # Written by hand, because its Liberty state table is not a plain latch group. The latch is open
    # while CLK is low, so GCLK can only rise with CLK.
    if "clock_gating_integrated_cell" in cell["attrs"]:
        if "CLK" not in inputs or len(outputs) != 1:
            raise ValueError("clock gate without CLK or with several outputs")
        enable = " | ".join(pin for pin in inputs if pin != "CLK")
        # Internal state stays out of the VCD, since the power tool matches its names to cell pins.
        lines += ["  /*verilator tracing_off*/",
                  "  reg open;",
                  "  /*verilator tracing_on*/",
                  "  always_latch begin",
                  "    if (!CLK) open = " + enable + ";",
                  "  end",
                  f"  assign {outputs[0]} = CLK & open;",
                  "endmodule"]
        return "\n".join(lines)

    if subgroups(cell, "latch") or subgroups(cell, "statetable"):
        raise ValueError("latch or state table outside a clock gate")

    flops = subgroups(cell, "ff")
    if len(flops) > 1:
        raise ValueError("more than one ff group")
    if flops:
        args, inner = flops[0]
        state, inverse = args
        attrs = inner["attrs"]
        names[state] = state
        names[inverse] = "~" + state
        clock_edge, clock = edge_of(attrs["clocked_on"], names)
        events = [f"{clock_edge} {clock}"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in attrs:
                level_edge, pin = edge_of(attrs[kind], names)
                events.append(f"{level_edge} {pin}")
                active = f"!{pin}" if level_edge == "negedge" else pin
                branches.append((active, value))
        if len(branches) == 2 and (attrs.get("clear_preset_var1"), attrs.get("clear_preset_var2")) != ("L", "H"):
            raise ValueError("clear and preset together with an unusual result")
        lines += ["  /*verilator tracing_off*/", f"  reg {state};", "  /*verilator tracing_on*/"]
        lines.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        for active, value in branches:
            lines.append(f"    {keyword} ({active}) {state} <= {value};")
            keyword = "else if"
        next_state = verilog_expression(attrs["next_state"], names)
        lines.append(f"    else {state} <= {next_state};" if branches else f"    {state} <= {next_state};")
        lines.append("  end")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(path):
    """{cell: (instances, instances without connections)} of a flat netlist."""
    counts = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((\s*\))?", Path(path).read_text(),
                             flags=re.M):
        if match.group(1) in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        total, empty = counts.get(match.group(1), (0, 0))
        counts[match.group(1)] = (total + 1, empty + (1 if match.group(3) else 0))
    return counts


def sram_model(source):
    # The kit model drives X on the read data from 1 ns after each rising edge until the read completes.
    # A two-state simulator turns that into a toggle of every data bit, so those lines are dropped.
    text = source.read_text()
    text, count = re.subn(r"^\s*#\(T_HOLD\)\s*dout\d\s*=\s*\d+'bx;\s*$\n", "", text, flags=re.M)
    text, quiet = re.subn(r"parameter VERBOSE = 1\s*;", "parameter VERBOSE = 0 ;", text)
    if count == 0 or quiet != 1:
        raise ValueError(f"{source}: the kit model no longer has the expected hold and message lines")
    return text


def write_models(netlist, liberty, pdk_root, out):
    cells = netlist_cells(netlist)
    if not cells:
        fail(f"no cell instance found in {netlist}")
    sram_dir = pdk_root / "sky130A/libs.ref/sky130_sram_macros/verilog"
    texts = cell_texts(liberty, set(cells))
    models = []
    for cell, (total, empty) in sorted(cells.items()):
        if cell.startswith("sky130_sram_"):
            source = sram_dir / f"{cell}.v"
            if not source.exists():
                fail(f"no kit model for macro {cell}")
            models.append(sram_model(source))
        elif cell in texts:
            try:
                models.append(cell_model(cell, parse_group(texts[cell])))
            except (ValueError, KeyError, IndexError) as error:
                fail(f"cannot model {cell} from its Liberty: {error}")
        elif total == empty:
            models.append(f"module {cell} ();\nendmodule")
        else:
            fail(f"{cell} has connected instances but no Liberty cell")
    path = out / "cell_models.v"
    path.write_text("// Generated by scripts/power.py from the Liberty cells of the netlist\n\n"
                    + "\n\n".join(models) + "\n")
    return path


# Simulation

def simulate(args, models, out):
    # Most netlist names begin with an underscore, which Verilator leaves out of the trace unless told.
    # The C++ is compiled without optimization, which halves the build, and the short run does not need it.
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--trace", "--trace-underscore", "--top-module", "kvtr_power_top",
               "--build-jobs", str(args.threads), "--Mdir", str(build), "-o", "power_sim",
               "-MAKEFLAGS", "OPT_FAST=-O0", str(models), str(args.netlist)] + [str(ROOT / file) for file in BENCH]
    run_logged(command, out / "build.log", "Verilator build")
    vcd = out / "workload.vcd"
    command = [str(build / "power_sim"), "+test=workload", f"+period_ns={args.period:.3f}", f"+vcd={vcd}"]
    run_logged(command, out / "sim.log", "netlist simulation", cwd=ROOT)
    return vcd, bench_windows(out / "sim.log", args.period)


def bench_windows(log, period):
    """The full-load and idle window times (ns) that a passing workload run printed."""
    text = log.read_text() if log.exists() else ""
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, flags=re.M)
    if "FAIL" in verdicts or verdicts != ["PASS"]:
        fail(f"the workload run on the netlist did not pass, see {log}")
    # A reused run may come from another grade.
    simulated = re.findall(r"^test workload, .*clk period ([\d.]+) ns$", text, flags=re.M)
    if len(simulated) != 1 or abs(float(simulated[0]) - period) > 0.0005:
        fail(f"the workload run in {log} is not at the {period:.3f} ns clock")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, flags=re.M))
    names = ("workload_start_ns", "workload_end_ns", "idle_end_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"the workload run printed no FIGURE {missing[0]}")
    return [int(figures[name]) for name in names]


def run_logged(command, log, what, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode
        except OSError as error:
            fail(f"{what} could not start: {error}")
    if status != 0:
        fail(f"{what} exited with {status}, see {log}")


def split_vcd(vcd, cuts, names):
    """Write one VCD per window [cuts[n], cuts[n+1]], each opening with every value at its start."""
    with open(vcd) as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{vcd} has no definitions")
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
        if not scale:
            fail(f"{vcd} has no timescale")
        per_ns = 1e-9 / (int(scale.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                                   "fs": 1e-15}[scale.group(2)])
        ticks = [round(cut * per_ns) for cut in cuts]
        values = {}
        window = -1
        target = None
        time = None
        for line in source:
            if line.startswith("#"):
                if time is None and int(line[1:]) > ticks[0]:
                    fail(f"{vcd} starts at {line[1:].strip()} ticks, after the window start at {ticks[0]}")
                time = int(line[1:])
                while window + 1 < len(ticks) and time >= ticks[window + 1]:
                    if target:
                        target.write(f"#{ticks[window + 1]}\n")
                        target.close()
                        target = None
                    window += 1
                    if window < len(names):
                        target = open(names[window], "w")
                        target.writelines(header)
                        target.write(f"#{ticks[window]}\n$dumpvars\n")
                        target.writelines(f"{value}\n" for value in values.values())
                        target.write("$end\n")
                if window == len(names):
                    break
                if target and time != ticks[window]:
                    target.write(line)
                continue
            if line[0] in "01xzXZ":
                values[line[1:].rstrip()] = line.rstrip()
            elif line[0] in "bBrR":
                values[line.split()[1]] = line.rstrip()
            else:
                continue
            if target:
                target.write(line)
        # The run prints its times rounded to the nanosecond, so the dump may stop just short of the last one.
        if time is None:
            fail(f"{vcd} holds no value changes")
        if window == len(names) - 1 and ticks[-1] - time <= per_ns:
            target.write(f"#{ticks[-1]}\n")
            target.close()
        elif window < len(names):
            fail(f"{vcd} ends at {time} ticks, before the window end at {ticks[-1]}")


# Power

def power(args, windows, out):
    """{window: {'groups': ..., 'macros': ..., 'annotation': ...}} from the power run's reports."""
    reports = out / "reports"
    reports.mkdir(exist_ok=True)
    for stale in reports.iterdir():
        stale.unlink()
    env = dict(os.environ, POWER_NETLIST=str(args.netlist), POWER_SPEF=str(args.spef or ""),
               POWER_LIBERTY=" ".join(str(path) for path in [args.liberty] + args.sram_liberty),
               POWER_LEF=" ".join(str(path) for path in args.lef), POWER_SDC=str(ROOT / "flow/sdc/func.sdc"),
               KVTR_CLK_PERIOD=f"{args.period:.3f}",
               POWER_SCOPE=args.scope, POWER_OUT=str(reports),
               POWER_WINDOWS=" ".join(f"{name} {path}" for name, path in windows))
    run_logged(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                str(ROOT / "scripts/power.tcl")], out / "power.log", "the power run", cwd=ROOT, env=env)
    results = {}
    for window, _ in windows:
        results[window] = {}
        for part in ("groups", "macros", "clock_cells"):
            path = reports / f"{window}_{part}.json"
            try:
                # The timer escapes brackets in instance names, which JSON does not allow.
                results[window][part] = json.loads(path.read_text().replace("\\[", "[").replace("\\]", "]"))
            except (OSError, json.JSONDecodeError) as error:
                fail(f"cannot read {path}: {error}")
        path = reports / f"{window}_annotation.txt"
        counts = {}
        for line in (path.read_text() if path.exists() else "").splitlines():
            match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
            if not match:
                fail(f"unparsed line in {path}: '{line}'")
            counts[match.group(1)] = int(match.group(2))
        if "unannotated" not in counts:
            fail(f"{path} has no count of unannotated pins")
        results[window]["annotation"] = counts
    levels = {}
    path = reports / "clock_levels.txt"
    for line in (path.read_text() if path.exists() else "").splitlines():
        match = re.fullmatch(r"(\S+) (-?\d+)", line)
        if not match:
            fail(f"unparsed line in {path}: '{line}'")
        levels[match.group(1)] = int(match.group(2))
    if not levels:
        fail(f"{path} lists no clock cell")
    results["clock levels"] = levels
    if args.spef:
        text = (reports / "parasitics.txt").read_text() if (reports / "parasitics.txt").exists() else ""
        pattern = r"^Found (\d+) (?:partially )?unannotated drivers\.$"
        found = [int(count) for count in re.findall(pattern, text, flags=re.M)]
        nets = (reports / "nets.txt").read_text().strip() if (reports / "nets.txt").exists() else ""
        if len(found) != 2 or not nets.isdigit():
            fail(f"no parasitic annotation counts in {reports}")
        results["unannotated drivers"] = sum(found)
        results["nets"] = int(nets)
    return results


def standard_cells(groups, window):
    """Internal, switching, leakage and total power of the standard cells (W)."""
    try:
        return {kind: sum(groups[group][kind] for group in ("Sequential", "Combinational", "Clock"))
                for kind in ("internal", "switching", "leakage", "total")}
    except (KeyError, TypeError) as error:
        fail(f"the {window} power report lacks {error}")


def main():
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    filtered = ROOT / "build/flow/lib/sky130_fd_sc_hd__tt_025C_1v80.kvtr.lib"
    kit = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="parasitics at the typical corner")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, default=filtered if filtered.exists() else kit)
    parser.add_argument("--sram-liberty", type=Path, nargs="+",
                        default=sorted((ROOT / "build/flow/sram").glob("*_TT_1p8V_25C.lib")))
    parser.add_argument("--lef", type=Path, nargs="+",
                        default=[pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
                                 pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"]
                        + sorted((ROOT / "build/flow/sram").glob("*.lef")))
    parser.add_argument("--scope", default="kvtr_power_top/bench/dut", help="the engine's scope in the VCD")
    parser.add_argument("--period", type=float, help="core clock period (ns), design.json's by default")
    parser.add_argument("--windows", type=int, nargs=3, metavar=("START", "END", "IDLE_END"),
                        help="window times (ns) in place of the run's own")
    parser.add_argument("--reuse", action="store_true", help="reuse the passing simulation already in --out")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.period is None:
        args.period = design_period()
    if not args.period > 0:
        fail(f"clock period {args.period} ns")
    print(f"netlist {args.netlist}")
    print(f"clk period {args.period:.3f} ns")
    args.netlist = args.netlist.resolve()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if not args.sram_liberty:
        fail("no SRAM Liberty found")
    for path in [args.netlist, args.liberty] + args.sram_liberty + args.lef + ([args.spef] if args.spef else []):
        if not path.exists():
            fail(f"{path} is missing")

    # Gate-level workload run
    if args.reuse:
        vcd = args.out / "workload.vcd"
        times = bench_windows(args.out / "sim.log", args.period)
    else:
        models = write_models(args.netlist, args.liberty, pdk_root, args.out)
        vcd, times = simulate(args, models, args.out)
    if args.windows:
        times = args.windows
    if not times[0] < times[1] < times[2]:
        fail(f"window times out of order: {times}")
    names = [args.out / "full.vcd", args.out / "idle.vcd"]
    split_vcd(vcd, times, names)

    # Power in each window
    results = power(args, [("full", names[0]), ("idle", names[1])], args.out)
    if args.spef:
        unannotated = results["unannotated drivers"]
        print(f"parasitics {args.spef}, {unannotated} drivers unannotated among {results['nets']} nets")
        if unannotated > 0.01 * results["nets"]:
            fail(f"the parasitics leave {unannotated} drivers unannotated")
    else:
        print("parasitics none: pin capacitance only, no wire load (estimate)")
    print(f"full load {times[0]} to {times[1]} ns, idle {times[1]} to {times[2]} ns")
    for window in ("full", "idle"):
        counts = results[window]["annotation"]
        annotated = counts.get("vcd", 0)
        total = sum(counts.values())
        print(f"{window}: {annotated} of {total} pins annotated from the VCD")
        if annotated < 0.95 * total:
            fail(f"the {window} VCD annotates only {annotated} of {total} pins under scope {args.scope}")

    # Standard cells
    standard = {window: standard_cells(results[window]["groups"], window) for window in ("full", "idle")}
    if standard["full"]["total"] <= 0:
        fail("full-load standard-cell power is zero")
    ratio = 100.0 * standard["idle"]["total"] / standard["full"]["total"]
    print()
    print(f"{'standard cells (mW)':<24}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}")
    for window, label in (("full", "full load"), ("idle", "idle")):
        row = {kind: value * 1e3 for kind, value in standard[window].items()}
        print(f"{label:<24}{row['internal']:>10.4f}{row['switching']:>11.4f}{row['leakage']:>10.4f}"
              f"{row['total']:>10.4f}")
    print(f"idle / full load {ratio:.2f}% (the specification's limit {IDLE_LIMIT_PCT:.0f}%)")

    # Clock network
    # The timer's clock group holds the tree's buffers, delay cells and clock gates, with the
    # switching of every clock net, register clock pins included. The registers' own internal
    # clock power stays in the sequential group.
    clock = {}
    for window in ("full", "idle"):
        try:
            clock[window] = results[window]["groups"]["Clock"]["total"] * 1e3
        except (KeyError, TypeError):
            fail(f"the {window} power report has no clock group")
    print(f"clock network (mW): full load {clock['full']:.4f}, idle {clock['idle']:.4f}")

    # Clock network by level
    # The clock cells' own power, their output nets' switching included, by the number of clock
    # gates above them; it must add up to the timer's clock group.
    by_level = {window: collections.Counter() for window in ("full", "idle")}
    for window in ("full", "idle"):
        try:
            for entry in results[window]["clock_cells"]:
                by_level[window][results["clock levels"][entry["name"]]] += entry["total"] * 1e3
        except (KeyError, TypeError) as error:
            fail(f"the {window} clock cell report lacks {error}")
        total = sum(by_level[window].values())
        if abs(total - clock[window]) > 0.02 * clock[window]:
            fail(f"the clock cells by level add up to {total:.4f} mW, the clock group to {clock[window]:.4f} mW")
    names = {0: "always-on (no gate above)", 1: "below one gate", 2: "below two gates"}
    print(f"{'clock network by level (mW)':<32}{'full load':>10}{'idle':>10}")
    for level in sorted(set(by_level["full"]) | set(by_level["idle"])):
        label = names.get(level, f"below {level} gates")
        print(f"{label:<32}{by_level['full'][level]:>10.4f}{by_level['idle'][level]:>10.4f}")

    # SRAM macros
    try:
        macros = {window: {entry["name"]: entry["total"] * 1e3 for entry in results[window]["macros"]}
                  for window in ("full", "idle")}
    except (KeyError, TypeError) as error:
        fail(f"the macro power report lacks {error}")
    if not macros["full"] or set(macros["full"]) != set(macros["idle"]):
        fail("no SRAM macro found, or the two windows list different macros")
    print()
    print(f"{'SRAM macro (mW)':<24}{'full load':>10}{'idle':>10}")
    for name in sorted(macros["full"]):
        print(f"{name:<24}{macros['full'][name]:>10.4f}{macros['idle'][name]:>10.4f}")
    worst = max(macros["full"].values())
    print(f"estimates from each macro's typical Liberty and the simulated activity "
          f"(the specification's limit {MACRO_LIMIT_MW:.0f} mW each)")

    # Whole block, macros included
    try:
        block = {window: results[window]["groups"]["Total"]["total"] * 1e3 for window in ("full", "idle")}
    except (KeyError, TypeError) as error:
        fail(f"the power report lacks {error}")
    print()
    print(f"block with its macros: full load {block['full']:.3f} mW, idle {block['idle']:.3f} mW "
          f"(estimates, since the macros' part rests on their typical view)")

    misses = []
    if ratio > IDLE_LIMIT_PCT:
        misses.append(f"idle standard-cell power {ratio:.2f}% of full load")
    if worst > MACRO_LIMIT_MW:
        misses.append(f"a macro at {worst:.3f} mW")
    print()
    if misses:
        fail(", ".join(misses))
    print(f"POWER PASS: idle {ratio:.2f}% of full load, highest macro {worst:.3f} mW (estimate)")


if __name__ == "__main__":
    main()
