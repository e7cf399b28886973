#!/usr/bin/env python3
"""Slice pin sides in the abstract, and the copies facing the spine."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import read_def, read_pin_file  # noqa: E402

ORIENTATIONS = {"u_slice0": "N", "u_slice1": "FN", "u_slice2": "FS", "u_slice3": "S"}

# Orientations that mirror the slice east to west
MIRRORED = {"N": False, "FS": False, "FN": True, "S": True}


def read_abstract(path, macro):
    with open(path) as stream:
        text = stream.read()
    body = re.search(r"^MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^END\s+" + re.escape(macro) + r"\s*$", text, re.S | re.M)
    size = body and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        raise SystemExit(f"check_slice_pins: {path} has no macro {macro} with a SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        rects = [[float(value) for value in rect] for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin)]
        if not rects:
            raise SystemExit(f"check_slice_pins: {path}: pin {name} has no shape")
        pins[name] = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    return float(size.group(1)), float(size.group(2)), pins


def touches(box, edge, width, height):
    tolerance = 0.0005
    return {
        "east": abs(box[2] - width) < tolerance,
        "west": abs(box[0]) < tolerance,
        "north": abs(box[3] - height) < tolerance,
        "south": abs(box[1]) < tolerance,
    }[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pin_file", help="the slice's pin file (port,edge)")
    parser.add_argument("abstract", help="the slice's LEF abstract")
    parser.add_argument("--top-def", help="DEF of the top, to check the copies' orientations")
    parser.add_argument("--macro", default="tce_slice")
    args = parser.parse_args()

    # Pin sides in orientation N
    rows = read_pin_file(args.pin_file)
    width, height, pins = read_abstract(args.abstract, args.macro)
    print(f"check_slice_pins: {len(rows)} pins in {args.pin_file}, {len(pins)} in {args.abstract} ({width} x {height} um)")
    faults = []
    listed = dict(rows)
    for name in sorted(set(listed) - set(pins)):
        faults.append(f"{name} is in the pin file but not in the abstract")
    for name in sorted(set(pins) - set(listed)):
        faults.append(f"{name} is in the abstract but not in the pin file")
    counts = {}
    for name, edge in rows:
        if name not in pins:
            continue
        if not touches(pins[name], edge, width, height):
            faults.append(f"{name} at {pins[name]} is not on the {edge} edge")
        counts[edge] = counts.get(edge, 0) + 1
    print("check_slice_pins: sides in orientation N: " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))

    # Copies facing the spine
    if args.top_def:
        box, _, components = read_def(args.top_def)
        centre = (box[0] + box[2]) / 2
        for name, wanted in ORIENTATIONS.items():
            if name not in components or components[name][0] != args.macro:
                faults.append(f"{args.top_def} has no {name} of {args.macro}")
                continue
            _, x, _, orient = components[name]
            if orient not in MIRRORED:
                faults.append(f"{name} is in orientation {orient}")
                continue
            interface = x if MIRRORED[orient] else x + width
            faces = "east" if interface > x + width / 2 else "west"
            spine = "east" if x + width / 2 < centre else "west"
            print(f"check_slice_pins: {name} {orient} at x {x:.3f}, interface edge faces {faces}, spine to the {spine}")
            if orient != wanted:
                faults.append(f"{name} is {orient}, the floorplan gives {wanted}")
            if faces != spine:
                faults.append(f"{name} turns its interface pins {faces}, away from the spine")

    for fault in faults:
        print(f"check_slice_pins: FAIL {fault}")
    if faults:
        print(f"check_slice_pins: FAIL {len(faults)} problems")
        return 1
    print("check_slice_pins: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        sys.exit(f"check_slice_pins: FAIL could not run: {error}")
