#!/usr/bin/env python3
"""Write the release run's cell listing and report excerpts under runs/ from its hand-off set."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
DESIGN = "kvtr_engine"


def fail(message):
    sys.exit(f"release_record: error: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path}: missing")
    return path.read_text()


def listing(handoff):
    path = handoff / f"{DESIGN}_cells.txt"
    text = read(path)
    lines = text.rstrip("\n").split("\n")
    total = [line for line in lines if re.fullmatch(r"\d+ instances of \d+ cells, \d+ outside the list", line)]
    if len(total) != 1:
        fail(f"{path}: no single closing count line")
    closing = (f"PASS: 0 of {total[0].split()[0]} instances outside the restricted list, "
               "no clock cell of drive 12 or 16 on a data net")
    if not total[0].endswith(" 0 outside the list") or lines[-1] != closing:
        fail(f"{path}: the listing does not end in a pass with no instance outside the list "
             "and no strong clock cell on a data net")
    return path, text


def path_summary(report, text, side):
    """Start, end, group, clock latency, arrival, required and slack of the side's worst path."""
    marker = "max" if side == "setup" else "min"
    best = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        if f"Path Type: {marker}" not in block:
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, flags=re.M)
        if not slack:
            fail(f"{report}: a {side} path without a slack line")
        if best is None or float(slack.group(1)) < best[0]:
            best = (float(slack.group(1)), block)
    if best is None:
        fail(f"{report}: no {side} path")
    keep, seen, previous = [], set(), ""
    for line in best[1].split("\n"):
        stripped = line.strip()
        if stripped.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            keep.append(stripped)
        elif stripped.startswith("(") and previous.startswith(("Startpoint:", "Endpoint:")):
            keep[-1] += " " + stripped
        else:
            label = re.search(r"(data arrival time|data required time|slack \(\w+\)|clock reconvergence pessimism"
                              r"|library \w+ time|clock uncertainty)$", stripped)
            if label and label.group(1) not in seen:
                seen.add(label.group(1))
                keep.append(stripped)
        previous = stripped if stripped else previous
    return keep


def timing(handoff):
    out = []
    for mode in MODES:
        for corner in CORNERS:
            report = handoff / "timing" / f"{mode}_{corner}.rpt"
            text = read(report)
            head = text.split("\n\n", 1)[0].split("\n")
            summary = [line for line in text.split("\n")
                       if re.match(r"(worst (setup|hold) slack|clk to cfg_clk|cfg_clk to clk|SRAM macro inputs)", line)]
            if len(summary) != 5 or not head[0].startswith(DESIGN):
                fail(f"{report}: summary lines missing")
            if any("no path" in line for line in summary[:2]):
                fail(f"{report}: a worst slack reads 'no path'")
            out.append(f"== {report.relative_to(handoff)}")
            out += head[:2] + summary
            for side in ("setup", "hold"):
                out.append(f"-- worst {side} path")
                out += path_summary(report, text, side)
            out.append("")
    return out


def power(handoff):
    path = handoff / f"{DESIGN}_power.txt"
    lines = read(path).rstrip("\n").split("\n")
    if not lines or not lines[-1].startswith("POWER PASS"):
        fail(f"{path}: no passing power run")
    start = [i for i, line in enumerate(lines) if line.startswith("standard cells (mW)")]
    if len(start) != 1:
        fail(f"{path}: no standard-cell table")
    head = [line for line in lines[:start[0]] if line.startswith(("netlist", "parasitics", "full load"))]
    return [f"== {path.relative_to(handoff)}"] + head + [""] + lines[start[0]:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="the hand-off folder of the release run")
    parser.add_argument("--run", required=True, help="the run's name in the records, such as 'run 15'")
    parser.add_argument("--commit", required=True, help="the commit that the run was built from")
    parser.add_argument("--prefix", required=True, help="path and stem of the two files, such as runs/r15_release")
    parser.add_argument("--cloned", help="the commit of the clean checkout, where it was brought to --commit later")
    args = parser.parse_args()
    for commit in filter(None, (args.commit, args.cloned)):
        if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
            fail(f"{commit}: not a commit id")
    origin = (f"a clean checkout of commit {args.cloned}, brought to commit {args.commit} with git pull"
              if args.cloned else f"a clean checkout of commit {args.commit}")

    source, cells = listing(args.handoff)
    digest = hashlib.sha256(cells.encode()).hexdigest()
    sums = read(args.handoff / "SHA256SUMS")
    if f"{digest}  ./{source.name}" not in sums:
        fail(f"{source}: its checksum is not the one in the hand-off set's SHA256SUMS")
    header = [
        f"# Generated by scripts/release_record.py; do not edit. Cell-list listing of the final routed",
        f"# netlist with fill, taps and diodes ({DESIGN}.pg.v of the hand-off set), written by",
        f"# scripts/cell_listing.py in `make handoff` during {args.run}, built from {origin}.",
        f"# SHA256 of the hand-off file: {digest}",
        "",
    ]
    excerpts = [
        f"# Generated by scripts/release_record.py; do not edit. Excerpts of the hand-off timing and",
        f"# power reports of {args.run}, built from {origin}.",
        f"# Each timing report is an openroad session with one mode and one corner loaded (flow/paths.tcl);",
        f"# the full reports, with clock paths expanded, are in the hand-off set, not committed.",
        "",
    ] + timing(args.handoff) + power(args.handoff)

    cells_out = Path(f"{args.prefix}_cells.txt")
    excerpts_out = Path(f"{args.prefix}_excerpts.txt")
    cells_out.write_text("\n".join(header) + cells)
    excerpts_out.write_text("\n".join(excerpts) + "\n")
    print(f"wrote {cells_out} and {excerpts_out}")


if __name__ == "__main__":
    main()
