#!/usr/bin/env python3
"""Write the flow's run-time copies of the SRAM macros' Liberty and LEF."""

import argparse
import re
from pathlib import Path


def liberty(text):
    # Address and mask pins carry a 0.04 ns slew limit that no cell meets, so repair_design stops on it.
    # The SDC sets the limit that the flow and sign-off hold these pins to instead.
    lines = text.splitlines(keepends=True)
    out = []
    bus = None
    removed = 0
    for line in lines:
        match = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if match:
            bus = match.group(1)
        if bus and re.match(r"(addr|wmask)\d$", bus) and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed += 1
            continue
        out.append(line)
    return "".join(out), removed


def lef(text):
    # The kit's LEF has no antenna figures, so the router cannot see the gate behind a pin.
    count = 0

    def add(match):
        nonlocal count
        count += 1
        return match.group(0) + match.group(1) + "ANTENNAGATEAREA 0.06 ;\n"

    text = re.sub(r"([ \t]*)DIRECTION INPUT ;\n", add, text)
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macros", required=True, help="the kit's sky130_sram_macros folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    source = Path(args.macros)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        text, removed = liberty((source / "lib" / f"{name}_TT_1p8V_25C.lib").read_text())
        if removed != 3:
            raise SystemExit(f"error: {name}: expected 3 slew limits on address and mask buses, found {removed}")
        (out / f"{name}_TT_1p8V_25C.lib").write_text(text)
        text, count = lef((source / "lef" / f"{name}.lef").read_text())
        if not count:
            raise SystemExit(f"error: {name}: no input pin in the LEF")
        (out / f"{name}.lef").write_text(text)
        print(f"{name}: {removed} slew limits removed, antenna gate area on {count} input pins")


if __name__ == "__main__":
    main()
