#!/usr/bin/env python3
"""Endpoints by class, with their count, failing count and worst slack, from endpoint_slacks.tcl."""
import argparse
import collections
import re
import sys

# Registers that synthesis names after the top level's signals
TOP_SIGNALS = (
    (r"^e6_(decisions|path_metrics)", "ACS recursion"),
    (r"^e8_", "best-state search"),
    (r"^e3_", "interpolators"),
    (r"^e5_", "branch metrics"),
    (r"^(e1_|sb_write|half_full|sector_open|write_pending|stray|marker|long|short|accepted)", "sample buffer"),
    (r"^(dec_|emitted|ro_read)", "decision stream"),
    (r"^(ro_write|trace_)", "traceback"),
    (r"^sv_", "survivor memory"),
    (r"^(active_|axi_|u_cfg_reset)", "configuration registers"),
    (r"^(shift_rotate|gen_|pass_)", "sector control"),
    (r"^u_core_reset", "reset synchronizers"),
)
UNITS = (
    ("u_acs_array", "ACS recursion"),
    ("u_best_state", "best-state search"),
    ("u_window_order", "window order"),
    ("u_interp", "interpolators"),
    ("u_bmu", "branch metrics"),
    ("u_sample_buffer", "sample buffer"),
    ("u_regs", "configuration registers"),
    ("u_traceback", "traceback"),
    ("u_survivor", "survivor memory"),
    ("u_ctrl", "sector control"),
    ("u_out_stream", "decision stream"),
)


def endpoint_class(start, end, start_clock, end_clock):
    if "-" not in (start_clock, end_clock) and start_clock != end_clock:
        return "clk and cfg_clk crossings"
    if "/" not in start:
        return "input ports"
    if "/" not in end:
        return "output ports"
    if end.endswith("/GATE"):
        return "clock-gate enables"
    if ".u_mem/" in start or ".u_mem/" in end:
        return "macro read and write paths"
    if "/" in end and end.split("/")[1] in ("RESET_B", "SET_B"):
        return "asynchronous clears"
    for prefix, name in UNITS:
        if end.startswith(prefix + "."):
            return name
    register = end.split("/")[0]
    for pattern, name in TOP_SIGNALS:
        if re.match(pattern, register):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks", help="file written by scripts/endpoint_slacks.tcl")
    parser.add_argument("--side", choices=("max", "min"), default="max")
    args = parser.parse_args()
    rows = collections.defaultdict(lambda: [0, 0, None, ""])
    read = 0
    with open(args.slacks) as slacks:
        for number, line in enumerate(slacks, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{args.slacks}:{number}: expected six fields, found {len(fields)}")
            side, slack, start, end, start_clock, end_clock = fields
            if side != args.side:
                continue
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"{args.slacks}:{number}: slack '{slack}' is not a number")
            read += 1
            row = rows[endpoint_class(start, end, start_clock, end_clock)]
            row[0] += 1
            row[1] += slack < 0
            if row[2] is None or slack < row[2]:
                row[2] = slack
                row[3] = f"{start} to {end}"
    if not read:
        sys.exit(f"{args.slacks}: no {args.side} endpoints")
    print(f"{'class':28s} {'endpoints':>9s} {'failing':>7s} {'worst':>8s}  worst path")
    for name, (count, failing, worst, path) in sorted(rows.items(), key=lambda item: item[1][2]):
        print(f"{name:28s} {count:9d} {failing:7d} {worst:8.3f}  {path}")


if __name__ == "__main__":
    main()
