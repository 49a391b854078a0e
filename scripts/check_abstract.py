#!/usr/bin/env python3
"""Check the block's LEF abstract against its DEF and GDS: outline, pins and obstructions."""

import argparse
import re
import sys
from collections import defaultdict

import pya

# Ports that the chip's clock trees drive
CLOCK_PORTS = ("clk", "cfg_clk")

# LEF statements that carry nothing this check compares
LEF_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS", "FOREIGN", "SYMMETRY",
               "SITE", "PORT", "SHAPE", "PROPERTY", "NAMESCASESENSITIVE"}


def fail(message):
    print(f"ABSTRACT FAIL: {message}")
    sys.exit(1)


def microns(value):
    return round(float(value), 3)


def read_lef(path):
    """(macro, size, {pin: {direction, use, shapes}}, {layer: [rect]}) of a LEF with one macro."""
    macro = size = None
    closed = False
    pins = {}
    obstructions = defaultdict(list)
    section = pin = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro:
                fail(f"{path}:{number}: a second MACRO, {words[1]}")
            macro = words[1]
        elif key == "END" and len(words) == 2 and words[1] == macro:
            closed = True
            break
        elif key == "END":
            if section == "obstruction" and len(words) == 1:
                section = None
            elif section == "pin" and len(words) == 2 and words[1] == pin:
                section = None
        elif macro is None or key in LEF_IGNORED or key.startswith("ANTENNA"):
            continue
        elif key == "ORIGIN":
            if microns(words[1]) or microns(words[2]):
                fail(f"{path}:{number}: an origin other than 0 0 is not handled")
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (microns(words[1]), microns(words[3]))
        elif key == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif key in ("DIRECTION", "USE") and section == "pin":
            pins[pin][key.lower()] = words[1]
        elif key == "OBS":
            section = "obstruction"
        elif key == "LAYER" and section:
            layer = words[1]
        elif key == "RECT" and section and layer and len(words) == 5:
            rect = tuple(microns(word) for word in words[1:])
            if section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions[layer].append(rect)
        else:
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not closed:
        fail(f"{path}: no complete MACRO")
    if size is None:
        fail(f"{path}: MACRO {macro} has no SIZE")
    return macro, size, pins, obstructions


