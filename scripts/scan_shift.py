#!/usr/bin/env python3
"""Scan shift simulation of the gate netlist in Icarus Verilog."""

import argparse
import os
import re
import resource
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# Cells that repeat their input A on X, as repair and hold fixing insert them
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf\w+_\d+$")
PIN = re.compile(r"\.(\w+)\s*\(")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}

MEMORY_LIMIT = 6 << 30
TIME_LIMIT = 900


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def statements(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Statements after the module header
    # Escaped names run to white space and may hold any character, so split by hand.
    body = text[text.index(";") + 1:]
    position = 0
    current = []
    while position < len(body):
        character = body[position]
        if character == "\\":
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[position:end] + " ")
            position = end
            continue
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
        position += 1


def parse_connections(text):
    pins = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return pins
        depth = 1
        end = match.end()
        while depth:
            if text[end] == "\\":
                while not text[end].isspace():
                    end += 1
                continue
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
            end += 1
        pins[match.group(1)] = text[match.end():end - 1].strip()
        position = end


def read_netlist(path):
    instances = {}
    driver = {}
    for statement in statements(path):
        if not statement or statement.startswith(("wire", "input", "output", "inout", "endmodule", "reg")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            driver[net_name(left)] = ("assign", net_name(right))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell = match.group(1)
        name = net_name(match.group(2))
        pins = parse_connections(match.group(3))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                driver[net_name(net)] = (name, pin)
    return instances, driver


def source(net, instances, driver):
    """Follows a net back through assigns and buffers to its first other driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in driver:
            return net, None, None
        first, second = driver[net]
        if first == "assign":
            net = second
            continue
        cell, pins = instances[first]
        if BUFFER.match(cell) and second == "X":
            net = net_name(pins.get("A", ""))
            continue
        return net, first, second
    return net, None, None


def trace_chains(netlist, chain_count):
    instances, driver = read_netlist(netlist)
    flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    errors = []
    chains = []
    owner = {}

    for name in sorted(flops):
        start, _, _ = source(net_name(instances[name][1].get("SCE", "")), instances, driver)
        if start != "scan_en":
            errors.append(f"{name}: SCE comes from {start or 'nothing'}, not scan_en")

    for chain in range(chain_count):
        order = []
        net = f"scan_out[{chain}]"
        while True:
            start, inst, pin = source(net, instances, driver)
            if inst is None:
                if start != f"scan_in[{chain}]":
                    errors.append(f"chain {chain}: reaches {start or 'an undriven net'} instead of scan_in[{chain}]")
                    order = None
                break
            cell = instances[inst][0]
            if not SCAN_FLOP.match(cell) or pin != "Q":
                errors.append(f"chain {chain}: {inst} ({cell}) pin {pin} drives the chain")
                order = None
                break
            if inst in owner:
                errors.append(f"chain {chain}: {inst} is already in chain {owner[inst]}")
                order = None
                break
            owner[inst] = chain
            order.append(inst)
            net = net_name(instances[inst][1].get("SCD", ""))
        chains.append(list(reversed(order)) if order is not None else None)

    missing = len(flops) - len(owner)
    if missing:
        errors.append(f"{missing} of {len(flops)} scan flops are in no chain")
    lengths = [len(order) for order in chains if order is not None]
    if len(lengths) == chain_count and max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {lengths} differ by more than one")
    return chains, len(flops), errors


def sram_copies(pdk, out, generator="scripts/scan_shift.py"):
    # The kit's models read mem before declaring it, which Icarus rejects, so the
    # declaration is moved to the top of a run-time copy.
    paths = []
    for sram in SRAMS:
        text = (Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/verilog" / f"{sram}.v").read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if declaration is None:
            raise SystemExit(f"FAIL, no mem declaration found in the kit's {sram} model")
        text = text[:declaration.start()] + text[declaration.end():]
        first_register = text.index("  reg  csb0_reg;")
        text = text[:first_register] + declaration.group(0) + text[first_register:]
        path = out / f"{sram}.v"
        path.write_text(f"// generated by {generator} from the kit's model, mem declared first\n{text}")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "scan_shift.rpt"
    lines = []

    def finish(passed, summary):
        lines.append(summary)
        report.write_text("\n".join(lines) + "\n")
        if not passed:
            sys.stderr.write("\n".join(lines[:-1]) + "\n")
        print(summary)
        sys.exit(0 if passed else 1)

    # Chains from the netlist
    if not Path(args.netlist).is_file():
        finish(False, f"scan-shift: FAIL, no netlist at {args.netlist}")
    chains, flop_count, errors = trace_chains(args.netlist, CHAINS)
    lines.append(f"netlist {args.netlist}")
    lines.append(f"scan flops {flop_count}")
    for chain, order in enumerate(chains):
        if order:
            lines.append(f"chain {chain} traced {len(order)} flops from {order[0]} to {order[-1]}")
    lines.extend(f"trace error: {error}" for error in errors)
    if errors or any(order is None for order in chains):
        finish(False, f"scan-shift: FAIL, {len(errors)} errors in the chain trace, see {report}")
    lengths = [len(order) for order in chains]

    # Build
    cells = Path(args.pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    binary = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", str(binary),
               str(ROOT / "tb/scan_shift_tb.sv"), args.netlist,
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"),
               *[str(path) for path in sram_copies(args.pdk, out)]]
    with open(out / "scan_shift_build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, preexec_fn=limit_memory,
                                timeout=TIME_LIMIT).returncode
    if status:
        finish(False, f"scan-shift: FAIL, iverilog stopped with {status}, see {out / 'scan_shift_build.log'}")

    # Shift
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    log_path = out / "scan_shift.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", str(binary), *plusargs], stdout=log, stderr=subprocess.STDOUT,
                                    preexec_fn=limit_memory, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            finish(False, f"scan-shift: FAIL, simulation ran past {TIME_LIMIT} s")

    # Results per chain
    results = {}
    pattern = re.compile(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_miss (-?\d+)")
    for line in log_path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    lines.append("")
    lines.append(f"{'chain':>5} {'length':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7} {'first miss':>10}")
    misses = 0
    for chain in range(CHAINS):
        if chain not in results:
            lines.append(f"{chain:>5} no result in {log_path}")
            misses += 1
            continue
        length, compared, mismatches, unknown, first_miss = results[chain]
        first = f"cycle {first_miss}" if first_miss >= 0 else "none"
        lines.append(f"{chain:>5} {length:>6} {compared:>8} {mismatches:>10} {unknown:>7} {first:>10}")
        if length != lengths[chain] or compared <= 0 or mismatches or unknown:
            misses += 1
    if status or misses:
        finish(False, f"scan-shift: FAIL, {misses} of {CHAINS} chains miss (vvp status {status}), see {report}")
    finish(True, f"scan-shift: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
                 f"shift {sum(result[1] for result in results.values())} bits exactly, see {report}")


if __name__ == "__main__":
    main()
