#!/usr/bin/env python3
"""Four-state reset simulation of the RTL and a gate netlist in Icarus Verilog."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import ROOT, TIME_LIMIT, limit_memory, sram_copies

RELEASE_EDGE = 4


def top_one_bit_outputs():
    text = (ROOT / "rtl/kvtr_engine.sv").read_text()
    return re.findall(r"^\s*output\s+logic\s+(\w+)\s*,?\s*$", text, re.M)


def elaborate_rtl(out, pdk, phases, srams, log):
    # Icarus cannot read the RTL itself (whole unpacked arrays are assigned), so yosys
    # elaborates it first, with processes turned into registers and nothing optimized.
    files = json.loads((ROOT / "design.json").read_text())["files"]
    liberty = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    netlist = out / "kvtr_engine_rtl.v"
    netlist.unlink(missing_ok=True)
    script = "; ".join([
        f"read_liberty -lib {liberty}",
        "read_verilog -lib " + " ".join(str(path) for path in srams),
        f"read_slang -G NUM_PHASES={phases} --top kvtr_engine " + " ".join(files),
        "hierarchy -check -top kvtr_engine",
        "proc",
        "flatten",
        f"write_verilog -noattr {netlist}",
    ])
    status = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                            preexec_fn=limit_memory, timeout=TIME_LIMIT).returncode
    return netlist if status == 0 and netlist.is_file() else None


def simulate(name, design, out, pdk, srams, expected_id, log):
    cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    binary = out / f"reset_x_{name}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_x_tb", "-o", str(binary),
               str(ROOT / "tb/reset_x_tb.sv"), str(design),
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), *[str(path) for path in srams]]
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, preexec_fn=limit_memory,
                      timeout=TIME_LIMIT).returncode:
        return None
    run_log = out / f"reset_x_{name}.log"
    with open(run_log, "w") as run:
        try:
            subprocess.run(["vvp", "-n", str(binary), f"+id={expected_id:08x}"], stdout=run,
                           stderr=subprocess.STDOUT, preexec_fn=limit_memory, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return None
    return run_log.read_text()


def judge(name, text, required):
    """Returns report lines, the number of misses and the number of outputs checked in one run."""
    lines = [f"{name}:"]
    misses = 0
    outputs = {}
    for match in re.finditer(r"^output (\w+) known_from (\S+) unknown (\d+) first_unknown (\S+) "
                             r"busy_in_reset (\d+) first_busy (\S+)", text, re.M):
        outputs[match.group(1)] = match.groups()[1:]
    lines.append(f"  {'output':<12} {'known from (ns)':>15} {'unknown after release':>21} {'high in reset':>13}")
    for output in sorted(set(required) | set(outputs), key=lambda item: (item not in outputs, item)):
        if output not in outputs:
            lines.append(f"  {output:<12} not checked by the testbench")
            misses += 1
            continue
        known_from, unknown, first_unknown, busy, first_busy = outputs[output]
        known = "never" if float(known_from) < 0 else known_from
        note = ""
        if int(unknown):
            note += f"  first unknown at {first_unknown} ns"
        if int(busy):
            note += f"  first high in reset at {first_busy} ns"
        lines.append(f"  {output:<12} {known:>15} {unknown:>21} {busy:>13}{note}")
        if int(unknown) or int(busy) or float(known_from) < 0:
            misses += 1

    read = re.search(r"^read address 0x000 accepted_at_edge (-?\d+) data_at_edge (-?\d+) data (\S+) "
                     r"expected (\S+) response (\S+)", text, re.M)
    if read is None:
        lines.append("  no register read result")
        return lines, misses + 1, len(outputs)
    accepted, returned, data, expected, response = read.groups()
    lines.append(f"  ID read accepted at release edge {accepted}, data at edge {returned}: "
                 f"0x{data} (expected 0x{expected}), response {response}")
    if int(accepted) != RELEASE_EDGE or int(returned) != RELEASE_EDGE + 1 or data.lower() != expected.lower() \
            or response != "00":
        misses += 1
    return lines, misses, len(outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--phases", type=int, default=6)
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "reset_x.rpt"
    expected_id = (0x4B56 << 16) | (1 << 8) | args.phases
    required = top_one_bit_outputs()
    lines = [f"one-bit outputs of the RTL top: {' '.join(required)}"]

    def finish(passed, summary):
        lines.append(summary)
        report.write_text("\n".join(lines) + "\n")
        if not passed:
            sys.stderr.write("\n".join(lines[:-1]) + "\n")
        print(summary)
        sys.exit(0 if passed else 1)

    if not required:
        finish(False, "reset-x: FAIL, no one-bit outputs found in rtl/kvtr_engine.sv")
    if not Path(args.netlist).is_file():
        finish(False, f"reset-x: FAIL, no netlist at {args.netlist}")
    srams = sram_copies(args.pdk, out, "scripts/reset_x.py")

    # RTL, then the gate netlist
    build_log = out / "reset_x_build.log"
    total = 0
    with open(build_log, "w") as log:
        designs = [("rtl", elaborate_rtl(out, args.pdk, args.phases, srams, log)), ("netlist", Path(args.netlist))]
        for name, design in designs:
            if design is None:
                finish(False, f"reset-x: FAIL, the {name} could not be elaborated, see {build_log}")
            log.flush()
            text = simulate(name, design, out, args.pdk, srams, expected_id, log)
            if text is None:
                finish(False, f"reset-x: FAIL, the {name} simulation did not build or finish, see {build_log}")
            run_lines, misses, checked = judge(name, text, required)
            lines.extend(run_lines)
            total += misses

    if total:
        finish(False, f"reset-x: FAIL, {total} misses over the RTL and {args.netlist}, see {report}")
    finish(True, f"reset-x: PASS, {checked} control outputs known after reset and ID 0x{expected_id:08X} "
                 f"read at release edge {RELEASE_EDGE}, on the RTL and {args.netlist}, see {report}")


if __name__ == "__main__":
    main()