def read_def(path):
    """(design, die rect, routing layers, {pin: {direction, use, shapes}}) from a DEF's header and PINS."""
    design = die = scale = count = None
    layers = []
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                if len(numbers) != 4:
                    fail(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = tuple(int(number) for number in numbers)
            elif words[0] == "TRACKS" and "LAYER" in words:
                layers.append(words[words.index("LAYER") + 1])
            elif words[0] == "PINS":
                count = int(words[1])
                text = []
                for line in handle:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(line)
                else:
                    fail(f"{path}: PINS has no END")
                statements = " ".join(text).split(";")
                for statement in statements:
                    if statement.strip():
                        name, pin = def_pin(statement.split(), scale, path)
                        pins[name] = pin
                break
    if design is None or die is None or scale is None or not layers or count is None:
        fail(f"{path}: no DESIGN, UNITS, DIEAREA, TRACKS or PINS")
    if len(pins) != count:
        fail(f"{path}: PINS gives {count} pins, the section holds {len(pins)}")
    return design, tuple(round(value / scale, 3) for value in die), sorted(set(layers)), pins


def def_pin(tokens, scale, path):
    if tokens[0] != "-":
        fail(f"{path}: unparsed pin statement '{' '.join(tokens[:6])}'")
    name = tokens[1]
    pin = {"direction": None, "use": None, "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "PORT", "SPECIAL"):
            index += 1
        elif token == "NET":
            index += 2
        elif token in ("DIRECTION", "USE"):
            pin[token.lower()] = tokens[index + 1]
            index += 2
        elif token == "LAYER" and tokens[index + 2] == "(" and tokens[index + 6] == "(":
            numbers = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
            pending.append((tokens[index + 1], numbers))
            index += 10
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orient != "N":
                fail(f"{path}: pin {name} has orientation {orient}, which is not handled")
            for layer, (x1, y1, x2, y2) in pending:
                rect = tuple(round(value / scale, 3) for value in (x + x1, y + y1, x + x2, y + y2))
                pin["shapes"].append((layer, rect))
            pending = []
            index += 6
        else:
            fail(f"{path}: pin {name}: unparsed '{token}'")
    if pending or not pin["shapes"]:
        fail(f"{path}: pin {name} has shapes without a placement, or none")
    return name, pin


def layer_map(path):
    """{LEF layer: [(layer, datatype)]} of the drawing and pin purposes in a KLayout technology."""
    found = defaultdict(list)
    text = open(path).read()
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(drawing|pin) : (\d+)/(\d+)'", text):
        found[name].append((int(layer), int(datatype)))
    if not found:
        fail(f"{path}: no layer map")
    return found


def within(rect, outline):
    return rect[0] >= outline[0] and rect[1] >= outline[1] and rect[2] <= outline[2] and rect[3] <= outline[3]


def region(rects, dbu):
    result = pya.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return result


def shapes_outside(top, indexes, allowed):
    """Polygons on the given layers of the top cell, flattened, that leave the allowed region."""
    outside = []
    for index in indexes:
        box = top.bbox_per_layer(index)
        if box.empty() or (pya.Region(box) - allowed).is_empty():
            continue
        for part in (pya.Region(box) - allowed).each():
            shapes = pya.Region(top.begin_shapes_rec_touching(index, part.bbox()))
            outside += list((shapes - allowed).each())
    return outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the kit's layer map")
    args = parser.parse_args()

    macro, size, lef_pins, obstructions = read_lef(args.lef)
    design, die, routing, def_pins = read_def(args.def_file)
    layers = layer_map(args.lyt)
    problems = []

    # Outline
    outline = (0.0, 0.0, size[0], size[1])
    print(f"outline: LEF {size[0]} x {size[1]} um, DEF die {die}")
    if macro != design:
        problems.append(f"LEF macro {macro}, DEF design {design}")
    if die != outline:
        problems.append(f"LEF outline {outline} differs from the DEF die {die}")

    # Pins
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        problems.append(f"{len(missing)} DEF pins missing from the LEF, first {missing[:3]}")
    if extra:
        problems.append(f"{len(extra)} LEF pins not in the DEF, first {extra[:3]}")
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef, other = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != other[key]:
                problems.append(f"pin {name}: LEF {key} {lef[key]}, DEF {other[key]}")
        if sorted(lef["shapes"]) != sorted(other["shapes"]):
            problems.append(f"pin {name}: LEF shapes {sorted(lef['shapes'])[:2]} differ from the DEF's "
                            f"{sorted(other['shapes'])[:2]}")
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF")

    edges = defaultdict(list)
    beyond = []
    short = []
    for name, pin in sorted(lef_pins.items()):
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            edge = ("west" if x1 <= 0 else "east" if x2 >= size[0] else "south" if y1 <= 0
                    else "north" if y2 >= size[1] else "inside")
            group = re.sub(r"\[\d+\]$", "", name)
            edges[(edge, layer, group)].append((x1, y1, x2, y2))
            reach = round(max(-x1, -y1, x2 - size[0], y2 - size[1]), 3)
            if reach > 0:
                beyond.append(f"{name} ({layer}, {reach:.3f} um)")
            elif reach < 0 and not supply:
                short.append(f"{name} ({layer}, {-reach:.3f} um)")
    for (edge, layer, group), rects in sorted(edges.items()):
        if edge == "inside":
            centres = sorted((y1 + y2) / 2 for _, y1, _, y2 in rects)
            steps = sorted(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            width = min(y2 - y1 for _, y1, _, y2 in rects)
            print(f"  {edge:6s} {layer:5s} {group:14s} {len(rects):3d} straps {width:.2f} um wide, centres y "
                  f"{centres[0]:.2f} to {centres[-1]:.2f} um, pitch {steps[len(steps) // 2] if steps else 0:.2f} um, "
                  f"x {min(r[0] for r in rects):.2f} to {max(r[2] for r in rects):.2f} um")
            continue
        along = [(y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2 for x1, y1, x2, y2 in rects]
        axis = "y" if edge in ("west", "east") else "x"
        count = f"{len(rects)} pin{'s' if len(rects) > 1 else ''},"
        print(f"  {edge:6s} {layer:5s} {group:14s} {count:9s} {axis} {min(along):.2f} to {max(along):.2f} um")
    if beyond:
        print(f"  beyond the outline: {', '.join(beyond)}")
        problems.append(f"{len(beyond)} pin shapes reach beyond the outline, first {', '.join(beyond[:3])}")
    if short:
        print(f"  short of the outline: {', '.join(short[:10])}")
        problems.append(f"{len(short)} signal pin shapes stop short of the outline, first {', '.join(short[:3])}")
    if not beyond and not short:
        print("  every pin shape inside the outline, every signal pin with its outer edge on it")

    # Clock ports
    for name in CLOCK_PORTS:
        use = lef_pins[name]["use"] if name in lef_pins else None
        print(f"clock port {name}: USE {use}")
        if use != "CLOCK":
            problems.append(f"pin {name} is USE {use} in the LEF, not CLOCK")

    # Obstructions inside the outline
    outside = [(layer, rect) for layer, rects in sorted(obstructions.items()) for rect in rects
               if not within(rect, outline)]
    print(f"obstructions: {sum(len(rects) for rects in obstructions.values())} rectangles on {len(obstructions)} "
          f"layers, {len(outside)} beyond the outline")
    if outside:
        problems.append(f"{len(outside)} obstructions reach beyond the outline, first {outside[0][0]} {outside[0][1]}")

    # Obstructions and GDS extent
    layout = pya.Layout()
    layout.read(args.gds)
    top = layout.cell(macro)
    if top is None:
        fail(f"{args.gds} has no cell {macro}")
    dbu = layout.dbu
    extent = top.dbbox()
    extent_text = f"{extent.left:.3f} {extent.bottom:.3f} {extent.right:.3f} {extent.top:.3f} um"
    print(f"GDS cell {macro}: extent {extent_text}, flattened, with texts")
    if not top.bbox().inside(region([outline], dbu).bbox()):
        problems.append(f"the GDS cell's extent {extent_text} leaves the outline")
    indexes = {}
    for name, pairs in layers.items():
        found = [layout.find_layer(layer, datatype) for layer, datatype in pairs]
        indexes[name] = [index for index in found if index is not None]
    pin_rects = defaultdict(list)
    for pin in lef_pins.values():
        for layer, rect in pin["shapes"]:
            pin_rects[layer].append(rect)

    for name in sorted(set(routing) | set(obstructions)):
        if name not in layers:
            problems.append(f"layer {name} is not in the layer map")
            continue
        drawn = [index for index in indexes[name] if not top.bbox_per_layer(index).empty()]
        if not drawn:
            print(f"obstruction {name}: no shapes in the GDS")
            continue
        extent = pya.Box()
        for index in drawn:
            extent += top.bbox_per_layer(index)
        allowed = region(obstructions.get(name, []) + pin_rects[name], dbu)
        left_out = shapes_outside(top, drawn, allowed)
        print(f"obstruction {name}: LEF {obstructions.get(name, 'none')}, GDS extent "
              f"{extent.left * dbu:.3f} {extent.bottom * dbu:.3f} {extent.right * dbu:.3f} {extent.top * dbu:.3f}")
        if left_out:
            problems.append(f"{len(left_out)} {name} shapes of the GDS lie outside the LEF's obstructions and "
                            f"pins, first at {left_out[0].bbox().to_dtype(dbu)}")

    allowed = region([outline], dbu)
    for info in layout.layer_infos():
        left_out = shapes_outside(top, [layout.find_layer(info)], allowed)
        if left_out:
            problems.append(f"{len(left_out)} shapes on {info} lie outside the outline, first at "
                            f"{left_out[0].bbox().to_dtype(dbu)}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} fault{'s' if len(problems) > 1 else ''} in the abstract or the layout")
    print(f"ABSTRACT PASS: outline, {len(lef_pins)} pins and the obstructions of {len(obstructions)} layers "
          f"agree with the DEF and GDS and lie inside the outline, {' and '.join(CLOCK_PORTS)} USE CLOCK")


if __name__ == "__main__":
    main()
