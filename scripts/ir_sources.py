#!/usr/bin/env python3
"""Slice IR feed points from the top's power grid."""

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
PIN_LAYER = "M6"
STRAP_LAYER = "M7"

# The top's M8 straps run east to west, parallel to the slice's M6 supply pins, and reach them only
# through the M7 straps that the top lays over each slice. The current therefore enters a pin at the
# M6 to M7 via arrays on it, so those are the feed points.


def fail(message):
    raise SystemExit(f"ir_sources: {message}")


def section(text, name, path):
    found = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END " + name, text, re.S | re.M)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def read_def(path, macro):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        fail(f"{path} has no UNITS")
    scale = float(units.group(1))

    # Slice instances
    instances = {}
    for name, x, y, orient in re.findall(r"^\s*-\s+(\S+)\s+" + re.escape(macro) +
                                         r"\s+\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                         section(text, "COMPONENTS", path), re.M):
        instances[name] = (int(x) / scale, int(y) / scale, orient)

    # Vias between the pin layer and the strap layer
    joins = set()
    for entry in section(text, "VIAS", path).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry))
        layers = {layer for pair in layers for layer in pair} | set(re.findall(r"\+\s*RECT\s+(M\d+)", entry))
        if layers == {PIN_LAYER, STRAP_LAYER}:
            joins.add(name.group(1))

    # Via placements on each rail
    placements = {rail: [] for rail in RAILS}
    for entry in section(text, "SPECIALNETS", path).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in placements:
            continue
        wiring = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD)\b", entry)
        tokens = entry[wiring.start():].split() if wiring else []
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                point = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
                index += 4
                continue
            if token in joins:
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    fail(f"{path}: via arrays (DO) are not read")
                placements[name.group(1)].append((point[0] / scale, point[1] / scale))
            elif token == "NEW":
                point = None
            index += 1
    return instances, joins, placements


def read_lef(path, macro):
    with open(path) as stream:
        text = stream.read()
    body = re.search(r"^MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^END\s+" + re.escape(macro) + r"\s*$", text, re.S | re.M)
    size = body and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        fail(f"{path} has no macro {macro} with a SIZE")
    pins = {}
    for rail in RAILS:
        pin = re.search(r"^\s*PIN\s+" + rail + r"\s*$(.*?)^\s*END\s+" + rail + r"\s*$", body.group(1), re.S | re.M)
        if not pin:
            fail(f"{path}: {macro} has no pin {rail}")
        rects = []
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin.group(1)):
            if layer == PIN_LAYER:
                rects += [tuple(float(value) for value in rect)
                          for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shapes)]
        if not rects:
            fail(f"{path}: pin {rail} has no {PIN_LAYER} shape")
        pins[rail] = rects
    return float(size.group(1)), float(size.group(2)), pins


# Undo an instance's orientation
def to_slice(point, origin, orient, width, height):
    x, y = point[0] - origin[0], point[1] - origin[1]
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not read")
    return round(x, 3), round(y, 3)


def on_pin(point, rects):
    for index, (left, bottom, right, top) in enumerate(rects):
        if left <= point[0] <= right and bottom <= point[1] <= top:
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def", help="DEF of the top with its power grid (place.def or final.def)")
    parser.add_argument("slice_lef", help="the slice's abstract")
    parser.add_argument("output", help="TOML file to write")
    parser.add_argument("--macro", default="tce_slice")
    args = parser.parse_args()

    # Read the top's grid and the slice's pins
    instances, joins, placements = read_def(args.top_def, args.macro)
    width, height, pins = read_lef(args.slice_lef, args.macro)
    if not instances:
        fail(f"{args.top_def} places no {args.macro}")
    print(f"ir_sources: {len(instances)} copies of {args.macro} ({width} x {height} um), "
          f"{len(joins)} {PIN_LAYER}-{STRAP_LAYER} via definitions in {args.top_def}")

    # Collect the vias on each copy's pins
    points = {}
    for name, (x, y, orient) in sorted(instances.items()):
        for rail in RAILS:
            found = set()
            stray = 0
            for via in placements[rail]:
                local = to_slice(via, (x, y), orient, width, height)
                if not (0 <= local[0] <= width and 0 <= local[1] <= height):
                    continue
                if on_pin(local, pins[rail]) is None:
                    stray += 1
                else:
                    found.add(local)
            fed = {on_pin(point, pins[rail]) for point in found}
            print(f"ir_sources: {name} {orient} {rail}: {len(found)} points on {len(fed)} of {len(pins[rail])} pin shapes"
                  + (f", {stray} vias inside the slice off its pins" if stray else ""))
            if not found:
                fail(f"{name} has no {rail} via on its pins")
            if len(fed) < len(pins[rail]):
                fail(f"{name}: {len(pins[rail]) - len(fed)} {rail} pin shapes have no via")
            points[(name, rail)] = found

    # Take the most thinly fed copy of each rail
    # One analysis stands for all four copies, and the copies' straps fall at slightly different places on
    # the pins, so each rail is fed as in the copy with the fewest points, whose paths to a feed point are
    # the longest. Between copies with as many points the one in orientation N is taken, whose coordinates
    # need no turning.
    lines = [
        f"# IR feed points of {args.macro} for its own IR-drop analysis.",
        f"# Generated by scripts/ir_sources.py (make ir-sources) from the placed top and the slice abstract; do not edit.",
        f"# Points are the top's {PIN_LAYER}-{STRAP_LAYER} vias on the slice's {PIN_LAYER} supply pins, in slice coordinates.",
        "",
        "[power.sources]",
    ]
    for rail in RAILS:
        sets = {name: points[(name, rail)] for name in sorted(instances)}
        chosen = min(sets, key=lambda name: (len(sets[name]), instances[name][2] != "N", name))
        shift = max(max(min(abs(x - other[0]) + abs(y - other[1]) for other in sets[chosen]) for x, y in found)
                    for found in sets.values())
        counts = ", ".join(f"{name} {len(found)}" for name, found in sets.items())
        print(f"ir_sources: {rail}: points per copy {counts}, taking {chosen} ({instances[chosen][2]}); "
              f"every other copy's points lie within {shift:.3f} um of these")
        lines.append(f"# {rail} as in {chosen}, {len(sets[chosen])} points; the other copies' lie within {shift:.3f} um of them")
        lines.append(f"{rail} = [")
        lines += [f'  ["{PIN_LAYER}", {x:.3f}, {y:.3f}],' for x, y in sorted(sets[chosen], key=lambda p: (p[1], p[0]))]
        lines.append("]")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"ir_sources: wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        sys.exit(f"ir_sources: {error}")
